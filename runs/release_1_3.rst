..  ===========================================================================
..  release_1_3.rst        Release 1.3 consumer marker order and new layout
..  ===========================================================================

=============================
Solan-RPB Release 1.3 Record
=============================

1. Faults
=========

Release 1.2 broke the rule of the Solan-RPB Interface Specification,
section 4.4, that a request that arrives after a consumer marker is checked
against that marker's position. The lane input kept one waiting marker.
Every arriving marker overwrote its wait count and position, so a marker
that arrived while another waited dropped the waiting one even when
requests had arrived between them, and those requests reached the reader
under the position in effect before both. The same replacement rule stood
in the bench's reference model and in both protocol models, which never
reached a request between two waiting markers, so neither caught it.

The hand-off SDCs, written from constraints/solan_rpb_func_boundary.sdc
and constraints/solan_rpb_shift_boundary.sdc, carried none of the block's
crossing exceptions. In func the rx_fclk<i> to core_clk paths lost the
800 ps bound and were timed as single-cycle paths with hold, and in shift
the paths from the rx_fclk registers into the synchronizer first stages
and read_entry kept a hold check that the kit's SDFH makes whatever SE is.

2. Fixes
========

Each lane input now keeps up to 5 waiting markers in arrival order
(Solan-RPB Design Specification, section 5.4). A marker replaces the newest
waiting one only when both have the same due count, that is, when no
request arrived between them. The first form of the queue (commit
4c7766a) loaded the position register and the entry clock gates under the
reader's issue signal. Its layout, run E9a, read -11.8 ps at SS at global
route on request_head to consumer_position, its worst path, and was
stopped in detailed routing. The second form (commit 1579fff) loads the
position register in every cycle with the marker that would fall due and
pushes a marker with no request ahead before it falls due, so that the
issue signal reaches only the valid flop and the queue pointers. Both forms
passed the bench and the four-state check.

The reference model keeps markers in arrival order too, and the bench run
test=marker_order holds the two failing cases, a floor raised in the cycle
of a request, and two random rounds in which every core repeats or raises
its marker behind outstanding reads. The design check allows 12 bench
runs, so test=order runs the same phases after its own. On the release
1.2 RTL (commit 1fa07d8) the run failed with the lines below, and it
passed on the fixed RTL with 40 seeds.

::

  BENCH FAIL cycle 695: lane 0: rows 0..3 columns 0..3 answered before their producers passed column 3
  BENCH FAIL cycle 1470: lane 0: rows 0..7 columns 12..19 answered before their producers passed column 19
  BENCH FAIL cycle 1470: lane 0: err set on a word of rows 0..7 columns 12..19

Its random phase alone failed on the 1.2 RTL at cycle 1465 (lane 2: err
set on a word of rows 31..32 columns 13..17), and the run then did not
finish before its 40,000-cycle limit. Whether the block or the bench
stopped there was not established.

The protocol models keep the markers in arrival order and check that each
request is checked against the last marker before it. On the old rule
that property failed in both models (runs M10 and P9 of the Solan-RPB
Protocol Model), and the pipeline model also gave an error answer at the
ports (P10p). With the new rule both pass under make model.

Both boundary templates now carry the exceptions of the block's own SDCs,
with their reasons. make views-check times the routed block under each
hand-off SDC at SS and FF, with the block's OCV derates, and fails on any
negative setup or hold slack (section 4).

3. Hand-off SDCs
================

make views-check times the routed block under each hand-off SDC
(flow/scripts/views_modes.tcl). It was tried at FF on the spared database
of run E9, with the SDCs that make views wrote and with copies from which
the crossing sections had been taken out, as the templates of release 1.2
had them. The copies failed, as the table below shows.

=====  =================================  ==============  ==========================
Mode   SDC                                Worst hold      Hold endpoints below 0
=====  =================================  ==============  ==========================
func   with the crossing exceptions       +4.96 ps        0
func   without them                       -129.78 ps      408
shift  with the crossing exceptions       +5.48 ps        0
shift  without them                       -175.92 ps      24
=====  =================================  ==============  ==========================

