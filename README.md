<!-- ======================================================================= -->
<!-- README.md              Solan-RPB implementation repository             -->
<!-- ======================================================================= -->

# Solan-RPB

Solan-RPB is the four-core reference prefetch broadcaster of an 8K HEVC
decoder SoC. It takes finished, filtered reference units from four decode
cores over four inbound lanes, writes each unit into the sliding windows of
the cores that will fetch it, and returns one 256-bit word per core per
cycle on four outbound lanes. It is one flat ASAP7 block, `solan_rpb`, at
1.0 GHz core_clk, with eight fakeram7_256x256 macros and about 57,000
standard cells.

![Routed layout of release 1.3, run R22, spare groups marked](runs/solan_rpb_routed.png)

The picture is the routed layout of release 1.3 from run R22, without the
power mesh and fill. The macro row runs along the north edge in four
pairs, and the lane pins along the south edge. Each cross marks one of the
38 spare cell groups.

## Releases

Four releases are made, each with its own sign-off configuration. In this
tree `make signoff` builds release 1.3 and runs its sign-off.

| Release | Commit | Change | Sign-off configuration | Run | Result |
|---|---|---|---|---|---|
| 1.0 | f47d25f | first release | signoff/solan_rpb.toml at c346816 | R11, R13, R14, R15, R17 | SIGNOFF PASS, and with --release |
| 1.1 | ae2718f | odd parity of the stored word, as a functional ECO on the 1.0 layout | signoff/solan_rpb_odd_parity.toml | R13, R14, R15, R17 | SIGNOFF PASS, and with --release |
| 1.2, first version | 1562af3 | 38 groups of spare cells on the 1.1 layout, for metal-only fixes | signoff/solan_rpb_spares.toml | R15 | SIGNOFF OPEN on constrained (spare flop clock pins open). Superseded |
| 1.2, second version | 10115fe | the same spares, with the spare flops clocked on the core_clk tree | signoff/solan_rpb_spares.toml | R17 | SIGNOFF PASS, and with --release |
| 1.3 | b425042 | consumer markers take effect in arrival order; the hand-off SDCs carry the crossing exceptions; a new layout at the frozen outline | signoff/solan_rpb.toml | R22, R23 | SIGNOFF PASS, and with --release |

Release 1.3 mends a fault of release 1.2. A request that a core sent
between two consumer markers was checked against the position in effect
before both, because a marker that arrived while another waited replaced
it. Each lane input now keeps up to five waiting markers in arrival order,
and a marker replaces the newest waiting one only when no request arrived
between them (Design Specification, section 5.4; Interface Specification,
section 4.4). The bench run test=marker_order, also run at the end of
test=order, fails on the 1.2 RTL and passes on 1.3. The hand-off boundary
SDCs now carry the block's crossing exceptions, and `make views-check`
times the routed block under each of them (Release 1.3 Record).

Release 1.3 is laid out anew from its RTL, which holds the odd parity of
1.1 and the marker queue, at the outline fixed at RTL freeze, and the
spare stage of 1.2 adds the same 38 spare groups to it. The layouts of
1.0 to 1.2 are rebuilt and signed off by `make signoff` at commit
c346816. Their ECO stage, patches, make files and configurations
(flow/scripts/eco_odd_parity.tcl, eco/, signoff/solan_rpb_odd_parity.toml
and signoff/solan_rpb_spares.toml) stay in the tree, outside the build and
CI, since the 1.3 layout needs none of them. Views of the older releases
are kept under views/release_1_0, views/release_1_1 and views/release_1_2.

