<!-- ======================================================================= -->
<!-- README.md              Solan-RPB implementation repository             -->
<!-- ======================================================================= -->

# Solan-RPB

Solan-RPB is the four-core reference prefetch broadcaster of an 8K HEVC
decoder SoC. It takes finished, filtered reference units from four decode
cores over four inbound lanes, writes each unit into the sliding windows of
the cores that will fetch it, and returns one 256-bit word per core per
cycle on four outbound lanes. It is one flat ASAP7 block, `solan_rpb`, at
1.0 GHz core_clk, with eight fakeram7_256x256 macros and about 55,000
standard cells.

![Routed layout of release 1.2, second version, run E8 (equal to R17's), spare groups marked](runs/solan_rpb_1_2_routed.png)

The picture is the routed layout of release 1.2, second version, drawn
from the development run E8, whose database the release run R17 rebuilt
byte for byte, without the power mesh and fill. The macro row runs
along the north edge in four pairs, and the lane pins along the south
edge. Each cross marks one of the 38 spare cell groups.

## Releases

Three releases are made, each with its own sign-off configuration, and
`make signoff` rebuilds all three from one checkout.

| Release | Commit | Change | Sign-off configuration | Run | Result |
|---|---|---|---|---|---|
| 1.0 | f47d25f | first release | signoff/solan_rpb.toml | R11, R13, R14, R15, R17 | SIGNOFF PASS, and with --release |
| 1.1 | ae2718f | odd parity of the stored word, as a functional ECO on the 1.0 layout | signoff/solan_rpb_odd_parity.toml | R13, R14, R15, R17 | SIGNOFF PASS, and with --release |
| 1.2, first version | 1562af3 | 38 groups of spare cells on the 1.1 layout, for metal-only fixes | signoff/solan_rpb_spares.toml | R15 | SIGNOFF OPEN: constrained, on the 76 spare flops, whose clock pins were open; --release fails on the same item. Superseded |
| 1.2, second version | 10115fe | the same spares, with the spare flops clocked on the core_clk tree | signoff/solan_rpb_spares.toml | R17 (and development run E8) | SIGNOFF PASS (30 passed) with every own script, and with --release (31 passed) |

Release 1.1 stores odd parity in each word (bit 240+j is the odd parity
of data[15j+14:15j]), so an all-zero word fails the cores' parity check.
The root gate of each of the 64 parity trees was swapped in place for
the complementary gate, and the 192 nets of those gates were routed
again. Release 1.2 adds 608 spare cells and 76 tie cells (0.95% of the
routed cells) in 38 groups on fill sites of the 1.1 layout, so that a
fix found late can be made in metal and vias alone. Its function, ports
and timing are those of 1.1. Every spare input is tied low and every
output is open, except for the spare flops' clocks. In the second
version each spare flop is clocked on the core_clk tree at the depth of
every other register: the flops of 5 groups on a free-running leaf beside
one of its registers, and those of the other 33 groups behind a group
clock buffer (BUFx4f) that hangs on a level net of the tree as one more
free buffer (Design Specification, section 15.4), so 717 cells in all.
The spare flops are on no scan chain. In the first version (1562af3) the
spare flops' clock pins were meant to be tied low and were in fact open,
which its records stated wrongly (Release 1.2 Spare Cell Record, section
8.1). The spare map, views/release_1_2/solan_rpb_spares.txt, lists every
spare with its place, orientation, tie net and clock net, and the
Integration Notes, section 11.3, say how to use it. Section 11.1 there gives the layers that each
release changed: 1.1 changed layers below M1 as well as metal, and so
does 1.2, since it adds cells.

The 1.0 and 1.1 RTL, bench, flow stages and configurations are unchanged
at commits 1562af3 and 10115fe. `make signoff` rebuilds the 1.0 database and signs it
off, applies the 1.1 ECO stage to it and signs that off, then applies the
spare stage to the 1.1 database and signs the result off as 1.2. After
f47d25f the 1.0 abstract's cover was extended over the whole outline
(review finding V1, commit 5817df4). The second version of 1.2 changes
the spare stage and its settings, the 1.2 configuration and views, the
floorplan and scan check and the spare map, and adds the clock slew check
to the target checks of every release.

The figures below come from run R17, `make signoff` in one go in a fresh
clone of commit 250b657 with an empty build folder, on 8 threads (3 h 15
min, exit 0). Commit 250b657 holds the flow, stages, configurations and
views of 10115fe; the commits between them changed documents only. R17
rebuilt and signed off 1.0, applied the 1.1 ECO and signed off 1.1,
applied the spare stage and signed off 1.2, with every own script passed
on each. Its 1.0 and 1.1 databases equal R15's, and its 1.2 database
equals that of the development run E8, byte for byte. `signoff run
--release` then gave SIGNOFF PASS for 1.0 (30 checks passed, 2,408 s),
1.1 (31 passed, 2,265 s) and 1.2 (31 passed, 2,545 s), each started as soon as
`make signoff` had signed its release off, on 5 threads beside it. Run
R15 (commit 1562af3) made the same for the first version of 1.2, which
was SIGNOFF OPEN and failed the release bars on the constrained check
alone (Release 1.2 Spare Cell Record, section 6).

### Release 1.2, second version, against release 1.1

The second version clocks the spare flops on the core_clk tree, so that
the constrained check, which failed 1.2 in R15, passes. The figures below
are R17's sign-off and own-check figures; the spare flops' clock arrival
and clock power come from the spare stage's report and report_power on
E8's database, which R17's equals byte for byte. Release 1.2 figures that
rest on the SRAM's typical-only view are estimates.

| Figure | Release 1.1 (R17) | Release 1.2, second version (R17) | Check |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 passed (constrained 19 of 19) | sign-off |
| Setup, func, SS | +9.162 ps (registers +13.88) | +9.161 ps (registers +14.26) | sign-off |
| Hold, FF | +5.033 ps | +5.032 ps | sign-off |
| core_clk tree, SS (spare flops counted as sinks) | latest 311.9 ps, skew 48.3 ps | latest 312.0 ps, skew 48.3 ps | clock trees |
| core_clk tree, FF (spare flops counted as sinks) | latest 211.8 ps, skew 34.3 ps | latest 211.8 ps, skew 34.2 ps | clock trees |
| Spare flop clock arrival, SS | (clock pins open in R15's 1.2) | 267.1 to 302.8 ps (E8) | stage and clock trees |
| Lanes, SS and FF | +34.8 / -35.6 ps, +17.5 / -25.6 ps | +34.8 / -35.6 ps, +17.5 / -25.6 ps | lane skew |
| rx_fclk trees | 121.6 to 143.9 ps, skew 3.5 to 12.3 ps at SS | unchanged | clock trees |
| Clock slew, TT, every tree pin below the muxes | 59.84 ps (registers 56.23) | 59.84 ps (registers 56.23), spare flops at most 47.0 ps at SS | clock slew, sign-off |
| Spare flops' clock power, TT | none | 56.6 uW in the 76 flops and 52.4 uW in the 33 group buffers (report_power on E8's database, estimate) | own report |
| Power, TT | 89.691 mW | 89.936 mW (estimate) | sign-off |
| Cells added, nets rerouted | (684, 125 in R15's 1.2) | 717 of 717, 185 of 229 | sign-off goals |

The 1.2 of R15 was SIGNOFF OPEN on constrained alone; R17's passed every
check, and the three solan_rpb-spares rows are gone from signoff/pending.
runs/r17_release_1_2.txt holds R17's --release output for 1.2 and its
clock tree table at SS.

The RTL is frozen at commit f09845f, which set the elastic-buffer depth to
7. Synthesis gives 55,190 logic cells (58,708 with buffers and ties),
6% above the planned 52,000. The design is neither padded nor cut to meet
that estimate. The 2:1 outline is a die of 358.56 x 179.28 um (core
354.24 x 174.96 um).

The targets of the requirements and the measured results of release 1.2,
second version, are listed below. Every figure that rests on the SRAM's typical-only view
is an estimate.

| Target | Required | Measured in R17, release 1.2 | Check | State |
|---|---|---|---|---|
| core_clk | 1.0 GHz at SS, 5% OCV, 30 / 8 ps uncertainty | setup +9.2 ps at SS (out0_data[10]; registers +14.3 ps), hold +5.0 ps at FF | sign-off | met |
| Shift mode | 200 MHz scan_clk, 30 / 8 ps | setup and hold met at SS, TT and FF | sign-off | met |
| Forwarded clocks | 1 / 1 ps uncertainty (Design Specification, section 13) | lane window judged with 1 ps | lane skew | rule of the specification, open question to the block owner |
| Outbound lanes | every bit within +/-45 ps of tx_fclk[i], SS and FF | SS within +34.8 / -35.6 ps, FF within +17.5 / -25.6 ps | lane skew | met |
| Inbound lanes | 450 ps max, 50 ps min at rx_fclk[i] | setup and hold met | sign-off | met |
| core_clk tree | insertion 350 ps (every sink), skew 80 ps | 312.0 ps, 48.3 ps at SS; 211.8 ps, 34.2 ps at FF, the 76 spare flops counted as sinks | clock trees | met |
| rx_fclk trees | insertion 150 ps (every sink), skew 30 ps over capture flops | 121.6 to 143.9 ps, 3.5 to 12.3 ps at SS | clock trees | met |
| Port skew, clock slew | sign-off clocks check | 22 of 22 items passed, clock slew 56.2 ps at TT; 59.84 ps at every tree pin below the muxes (own check) | sign-off, clock slew | met |
| Read latency | at most 11 cycles | 8 cycles | sign-off bench, test=latency | met |
| Read throughput | at least 780 words per 1,000 cycles | 996 | sign-off bench, test=workload | met |
| Odd parity | every word read holds odd parity in each 16-bit group | 12 of 12 bench runs, no word with an even group | sign-off bench (patched) | met |
| Spare cells | about 1% of routed cells, every logic cell within about 30 um of a group | 717 cells: 684 spares and ties (0.95%, 84.8 um2, 7.5 uW of leakage at SS) and 33 group clock buffers, 88.6 um2 in all; farthest logic cell 30.4 um from a group | spare stage, floorplan and scan check | met |
| Spare edit | no cell of 1.1 removed, moved or resized; neighbouring nets counted and bounded | 717 added, 0 removed, moved or resized; 185 nets rerouted against 229 (47 nets of 1.1 moved besides the 29 tree nets that took clock pins) | sign-off goals, frozen | met |
| 1.2 against 1.1 | setup, hold, lane and tree figures within 1 ps | worst setup and hold within 0.001 ps in both modes, register setup +0.37 ps (13.88 to 14.26 ps), lane and tree figures within 0.1 ps | sign-off, lane skew, clock trees | met |
| Equivalence | layout against the patched RTL of 1.1 | 6 of 6 items passed, with scan_en and test_mode low | sign-off | met |
| Constrained | check_setup clean | 19 of 19 items passed (R15's first version: 76 spare flops reported unclocked, their clock pins open) | sign-off | met |
| Cells | about 52,000 | 55,190 logic cells at synthesis (depth 7); 73,007 routed with scan, trees, repair, ECO and spares | sign-off | 6% above at synthesis |
| SLVT share | at most 35% of cells | 18.8% | utilization_vt | met |
| Outline | 2:1, long edge south, die_area_um2 goal | 358.56 x 179.28 um die | sign-off goals | met |
| Layers | signals M1 to M7, M8 and M9 power | routing check passed with M7 as top layer | sign-off | met |
| Static IR drop | 3% per rail, 5 mW per macro | 1.68% VDD, 1.80% VSS at TT (estimate) | sign-off | met |
| DRC, LVS, antennas | clean | DRC 0 judged violations (79,047 markers in 18 rules that stock blocks break too), LVS passed, the kit has no antenna rules | sign-off | met |
| Electrical | Liberty and SDC slew, capacitance | 13 of 13 items passed, worst slew 312.3 ps against 320 ps | sign-off | met |
| Mutants | 85% of all, 70% of control | 30 of 30, 20 of 20 | sign-off | met |
| Coverage | 90% of lines and branches | 100% of lines, 99.5% of branches | sign-off | met |
| Scan | 16 chains, shift through every chain | 16 chains of 776 to 1,105 flops, shift passed, the 76 spare flops on none | scan shift | met |
| Reset | no unknown control output after reset | 16-cycle reset passed on the patched RTL | four-state check | met |
| Hand-off views | timing models against flat timing | every judged figure within 5.7 ps | views-check | met |
| Power | (reported) | 89.9 mW at TT, 62.9 mW of it in the macros (estimate) | sign-off | reported |

Releases 1.0 and 1.1 gave in R17 the figures of R14 and R15, which the
Solan-RPB Release 1.1 ECO Record lists in section 6.2. Release 1.2 moved
no worst slack, clock or lane figure of 1.1 by more than 0.1 ps, and the
worst register-to-register setup by +0.37 ps.

Closed: release 1.2, second version, is signed off (R17, SIGNOFF PASS,
and with --release), so every release is.

Open: the own clock slew check judges tree pins at TT, where the limit
is set; at SS the trees of 1.1 and 1.2 exceed 60 ps at 109 pins (worst
69.6 ps), and in shift mode at TT scan_clk's entry before the clock mux
reaches 64.25 ps, in every release; both are reported, not judged (Own
Checks Record, section 4). Two questions stay open with the block owner.
The forwarded clocks' 1 ps of uncertainty, which the locked limits give
for design review R9's reason where the requirements set 30 and 8 ps for
every clock, stands in signoff/pending (limits_tx_fclk_uncertainty). The
cores' schedule of design review R2 is put to the block owner in the
Integration Notes.

The project's own checks (runs/, Solan-RPB Own Checks Record) cover the
targets that the sign-off command does not measure: the per-lane skew
table, the clock trees, the clock slew at every tree pin (judged at TT), utilization and the SLVT share, a scan shift
simulation through all 16 chains, a four-state check of the reset, and
for release 1.2 the floorplan and scan check with its spare cell rules.
The per-lane skew table of release 1.2, every bit at SS and FF, is
runs/r17_lane_skew_1_2.txt, and the pin file is
views/release_1_2/solan_rpb.pins, equal to 1.0's.

## Documents

- Solan-RPB Interface Specification: ports, formats, credits, targets, stall and
  progress rules, resets and the read latency (doc/).
- Solan-RPB Design Specification: units, clocks, test, pipeline, memories,
  floorplan, clock trees, power grid, cell budget and forward progress.
- Solan-RPB Design Review: every finding of the plan's reviews and its cover.
- Solan-RPB Integration Notes: what chip integration needs, including the
  cores' schedule, which is an open question to the block owner.
- Solan-RPB Protocol Model: the Murphi models and their results.
- runs/: the table of runs, the placement, routing, closure, own-check,
  hand-off view, release 1.1 ECO and release 1.2 spare cell records,
  worst-path excerpts and the layout pictures.
- eco/: the release 1.1 RTL and bench patches, the 1.1 design description,
  and the make targets of releases 1.1 and 1.2 and of the GDS layer
  comparison.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only SIGNOFF PASS is signed off. It also uses OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform, Yosys with read_slang,
Icarus Verilog (four-state check, scan shift simulation), Verilator,
KLayout with its Python module (GDS layer comparison), and rumur (Debian
package) for the protocol model.

## Use

The test command, which CI runs, is

    make test

It runs the bench, coverage and the mutants through `signoff` for releases
1.0 and 1.1 (the 1.1 bench and RTL from the patched copy of `make
eco-sources`), `signoff run --only lock,design` for release 1.2, the
four-state reset check (Icarus), the Gray pointer test, the flow through
global placement with the floorplan and scan check, and `signoff run
--early` on the placed database. Release 1.2 has the RTL and bench of 1.1,
so the bench, coverage and mutants of 1.1 cover its function.

`make signoff` runs the whole flow to GDS, including the closure ECO
stage, then builds the hand-off views (`make views`), runs `signoff run
--record`, the target checks (checks/run.sh), the scan shift simulation,
the four-state check and the comparison of the timing models with flat
timing (`make views-check`). Beside that it synthesizes the patched copy,
applies the release 1.1 ECO stage to the 1.0 final database (`make
eco-gds`) and the spare stage to the 1.1 database (`make spares-gds`). It
then runs the same steps on the 1.1 database with the 1.1 configuration
(`make eco-signoff`), and on the 1.2 database with the 1.2 configuration,
the floorplan and scan check and the GDS layer comparisons (`make
spares-signoff`). It fails if any of them failed. From a fresh clone it
took 3 h 15 min on 8 threads (run R17, beside the --release runs of 1.0
and 1.1). The flow stages are also run alone
(`make synth`, `make floorplan`, `make place`, `make cts`, `make route`),
`make flow-clocks` reports the trees and lanes from the flow's own view,
`make flow-picture`, `make eco-picture` and `make spares-picture` draw the
routed layouts of 1.0, 1.1 and 1.2 into runs/, `make power-sources` writes
the supply feed points of the sign-off configuration from the power grid,
and `make model` runs the protocol model outside CI. Build results go to
build/, which may be a link to a cache folder. The project's own test
inputs are in tests/cases/, one folder a test (tests/README.md).

A CI run of `.ci/run` from a clean clone, with an empty environment apart
from PATH, passed in 17 min 59 s on commit d4d11a5 with the machine
otherwise idle, in 16 min 30 s on commit 10115fe while a `signoff run
--release` shared the machine, and in 18 min 50 s on commit 1562af3
while run R15 did. The same took 20 min 1 s on commit ae2718f beside run R13,
and 18 min 50 s on commit 363d95d beside run R14.