Setup was met in every case. The 408 func endpoints lie on the rx_fclk to
core_clk paths that the func exception covers, which are timed as
single-cycle paths with hold when the clocks are left unrelated.

4. Outline
==========

The floorplan stage sized the die from the cell area, so that cells and
macros filled at most 52% of the core. With the marker queue it grew the
die of run E9 to 361.80 x 180.90 um. That moved every pin, failed the
floorplan check's rule that outbound pins lie under their pair, and failed
the locked goal die_area_um2 (65,450 against at most 64,283 um2) at
sign-off. The die is now the outline fixed at RTL freeze, 358.56 x 179.28
um, held in flow/settings.tcl, and the floorplan check holds it to that
outline. On E9's globally placed database the check failed with the
following line.

::

  FAIL  outline fixed at RTL freeze        die 361.800 x 180.900 um, frozen 358.560 x 179.280 um

At the frozen outline the cells and macros of release 1.3 fill 52.4% of
the core at the start, against the 52% at which the outline was sized.
The check reports that figure as a note.

5. Layout runs
==============

Run E9 laid out the second form of the queue on 8 threads. After
detailed routing one writer path, from request_lower_q[1] to
write_data[290], missed setup by 6.1 ps at SS, with its launch register
51 ps later in the tree than its capture register, and the ECO stage had
no setup step. A setup pass was added to that stage: every LVT cell on a
path short of 3 ps at SS takes its SLVT twin, which keeps footprint, pins
and wires, before the hold repair reads the paths. On E9 it swapped 10
cells and the stage ended at +8.6 ps. E9 then grew its die, as section 4
states, and was dropped after its sign-off, which failed goals, drc (one
V1.S.2 marker on a core_clk tree net) and rebuilt, with 27 checks passed.

Run R18 is the layout of release 1.3. It started from a fresh clone of
commit a7f1401 with an empty build folder, on 12 threads, and ran make
spares-gds, make views spare-map and make views-update. The views were
committed (commit 15187c2), the clone was brought to that commit, whose
flow stages are those of a7f1401, and make signoff ran with every stage
unchanged. Its stage lines are given below.

::

  [INFO FLW-0090] global route slow  setup WNS    -13.4 ps  TNS     -432.9 ps  hold WNS     10.2 ps  TNS        0.0 ps
  [INFO FLW-0130] round1 slow setup WNS   -21.7 ps  TNS    -699.1 ps  hold WNS    13.1 ps  TNS       0.0 ps  0 hold endpoints below 0
  [INFO FLW-0149] Setup pass 1: 40 endpoints below 3.0 ps at SS, 12 cells to SLVT, worst now 14.4 ps.
  [INFO FLW-0130] after  slow setup WNS    10.3 ps  TNS       0.0 ps  hold WNS    13.1 ps  TNS       0.0 ps  0 hold endpoints below 0
  [INFO FLW-0130] after  fast setup WNS   197.2 ps  TNS       0.0 ps  hold WNS    -1.8 ps  TNS      -1.8 ps  1 hold endpoints below 0
  [INFO FLW-0406] 720 spare and tie cells placed and 803 fill cells taken out. 43 cells lie under or beside another net's wire.
  [INFO FLW-0401] after  fast setup WNS  197.15 ps  TNS       0.0 ps  hold WNS   -1.22 ps  TNS      -1.2 ps

The one hold miss after the ECO stage is at the we_in pin of lane 3's
bank 0, one inverter after write_enable_q[0]. Before the stage's route
that pin had more than 12 ps of hold slack at FF, and the stage has no
hold pass after its route, so the miss stayed. It stands in
signoff/pending.

6. Sign-off of run R18
======================

The sign-off command gave SIGNOFF FAIL with 29 checks passed. Slack failed
on two items, the same endpoint in both modes. Its lines follow, the
second shortened.

::

  FAIL  slack        34 of 36 items passed, 212 s
        fail hold/shift/FF: -0.001219 ns (at least 0), g_lane[3].u_window/write_enable_q[0]$_SDFF_PN0_/QN to g_lane[3].u_window/g_bank[0].u_bank/u_macro/we_in; 1 of 36576 endpoints miss, by 0.001219 ns in all
        fail hold/func/FF: -0.001219 ns (at least 0), ... [open: ...]

