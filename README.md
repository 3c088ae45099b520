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

![Routed layout, run R4](runs/solan_rpb_routed.png)

The picture is the routed layout of run R4 (commit 6c7c49f), without the
power mesh and fill. The macro row runs along the north edge in four pairs,
and the lane pins along the south edge.

## Status

The design is not signed off. The whole flow, from RTL through scan, the
clock trees, repair, routing, fill and GDS, runs from committed files, and
the last run, R4, was judged by the sign-off command in both modes at SS,
TT and FF with extracted parasitics. Setup passed everywhere, and DRC,
LVS, routing, IR drop, power, clocks, crossings, equivalence, the RTL
match, gate-level simulation, the bench, coverage and the mutants passed.
Hold misses by up to 10.4 ps on 19 endpoints in func and 20 in shift,
one outbound bit is 0.2 ps short of setup, five writer pins are 11 ps over
the slew limit, and the core_clk tree misses its insertion and skew
targets. Each of these stands in signoff/pending with its figure, and a
full run of the command on R4's database with the configuration and
pending list of commit 65cac9d gave SIGNOFF OPEN (26 checks passed, slack
and electrical open). DRC ran on a sample of 130 of the die's 648
windows, as the command draws them.

RTL freeze is declared with this status. The frozen RTL is that of
commit f09845f, which set the elastic-buffer depth to 7. It has not
changed since, and no routed run has called for an RTL change. From now on an RTL change needs a reason from a
report, a review or a failing test. The synthesis at freeze has 55,190
logic cells (58,708 with buffers and ties), 8,596 um2 of cells and
22,344 um2 of macros. At 52% utilization, counting the macros and the scan
flops, the 2:1 outline is a die of 358.56 x 179.28 um (core 354.24 x
174.96 um), and the 330 um macro row fits the core with 24.24 um to spare.

The targets of the requirements against measured results are listed below.
Each figure names the run that made it. Every figure that rests on the
SRAM's typical-only view is an estimate.

| Target | Required | Measured | Run | State |
|---|---|---|---|---|
| core_clk | 1.0 GHz at SS, 5% OCV, 30 ps | setup met at SS; hold -6.5 ps at FF on 19 endpoints | R4 sign-off | hold missed |
| Shift mode | 200 MHz scan_clk | setup met; hold -10.4 ps at FF on 20 endpoints | R4 sign-off | hold missed |
| Outbound lanes | every bit within +/-45 ps of tx_fclk[i], SS and FF | SS: lane 0 +44.2/-21.9, lane 1 +38.7/-24.8, lane 2 +41.1/-21.0, lane 3 +40.4/-26.5 ps; FF: all within +24.6/-17.9 ps | R4, lane_skew | lane 0 one bit 0.2 ps over with the 1 ps uncertainty |
| Inbound lanes | 450 ps max, 50 ps min at rx_fclk[i] | setup and hold met, 1,764 hold buffers at the pins | R4 sign-off | met |
| core_clk tree | insertion 350 ps, skew 80 ps | latest 450.4 ps (mean 371.4), skew 112.1 ps at SS; 321.0 ps, 97.0 ps at FF | R4, clock_trees | missed |
| rx_fclk trees | insertion 150 ps, skew 30 ps over capture flops | 115.3 to 130.5 ps, 1.8 to 3.4 ps at SS | R4, clock_trees | met |
| Port skew, clock slew | sign-off clocks check | all 22 items passed | R4 sign-off | met |
| Read latency | at most 11 cycles | 8 cycles | bench, test=latency | met on RTL |
| Read throughput | at least 780 words per 1,000 cycles | 996 | bench, test=workload | met on RTL |
| Cells | about 52,000 | 55,190 logic cells at synthesis (depth 7); 74,093 placed with scan, tree and repair | S1, R4 | 6% above at synthesis |
| SLVT share | at most 35% of cells | 18.2% | R4, utilization_vt | met |
| Starting utilization | 52% | 51.8% placed; 54.3% routed | P3, R4 | met |
| Outline | 2:1, long edge south | 358.56 x 179.28 um die | R4 | met, frozen |
| Layers | signals M1 to M7, M8 and M9 power | routing check passed with M7 as top layer | R4 sign-off | met |
| Static IR drop | 3% per rail, 5 mW per macro | 1.92% (13.5 mV) at TT, fed at 32 VDD and 21 VSS bumps on M9 (estimate, typical-only SRAM) | R4 sign-off | met |
| DRC, LVS, antennas | clean | DRC 0 judged violations on 130 of 648 windows (77,771 markers in 18 rules that stock blocks break too), LVS passed, the kit has no antenna rules | R4 sign-off | met |
| Electrical | Liberty and SDC slew, capacitance | 5 writer pins at 331 ps slew against 320 ps at SS | R4 sign-off | missed |
| Mutants | 26 of 30 and 14 of 20 | 27 of 30, 19 of 20 | R4 sign-off | met |
| Coverage | 90% of lines and branches | 100% of lines, 99.5% of branches | R4 sign-off | met |

Every open item stands in signoff/pending with its figure. The project's
own checks (runs/, Solan-RPB Own Checks Record) cover the targets that the
sign-off command does not measure: the per-lane skew table, the clock
trees, utilization and the SLVT share, a scan shift simulation through all
16 chains and a four-state check of the reset.

## Documents

- Solan-RPB Interface Specification: ports, formats, credits, targets, stall and
  progress rules, resets and the read latency (doc/).
- Solan-RPB Design Specification: units, clocks, test, pipeline, memories,
  floorplan, clock trees, power grid, cell budget and forward progress.
- Solan-RPB Design Review: every finding of the plan's reviews and its cover.
- Solan-RPB Integration Notes: what chip integration needs, including the
  cores' schedule, which is an open question to the block owner.
- Solan-RPB Protocol Model: the Murphi models and their results.
- runs/: the table of runs, the placement, routing and own-check records,
  worst-path excerpts and the layout pictures.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only SIGNOFF PASS is signed off. It also uses OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform, Yosys with read_slang,
Icarus Verilog (four-state check, scan shift simulation), Verilator,
KLayout, and rumur (Debian package) for the protocol model.

## Use

The test command, which CI runs, is

    make test

It runs the bench, coverage and the mutants through `signoff`, the
four-state reset check (Icarus), the Gray pointer test, the flow through
global placement with the floorplan and scan check, and `signoff run
--early` on the placed database.

`make signoff` runs the whole flow to GDS, then `signoff run --record`, the
target checks (checks/run.sh), the scan shift simulation and the
four-state check, and fails if any of them failed. From a clean checkout
it took 1 h 45 min on 8 threads (run R2, in three parts, see the routing
record), of which the sign-off command took 21 minutes. The flow stages are also
run alone (`make synth`, `make floorplan`, `make place`, `make cts`,
`make route`), `make flow-clocks` reports the trees and lanes from the
flow's own view, `make flow-picture` draws the routed layout into runs/,
`make power-sources` writes the supply feed points of the sign-off
configuration from the power grid, and `make model` runs the protocol
model outside CI. Build results go to build/, which may be a link to a
cache folder.
