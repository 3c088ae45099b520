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

![Routed layout of release 1.1, runs R13 and R14](runs/solan_rpb_1_1_routed.png)

The picture is the routed layout of release 1.1 from runs R13 and R14
(equal databases), without the power mesh and fill. The macro row runs
along the north edge in four pairs, and the lane pins along the south
edge.

## Releases

Two releases are signed off. Release 1.1 stores odd parity in each word
(bit 240+j is the odd parity of data[15j+14:15j]), so an all-zero word
fails the cores' parity check. It was made as a functional ECO on the
release 1.0 layout: the root gate of each of the 64 parity trees was
swapped in place for the complementary gate, and the 192 nets of those
gates were routed again. No cell was added, removed or moved, and the
router moved the wires of 14 neighbouring nets.

| Release | Commit | Sign-off configuration | Run | Result |
|---|---|---|---|---|
| 1.0 | f47d25f | signoff/solan_rpb.toml | R11, R13, R14 | SIGNOFF PASS, and with --release |
| 1.1 | ae2718f | signoff/solan_rpb_odd_parity.toml | R13, R14 | SIGNOFF PASS, and with --release |

The 1.0 RTL, bench and flow stages are unchanged at commit ae2718f, so
`make signoff` rebuilds the 1.0 database, signs it off, applies the ECO
stage to it and signs the result off as 1.1. After f47d25f the 1.0
abstract's cover was extended over the whole outline (review finding V1,
commit 5817df4), and the Integration Notes, section 11, list what changed
for chip integration. The commits after ae2718f change only records,
documents and the make target that draws the 1.1 picture.

The figures below come from run R14, `make signoff` in one go in a fresh
clone of commit 363d95d with an empty build folder, on 8 threads (2 h 11
min). It rebuilt and signed off 1.0, applied the ECO and signed off 1.1,
with every own script passed on both, and `signoff run --release` of both
configurations on its results then gave SIGNOFF PASS, with 30 checks
passed for 1.0 and 31 for 1.1. Run R13 had made the same databases, byte
for byte, in two commands (`make route` at f026a8d, then `make signoff` at
ae2718f), and its --release runs gave SIGNOFF PASS for both too. The runs
are described in the Solan-RPB Release 1.1 ECO Record, section 6.

The RTL is frozen at commit f09845f, which set the elastic-buffer depth to
7. Synthesis gives 55,190 logic cells (58,708 with buffers and ties),
6% above the planned 52,000. The design is neither padded nor cut to meet
that estimate. The 2:1 outline is a die of 358.56 x 179.28 um (core
354.24 x 174.96 um).

The targets of the requirements and the measured results of release 1.1
are listed below. Every figure that rests on the SRAM's typical-only view
is an estimate.

| Target | Required | Measured in R14, release 1.1 | Check | State |
|---|---|---|---|---|
| core_clk | 1.0 GHz at SS, 5% OCV, 30 / 8 ps uncertainty | setup +9.2 ps at SS (out0_data[10]; registers +13.9 ps), hold +5.0 ps at FF | sign-off | met |
| Shift mode | 200 MHz scan_clk, 30 / 8 ps | setup and hold met at SS, TT and FF | sign-off | met |
| Forwarded clocks | 1 / 1 ps uncertainty (Design Specification, section 13) | lane window judged with 1 ps | lane skew | rule of the specification, open question to the block owner |
| Outbound lanes | every bit within +/-45 ps of tx_fclk[i], SS and FF | SS within +34.8 / -35.6 ps, FF within +17.5 / -25.6 ps | lane skew | met |
| Inbound lanes | 450 ps max, 50 ps min at rx_fclk[i] | setup and hold met | sign-off | met |
| core_clk tree | insertion 350 ps (every sink), skew 80 ps | 311.9 ps, 48.3 ps at SS; 211.8 ps, 34.3 ps at FF | clock trees | met |
| rx_fclk trees | insertion 150 ps (every sink), skew 30 ps over capture flops | 121.6 to 143.9 ps, 3.5 to 12.3 ps at SS | clock trees | met |
| Port skew, clock slew | sign-off clocks check | 22 of 22 items passed, clock slew 56.2 ps at TT | sign-off | met |
| Read latency | at most 11 cycles | 8 cycles | sign-off bench, test=latency | met |
| Read throughput | at least 780 words per 1,000 cycles | 996 | sign-off bench, test=workload | met |
| Odd parity | every word read holds odd parity in each 16-bit group | 12 of 12 bench runs, no word with an even group | sign-off bench (patched) | met |
| ECO edit | no cell added, removed or moved; 64 resized; at most 192 nets routed again | 0, 0, 0, 64, 187 nets (14 of them neighbours moved by the router); ports, pins, outline, placement and clock tree unchanged | sign-off goals, frozen | met |
| Equivalence | layout against the patched RTL | 6 of 6 items passed, with scan_en and test_mode low | sign-off | met |
| Cells | about 52,000 | 55,190 logic cells at synthesis (depth 7); 72,290 routed with scan, trees, repair and ECO | sign-off | 6% above at synthesis |
| SLVT share | at most 35% of cells | 19.0% | utilization_vt | met |
| Outline | 2:1, long edge south, die_area_um2 goal | 358.56 x 179.28 um die | sign-off goals | met |
| Layers | signals M1 to M7, M8 and M9 power | routing check passed with M7 as top layer | sign-off | met |
| Static IR drop | 3% per rail, 5 mW per macro | 1.67% VDD, 1.80% VSS at TT (estimate) | sign-off | met |
| DRC, LVS, antennas | clean | DRC 0 judged violations (78,637 markers in 18 rules that stock blocks break too), LVS passed, the kit has no antenna rules | sign-off | met |
| Electrical | Liberty and SDC slew, capacitance | 13 of 13 items passed, worst slew 312.3 ps against 320 ps | sign-off | met |
| Mutants | 85% of all, 70% of control | 30 of 30, 20 of 20 | sign-off | met |
| Coverage | 90% of lines and branches | 100% of lines, 99.5% of branches | sign-off | met |
| Scan | 16 chains, shift through every chain | 16 chains of 776 to 1,105 flops, shift passed | scan shift | met |
| Reset | no unknown control output after reset | 16-cycle reset passed on the patched RTL | four-state check | met |
| Hand-off views | timing models against flat timing | every judged figure within 5.7 ps | views-check | met |
| Power | (reported) | 89.7 mW at TT, 62.9 mW of it in the macros (estimate) | sign-off | reported |