The func item was listed in signoff/pending before the run, from the flow's
own reading, and the shift item was added after it, so the verdict is FAIL
rather than OPEN. Every other check passed, DRC on 130 of the 648 windows
with no judged violation. Of the own scripts, the floorplan and scan
check, lane skew, clock trees, utilization, scan shift, four-state check
and the comparison of the timing models with flat timing passed. The
clock slew check failed at TT on one of 18,138 tree pins, the input of
clock_tree_187_buffer at 63.51 ps. The timing under the hand-off SDCs
failed on scan_out[0] at SS in func (setup -4.59 ps) and on the FF hold
miss in both modes, and passed in shift at SS. runs/r18_signoff_1_3.txt
holds the command's output and the own checks' verdicts.

The figures of release 1.2 (run R17) and 1.3 (run R18) are compared below.

===================================  ======================  ======================
Figure                               Release 1.2, R17        Release 1.3, R18
===================================  ======================  ======================
Logic cells at synthesis             55,190                  57,033
Routed cells                         73,007                  74,657
Setup at SS, func                    +9.161 ps               +5.005 ps
Setup at SS, registers               +14.26 ps               +13.18 ps
Hold at FF                           +5.032 ps               -1.219 ps
core_clk latest sink at SS           312.0 ps                325.2 ps
core_clk register skew at SS         48.3 ps                 55.0 ps
Lanes at SS                          +34.8 / -35.6 ps        +39.0 / -34.6 ps
Lanes at FF                          +17.5 / -25.6 ps        +20.4 / -20.3 ps
Clock slew at TT, every tree pin     59.84 ps                63.51 ps
Clock slew at TT, register pins      56.23 ps                45.93 ps
Power at TT (estimate)               89.936 mW               90.062 mW
IR drop at TT (estimate)             1.68% / 1.80%           1.73% / 1.70%
Spare cells                          717                     720
===================================  ======================  ======================

7. Closing runs
===============

Runs R19 to R22 mend the three misses of R18 in the ECO stage and run it
and every stage after it again on R18's routed and filled database
(stage 5_3_fill, whose inputs were unchanged). Each started from a fresh
clone with a copy of R18's build folder, on 12 threads.

The hold miss came from the stage's own route. R18's stage read the bank
write enable at +13 ps before its route and at -1.8 ps after it. The
stage now follows its repair round with at most two closing rounds, which
read the routed layout again and mend only the endpoints still short of
1 ps of hold, until a round adds nothing. In R19, R21 and R22 the first
closing round found only the same write enable, at -1.7 or -1.8 ps,
added one cell and routed 2 nets, and the second found nothing.

scan_out[0] missed its func budget under the hand-off SDC because the
last of its four BUFx2 chain cells drove 117 um of wire to the port
buffer, with 118 ps of slew at SS. Sign-off passed the port by 8.3 ps,
since it times the port from a reference register whose clock arrives
12.9 ps after the mean arrival that the hand-off SDC uses. Each scan
output's last chain cell is now a BUFx4f. On R18's database a swap of the
16 last cells gave scan_out[0] +25.1 ps in place of -4.6 ps at SS under
the func hand-off SDC, and took 0.5 to 12.3 ps from the ports' func hold
at FF, whose least was then +77.8 ps. In shift at FF the least port hold
fell from +30.6 to +23.7 ps (scan_out[3], sign-off of R19).

The clock slew miss lay on clock_tree_189_net, a BUFx16f that drives four
BUFx16f over up to 94 um, whose far end read 69.6 ps at SS and 63.5 ps at
TT. No stronger buffer exists, so the stage gives such a net a
non-default rule and routes it again. The four runs differ in that rule.
The net's figures are from the flow's extraction of its final database,
before the spare stage.