The figures below come from run R22. Run R18, the first layout of 1.3
(a fresh clone of commit a7f1401 with an empty build folder), missed hold
by 1.22 ps at FF, clock slew by 3.5 ps at one tree buffer input at TT, and
scan_out[0]'s func budget under the hand-off SDC by 4.59 ps. The ECO
stage now ends with closing rounds that mend hold left after its route,
routes a tree net whose far end exceeds 64 ps at SS at twice the spacing,
and drives each scan output's long wire with a BUFx4f (Release 1.3
Record, section 7). R22 started from a fresh clone of commit 12f84ee with
a copy of R18's build folder, on 12 threads, so the flow ran the ECO
stage (34 min) and every stage after it again on R18's filled database,
then `make views spare-map views-update`. Those views were committed
(commit b425042), and `make signoff` ran at that commit with every stage
unchanged (15 min). The sign-off command gave SIGNOFF PASS with 30 checks
passed, and every own script passed. Once the pending rows of the two
own checks' misses were taken out (commit 0d9d3b2), `signoff run
--release` passed too, with 31 checks. runs/r22_signoff_1_3.txt holds the
command's output and the own checks' verdicts, and runs/r22_lane_skew.txt
the per-lane skew table. Runs R19 to R21 tried
other rules for the tree net and are recorded too: R19 failed drc on its
double-width wires, R20 stopped in the ECO route, and R21 passed sign-off
with the clock slew miss left.

Run R23 ran `make signoff THREADS=8` from a fresh clone of commit a2ecba8
with an empty build folder, so every stage was built again, the flow on
its 12 threads (166 min in all). It gave SIGNOFF PASS with 30 checks
passed, gate simulation of every bench run included (24 of 24 on both
netlists), every own script passed, its record left runs/signoff.csv
unchanged, and the own scripts printed R22's figures, so the figures
below hold for commit a2ecba8 too. `signoff run --release` on R23's build
passed with 31 checks, its record check holding the figures to
runs/signoff.csv. runs/r23_signoff_1_3.txt holds both outputs and the
own checks' verdicts.

### Release 1.3 against release 1.2

The figures of release 1.2 come from run R17, and those of 1.3 from run
R22. Every figure that rests on the SRAM's typical-only view is an
estimate.

| Figure | Release 1.2 (R17) | Release 1.3 (R22) | Check |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 passed | sign-off |
| Setup, func, SS | +9.161 ps (registers +14.26) | +5.0 ps (out3_data[85]; registers +17.2 ps) | sign-off |
| Hold, FF | +5.032 ps | +1.79 ps in shift (rst_n to a writer register), +3.32 ps in func | sign-off |
| core_clk tree, SS | latest 312.0 ps, skew 48.3 ps | latest 316.7 ps, skew 46.5 ps | clock trees |
| core_clk tree, FF | latest 211.8 ps, skew 34.2 ps | latest 218.5 ps, skew 35.6 ps | clock trees |
| rx_fclk trees, SS | 121.6 to 143.9 ps, capture skew 3.5 to 12.3 ps | 127.7 to 134.6 ps, capture skew 6.4 to 9.4 ps | clock trees |
| Lanes, SS | +34.8 / -35.6 ps | +39.0 / -34.6 ps | lane skew |
| Lanes, FF | +17.5 / -25.6 ps | +20.4 / -20.3 ps | lane skew |
| Clock slew, TT, every tree pin below the muxes | 59.84 ps | 57.55 ps, registers 45.93 ps | clock slew |
| Power, TT | 89.936 mW | 90.05 mW, 62.9 mW of it in the macros (estimate) | sign-off |
| Spare cells | 717 (684 spares and ties, 33 group clock buffers) | 720 (684 spares and ties, 36 group clock buffers) | spare stage, sign-off goals |
| Logic cells at synthesis | 55,190 | 57,033 | sign-off |
| Die | 358.56 x 179.28 um | 358.56 x 179.28 um, pin file and LEF equal to 1.2's | sign-off goals, views |

The RTL was frozen at commit f09845f, which set the elastic-buffer depth
to 7 and fixed the outline, a die of 358.56 x 179.28 um (core 354.24 x
174.96 um). The marker queue of 1.3 adds 504 flops and about 1,300 other
cells: synthesis gives 57,033 logic cells (60,693 with buffers and ties),
10% above the planned 52,000, and depth 7 is still the nearest (Design
Specification, section 11). The design is neither padded nor cut to meet
that estimate. At the frozen outline the cells and macros of 1.3 fill
52.4% of the core at the start, against the 52% at which the outline was
sized.

The targets of the requirements and the measured results of release 1.3
are listed below. Every figure that rests on the SRAM's typical-only view
is an estimate.

| Target | Required | Measured in R22, release 1.3 | Check | State |
|---|---|---|---|---|
| core_clk | 1.0 GHz at SS, 5% OCV, 30 / 8 ps uncertainty | +5.0 ps at SS (out3_data[85]; registers +17.2 ps); hold +3.32 ps at FF | sign-off | met |
| Shift mode | 200 MHz scan_clk, 30 / 8 ps | setup met; hold +1.79 ps at FF | sign-off | met |
| Forwarded clocks | 1 / 1 ps uncertainty (Design Specification, section 13) | lane window judged with 1 ps | lane skew | rule of the specification, open question to the block owner |
| Outbound lanes | every bit within +/-45 ps of tx_fclk[i], SS and FF | SS within +39.0 / -34.6 ps, FF within +20.4 / -20.3 ps | lane skew | met |
| Inbound lanes | 450 ps max, 50 ps min at rx_fclk[i] | setup and hold met | sign-off | met |
| core_clk tree | insertion 350 ps (every sink), skew 80 ps | 316.7 ps, 46.5 ps at SS; 218.5 ps, 35.6 ps at FF, the 76 spare flops counted | clock trees | met |
| rx_fclk trees | insertion 150 ps (every sink), skew 30 ps over capture flops | 127.7 to 134.6 ps, 6.4 to 9.4 ps at SS | clock trees | met |
| Port skew, clock slew | sign-off clocks check; 60 ps at every tree pin | 22 of 22 sign-off items passed; own check 57.55 ps at TT (sram_clock_buffer_6/A), registers 45.93 ps | sign-off, clock slew | met |
| Read latency | at most 11 cycles | 8 cycles | sign-off bench, test=latency | met |
| Read throughput | at least 780 words per 1,000 cycles on each lane, under the traffic of the Solan-RPB Interface Specification, section 9 | 996 on the slowest lane | sign-off bench, test=workload | met |
| Consumer markers | each request checked against the last marker before it (Interface Specification, section 4.4) | test=marker_order and test=order passed on the RTL and netlists | sign-off bench | met |
| Odd parity | every word read holds odd parity in each 16-bit group | every bench run, no word with an even group | sign-off bench | met |
| Spare cells | about 1% of routed cells, every logic cell within about 30 um of a group | 720 cells (0.97% of 73,938 logic cells, 88.97 um2), farthest logic cell 29.90 um from a group | spare stage, floorplan and scan check | met |
| Spare edit | no cell removed, moved or resized; neighbouring nets counted and bounded | 720 added, 0 removed, moved or resized; 223 nets rerouted against 308 | sign-off goals, frozen | met |
| Equivalence | layout against the RTL | 6 of 6 items passed, with scan_en and test_mode low | sign-off | met |
| Constrained | check_setup clean | 19 of 19 items passed | sign-off | met |
| Cells | about 52,000 | 57,033 logic cells at synthesis (depth 7) | sign-off | 10% above at synthesis |
| SLVT share | at most 35% of cells | 19.2% | utilization_vt | met |
| Outline | 2:1, long edge south, die_area_um2 goal | 358.56 x 179.28 um die, fixed at RTL freeze; 52.4% starting utilization against the 52% at which it was sized | sign-off goals, floorplan check | met; utilization reported |
| Layers | signals M1 to M7, M8 and M9 power | routing check passed with M7 as top layer | sign-off | met |
| Static IR drop | 3% per rail, 5 mW per macro | 1.71% VDD (12.0 mV), 1.68% VSS at TT (estimate) | sign-off | met |
| DRC, LVS, antennas | clean | DRC 0 judged violations (81,401 markers in 18 rules that stock blocks break too, on 130 of 648 windows), LVS passed, the kit has no antenna rules | sign-off | met |
| Electrical | Liberty and SDC slew, capacitance | 13 of 13 items passed, worst slew 314.1 ps against 320 ps | sign-off | met |
| Mutants | 85% of all, 70% of control | 30 of 30, 20 of 20 | sign-off | met |
| Coverage | 90% of lines and branches | 100% of lines, 99.5% of branches | sign-off | met |
| Scan | 16 chains, shift through every chain | 16 chains of 776 to 1,147 flops, shift passed, the 76 spare flops on none | scan shift | met |
| Reset | no unknown control output after reset | 16-cycle reset passed | four-state check | met |
| Hand-off views | timing models against flat timing; hand-off SDCs | models within 6.03 ps of flat timing; every endpoint met under the four hand-off SDCs (func SS setup +5.01 ps, FF hold +3.32 ps) | views-check | met |
| Power | (reported) | 90.05 mW, 62.9 mW of it in the macros (estimate) | sign-off | reported |

Closed: the consumer marker fault (test=marker_order fails on the 1.2
RTL and passes on 1.3, on the RTL and both netlists), the crossing
exceptions in both hand-off SDCs, and a layout of 1.3 at the frozen
outline that gives SIGNOFF PASS and passes every own script, from `make
signoff` on committed files with an empty build folder (R23). A lane's
capture register that keeps its control bits through reset, in place of
clearing them, fails test=startup: its pass 4 sends markers in the first
six reset cycles, and a marker sampled at rx_fclk edge 2 after rst_n
rises must still be lost (Interface Specification, section 8). That
fault was seen to fail the run on a changed copy of the RTL.

Open: two questions stay with the block owner. The forwarded clocks' 1 ps
of uncertainty, which the locked limits give for design review R9's
reason where the requirements set 30 and 8 ps for every clock, stands in
signoff/pending (limits_tx_fclk_uncertainty). The cores' schedule of
design review R2 is put to the block owner in the Integration Notes. The
own clock slew check judges tree pins at TT, where the limit is set; at SS
66 tree pins exceed 60 ps (worst 63.09 ps). Hold at FF has little room
(+1.79 ps in shift, +3.32 ps in func), so an SoC that times the block
flat should read those endpoints first (Integration Notes, section 2.3).
The DRC deck runs on 130 of the 648 windows.

The project's own checks (runs/, Solan-RPB Own Checks Record) cover the
targets that the sign-off command does not measure: the per-lane skew
table, the clock trees, the clock slew at every tree pin (judged at TT),
utilization and the SLVT share, a scan shift simulation through all 16
chains, a four-state check of the reset, the floorplan and scan check
with its spare cell rules, and the timing models and hand-off SDCs
against the routed block. The per-lane skew table of release 1.3, every
bit at SS and FF, is runs/r22_lane_skew.txt, and the pin file is
views/solan_rpb.pins, equal to that of 1.2.

## Documents

- Solan-RPB Interface Specification: ports, formats, credits, targets, stall and
  progress rules, resets, the read latency and throughput (doc/).
- Solan-RPB Design Specification: units, clocks, test, pipeline, memories,
  floorplan, clock trees, power grid, cell budget, forward progress,
  releases and spare cells.
- Solan-RPB Design Review: every finding of the plan's reviews and its cover.
- Solan-RPB Integration Notes: what chip integration needs, including the
  cores' schedule, which is an open question to the block owner, and what
  each release changed.
- Solan-RPB Protocol Model: the Murphi models and their results.
- runs/: the table of runs, the placement, routing, closure, own-check,
  hand-off view, release 1.1 ECO, release 1.2 spare cell and release 1.3
  records, worst-path excerpts and the layout pictures.
- eco/: the release 1.1 RTL and bench patches, the 1.1 design description,
  and the make files of releases 1.1 and 1.2 and of their GDS layer
  comparison, which run at commit c346816 and are outside the build and CI.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only SIGNOFF PASS is signed off. It also uses OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform, Yosys with read_slang,
Icarus Verilog (four-state check, scan shift simulation), Verilator,
KLayout and rumur (Debian package) for the protocol model.

## Use

The test command, which CI runs, is

    make test

It runs the bench, coverage and the mutants through `signoff`, the
four-state reset check (Icarus), the Gray pointer test, the flow through
global placement with the floorplan and scan check, and `signoff run
--early` on the placed database.

`make signoff` runs the whole flow to GDS, including the closure ECO
stage and the spare stage on the final database (`make spares-gds`), then
builds the hand-off views and the spare map (`make views spare-map`),
runs `signoff run --record`, the floorplan and scan check on the final
database (`make spares-check`), the target checks (checks/run.sh), the
scan shift simulation, the four-state check and `make views-check`, which
compares the timing models with flat timing and times the routed block
under each hand-off SDC. It fails if any of them failed. In run R18,
from a fresh clone on 12 threads, the flow and the spare stage took 90
min, of which the ECO stage took 16 min; with its closing rounds that
stage took 34 min in run R22, and `make signoff` on the built stages 15
min. From an empty build folder `make signoff THREADS=8` took 166 min in
run R23, with a CI run beside it for its first 18 min.
The flow runs on 12 threads. The flow stages are also run alone (`make
synth`, `make floorplan`, `make place`, `make cts`, `make route`), `make
flow-clocks` reports the trees and lanes from the flow's own view, `make
spares-picture` draws the routed layout into runs/, `make power-sources`
writes the supply feed points of the sign-off configuration from the power
grid, and `make model` runs the protocol model outside CI. Build results
go to build/, which may be a link to a cache folder. The project's own
test inputs are in tests/cases/, one folder a test (tests/README.md).

Releases 1.0 to 1.2 are rebuilt and signed off by `make signoff` at
commit c346816, which also holds their make targets (`make eco-signoff`,
`make spares-signoff`, `make layers-1-1`, `make layers-1-2`).

A CI run of `.ci/run` from a clean clone of commit a2ecba8, with an empty
HOME and only PATH set, passed in 18 min 2 s, with run R23's flow
running beside it on the same machine.