Release 1.0 gave the same figures in R13 and R14 as in R11, where they are
listed in the Integration Notes, section 2.3, since the ECO moved no
timing, clock or lane figure by more than 0.1 ps.

Nothing fails. Two questions stay open with the block owner. The
forwarded clocks' 1 ps of uncertainty, which the locked limits give for
design review R9's reason where the requirements set 30 and 8 ps for
every clock, stands in signoff/pending (limits_tx_fclk_uncertainty). The
cores' schedule of design review R2 is put to the block owner in the
Integration Notes.

The project's own checks (runs/, Solan-RPB Own Checks Record) cover the
targets that the sign-off command does not measure: the per-lane skew
table, the clock trees, utilization and the SLVT share, a scan shift
simulation through all 16 chains and a four-state check of the reset. The
per-lane skew table of release 1.1, every bit at SS and FF, is
runs/r13_lane_skew_1_1.txt, and the pin file is
views/release_1_1/solan_rpb.pins, equal to 1.0's.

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
  hand-off view and release 1.1 ECO records, worst-path excerpts and the
  layout pictures.
- eco/: the release 1.1 RTL and bench patches, the 1.1 design description
  and its make targets.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only SIGNOFF PASS is signed off. It also uses OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform, Yosys with read_slang,
Icarus Verilog (four-state check, scan shift simulation), Verilator,
KLayout, and rumur (Debian package) for the protocol model.

## Use

The test command, which CI runs, is

    make test

It runs the bench, coverage and the mutants through `signoff` for both
releases (the 1.1 bench and RTL from the patched copy of `make
eco-sources`), the four-state reset check (Icarus), the Gray pointer test,
the flow through global placement with the floorplan and scan check, and
`signoff run --early` on the placed database.

`make signoff` runs the whole flow to GDS, including the closure ECO
stage, then builds the hand-off views (`make views`), runs `signoff run
--record`, the target checks (checks/run.sh), the scan shift simulation,
the four-state check and the comparison of the timing models with flat
timing (`make views-check`). Beside that it synthesizes the patched copy
and applies the release 1.1 ECO stage to the 1.0 final database (`make
eco-gds`), and then runs the same steps on the ECO database with the 1.1
configuration (`make eco-signoff`). It fails if any of them failed. From a
fresh clone it took 2 h 11 min on 8 threads (run R14). The flow stages are
also run alone (`make synth`, `make floorplan`, `make place`, `make cts`,
`make route`), `make flow-clocks` reports the trees and lanes from the
flow's own view, `make flow-picture` and `make eco-picture` draw the
routed layouts of 1.0 and 1.1 into runs/, `make power-sources` writes the
supply feed points of the sign-off configuration from the power grid, and
`make model` runs the protocol model outside CI. Build results go to
build/, which may be a link to a cache folder. The project's own test
inputs are in tests/cases/, one folder a test (tests/README.md).

A CI run of `.ci/run` from a clean clone, with an empty environment apart
from PATH, passed in 20 min 1 s on commit ae2718f while run R13 shared the
machine, and in 18 min 50 s on commit 363d95d while run R14 did. Commit
df52c14, before the 1.1 checks were added, passed in 12 min 25 s.