=====  =================================  =====  ========  =========  =======================================
Run    Rule, nets                         Nets   Cap, fF   R, ohm     Outcome
=====  =================================  =====  ========  =========  =======================================
R18    none                               0      32.9      2,972      clock_tree_187_buffer/A 63.51 ps at TT
R19    2 x width and spacing on M6, M7,   3      25.4      3,743      drc failed (M6.W.3, M7.W.3); 61.36 ps
       every net over 60 ps at SS                                     at TT on another net
R20    3 x width, 2 x spacing on M4 to    3      not       not        91 hold misses in the next round; its
       M7, every net over 60 ps at SS            routed    routed     route left 44 violations
R21    the same rule, nets over 64 ps     1      27.1      4,527      SIGNOFF PASS; 63.45 ps at TT
R22    2 x spacing on M4 to M7, nets      1      24.3      3,205      see section 8
       over 64 ps at SS
=====  =================================  =====  ========  =========  =======================================

R is the sum of the net's resistors in the SPEF, vias included. R19's drc
failure follows the kit's rule that a wire may not be an even multiple of
the minimum width.

::

  fail rule/M6.W.3: 12 of 'M6 vertical width may not be an even integer multiple of its minimum width' at (219.34, 135.82) in solan_rpb, ...
  fail rule/M7.W.3: 4 of 'M7 horizontal width may not be an even integer multiple of its minimum width' at (213.65, 105.01) in solan_rpb, ...

R19 also widened clock_tree_186_net, which drives sram_clock_buffer_4 and
5 and read 60.7 ps at SS, under the TT limit. The router put 67 um of it
on M5 at the default width, where R18 had routed it on M6 and M7, and its
far end rose to 66.18 ps at SS and 61.36 ps at TT. The rule therefore
covers every clock layer from R20 on. In R20 the three nets moved lane
2's clocks far enough for the next round to find 91 hold misses at FF,
most of them in lane 2's inbound logic, and to add 121 cells there. Its
route stopped with DRT-1231 on a writer flop, and the route that the
stage ran after removing that net's wire ended with 44 violations (21 of
them shorts, most on M2 beside the new cells), so the stage stopped.

::

  [INFO FLW-0130] round2 fast setup WNS   197.6 ps  TNS       0.0 ps  hold WNS   -10.7 ps  TNS    -221.1 ps  91 hold endpoints below 0
  [ERROR DRT-1231] Pin u_writer/write_data\[1413\]$_DFF_P_/SI does not have access point
  [ERROR FLW-0137] The ECO route left 44 violations, see build/flow/reports/asap7/solan_rpb/base/5_4_eco_drc.rpt.

Only clock_tree_189_net breaks the TT limit, so from R21 on the stage
treats only the nets whose far end reads more than 64 ps at SS. With R18's
ratio of TT to SS at that pin (63.51 / 69.61 = 0.912), 64 ps at SS is
58.4 ps at TT. R21 passed sign-off, but the wire three times as wide left
the pin at 63.45 ps at TT. The extraction rules of the kit hold one width
for each layer, so a wide wire is extracted with the resistance of a
narrow one, and the longer route and its vias added more. The spacing
lowered the net's capacitance, which is where R19's gain at this pin had
come from. R22 therefore keeps the default width and doubles only the
spacing.

8. Sign-off of run R22
======================

R22 started from a fresh clone of commit 12f84ee with a copy of R18's
build folder, on 12 threads. make spares-gds ran the ECO stage (2,045 s),
the final stage (116 s), the spare stage (1,035 s) and its GDS again,
every earlier stage being unchanged. The views were committed (commit
b425042), and make signoff ran at that commit with every stage unchanged.
The ECO stage's lines follow.

::

  [INFO FLW-0150] Tree net clock_tree_189_net: 69.6 ps at its farthest buffer, now routed at twice the spacing.
  [INFO FLW-0135] Round 1: 154 cells added, 213 nets to route again.
  [INFO FLW-0130] round2 fast setup WNS   199.5 ps  TNS       0.0 ps  hold WNS    -1.8 ps  TNS      -1.8 ps  1 hold endpoints below 0
  [INFO FLW-0135] Round 2: 1 cells added, 2 nets to route again.
  [INFO FLW-0135] Round 3: 0 cells added, 0 nets to route again.
  [INFO FLW-0130] after  slow setup WNS    17.6 ps  TNS       0.0 ps  hold WNS    13.1 ps  TNS       0.0 ps  0 hold endpoints below 0
  [INFO FLW-0130] after  fast setup WNS   199.5 ps  TNS       0.0 ps  hold WNS     2.7 ps  TNS       0.0 ps  0 hold endpoints below 0

