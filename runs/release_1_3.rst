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

7. Not run
==========

- No ``signoff run --release`` was made for release 1.3.
- The hold miss, the one tree pin over 60 ps at TT and the port setup
  under the func hand-off SDC have no fix yet. Each needs a scripted ECO on
  the routed database, or a pass in the ECO stage after its route, and a
  new sign-off.
- The views_modes check was tried on E9's database with the crossing
  sections taken out, not on R18's.
- The DRC deck samples 130 of the 648 windows. E9's run drew one V1.S.2
  marker, on a core_clk tree net, that R18's windows did not show in its
  own layout; the rule was not searched over the whole die.