The sign-off command gave SIGNOFF PASS with 30 checks passed, and every
own script passed. The clock slew check read 57.55 ps at TT at its worst
tree pin (sram_clock_buffer_6/A), and clock_tree_187_buffer/A no longer
exceeds 60 ps. Under the hand-off SDCs every endpoint met, scan_out[0]
included. runs/r22_signoff_1_3.txt holds the command's output and the
own checks' verdicts, and runs/r22_lane_skew.txt the lane skew table.
The pending rows of the two own checks' misses were then taken out
(commit 0d9d3b2), and ``signoff run --release`` on R22's build passed with 31
checks, its record check holding the figures to runs/signoff.csv.

The figures of R18 and R22 are compared below, from sign-off and the own
checks on the final database with the spares.

===================================  ======================  ======================
Figure                               R18                     R22
===================================  ======================  ======================
Sign-off                             FAIL, 29 passed         PASS, 30 passed
Routed cells                         74,657                  74,658
Setup at SS, func                    +5.005 ps               +5.005 ps
Setup at SS, registers               +13.18 ps               +17.22 ps
Hold at FF, func                     -1.219 ps               +3.319 ps
Hold at FF, shift                    -1.219 ps               +1.789 ps
scan_out[0], func SS, hand-off SDC   -4.59 ps                met
core_clk latest sink at SS           325.2 ps                316.7 ps
core_clk register skew at SS         55.0 ps                 46.5 ps
Lanes at SS                          +39.0 / -34.6 ps        +39.0 / -34.6 ps
Lanes at FF                          +20.4 / -20.3 ps        +20.4 / -20.3 ps
Clock slew at TT, every tree pin     63.51 ps                57.55 ps
Clock slew at TT, register pins      45.93 ps                45.93 ps
Power at TT (estimate)               90.062 mW               90.055 mW
IR drop at TT (estimate)             1.73% / 1.70%           1.71% / 1.68%
Nets rerouted by the spare stage     223 of 308              223 of 308
===================================  ======================  ======================

The worst shift hold at FF, +1.79 ps, is the path from rst_n into
u_writer/request_q[1], as in R18 (+1.78 ps). In shift its budget counts
from scan_clk's mean arrival, which the ECO stage does not time; in func
the same path has +34.3 ps.

Run R23 ran ``make signoff THREADS=8`` from a fresh clone of commit
a2ecba8, whose bench run test=startup sends consumer markers in the first
six cycles of a reset, with an empty build folder. The
flow built every stage again on its 12 threads: synthesis 91 s, global
placement 420 s, global route 808 s, detailed route 1,756 s, the ECO
stage 2,139 s and the spare stage 1,817 s, 166 min in all with sign-off
and the own checks, a CI run sharing the machine for the first 18 min.
The sign-off command gave SIGNOFF PASS with 30 checks passed, gate
simulation 24 of 24 on both netlists, and every own script passed. Its
record left runs/signoff.csv unchanged, the committed views matched, and
the own checks' figures equal R22's in the table above, so R22's layout
is rebuilt exactly from the committed files. ``signoff run --release`` on
R23's build then passed with 31 checks (33.5 min). runs/r23_signoff_1_3.txt
holds both outputs and the own checks' verdicts.

9. Not run
==========

- The views_modes check was tried on E9's database with the crossing
  sections taken out, not on R18's or R22's.
- The DRC deck samples 130 of the 648 windows. E9's run drew one V1.S.2
  marker, on a core_clk tree net, that the windows of R18 and R22 did not
  show in their layouts; the rule was not searched over the whole die.
- Clock slew at SS is reported and not judged: 66 tree pins exceed 60 ps
  in R22 (worst 63.09 ps).
- R20's stopped ECO route was not diagnosed beyond its violation report.
