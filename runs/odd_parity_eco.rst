..  ===========================================================================
..  odd_parity_eco.rst     Release 1.1 odd parity ECO
..  ===========================================================================

=================================
Solan-RPB Release 1.1 ECO Record
=================================

1. Change
=========

Release 1.1 stores odd parity. Bit 240+j of the stored word is the odd
parity of data[15j+14:15j], for j = 0 to 15 (Solan-RPB Interface
Specification, section 4.2), so an all-zero word fails the cores' parity
check. The RTL change is one line of rpb_parity (``~^`` for ``^``), kept
with the bench change as patches under eco/. The change was made as a
functional ECO on the release 1.0 final database (Solan-RPB Design
Specification, section 14).

2. Netlist edit
===============

Synthesis maps each lane's 16 parity bits to trees of 14 two-input gates.
In the 1.0 database every root, the driver of a net
``g_lane[i].u_lane_in/unit_parity[j]``, is an XNOR2x1 in SLVT. The patched
copy, synthesized with the unchanged script, has the same cells as the
1.0 netlist in every module but for those 64, each an XOR2x1 of the same
name. Apart from them, only the numbers of internal nets and cells of lane
1's rpb_lane_in differ, and its text is equal once those numbers are set
aside. The ECO stage therefore swaps each root in place for XOR2x1, which
has the same width (0.648 um) and pin names. The stage logged the
following lines.

::

  [INFO FLW-0303] before parity roots: worst setup 520.0 ps, worst hold 30.3 ps
  [INFO FLW-0307] 64 parity roots swapped in place, 192 nets to route again.
  [INFO DRT-0199]   Number of violations = 162.
  [INFO DRT-0199]   Number of violations = 20.
  [INFO DRT-0199]   Number of violations = 19.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO FLW-0308] ECO route: 0 violations, 0 antenna violations.
  [INFO FLW-0303] after  parity roots: worst setup 517.9 ps, worst hold 29.9 ps
  [INFO FLW-0311] Odd parity ECO: 1021 s in all.

XOR2x1 has its pins in other places than XNOR2x1 (its M2 input rails swap
tracks, and its output runs along the other edge of the cell), so the old
wires of each swapped gate no longer reach its pins. The stage removes the
wires of the three nets of every swapped gate, a root's two inputs and its
output, and routes them again with an incremental global route and a
detailed route. The first pass of the detailed route left 162 violations
around the new pins, and three more passes cleared them. The ECO stage took
17 min on 8 threads, 9 min of it in the detailed route (19.3 GB peak).

3. Own targets
==============

The sign-off configuration of release 1.1 bounds the edit by the goals
below, derived from the edit itself. A swap in place is counted as a
resized cell. The sign-off command counts 187 nets rerouted. A comparison
of the two final DEFs, net by net, shows 188 nets with other wires: 174 of
the 192 nets of the swapped gates (the other 18 came back as they were)
and 14 neighbouring nets whose wires the detailed router moved to clear
the new pins. One of the 14 is a gated clock net of lane 3's unit queue
(head_clk_copy_2), whose sinks, clock slew and timing are unchanged.
XOR2x1's B rail on M2 is wider than XNOR2x1's. A rough check of the 1.0
wires of the 14 nets against the new pin shapes, with one M2 spacing of
reach, finds 10 of them beside a new pin, 9 of these beside a B rail. The
other 4 were moved in the router's repair passes. The incremental route
has no option to hold other nets' wires, so these moves stand, and the
goal on nets_rerouted keeps the edit's bound.

=================  =====  =======================================  ======
Figure             Bound  Derived from                             E1, R13
=================  =====  =======================================  ======
cells_added        0      no cell is added                         0
cells_removed      0      no cell, fill included, is removed       0
cells_moved        0      the swapped gates keep their places      0
cells_resized      64     one root for each of 4 x 16 bits         64
nets_rerouted      192    three nets of each swapped gate          187
=================  =====  =======================================  ======

The [frozen] table holds ports, pins, pin order, outline, placement and
the clock tree (its cells, places and sinks) to the 1.0 final database. It
needs no except entry.

4. Runs
=======

Run E1 applied the ECO stage in the development build to R11's final
database, and ran the 1.1 configuration on it. It passed every check but
rebuilt, since the 1.1 views were not yet committed, and record, since
runs/signoff.csv had no 1.1 row yet. The equivalence check proved the
edited layout against the patched RTL and its netlist (6 of 6 items, with
scan_en and test_mode low). The views were then committed from E1.

Run R13 is the release run (section 6). Its ECO database equals E1's,
DEF and netlist byte for byte.

5. Bench
========

The bench patch makes the reference model store odd parity, and holds
every valid word that a lane returns with out<i>_err clear to odd parity
in each 16-bit group, and the model's own stored word too, ahead of the
full compare. Error answers and idle outputs keep their 1.0 checks.

``make eco-function`` (8 threads, 1 min 33 s) gave the figures below on
the patched RTL.

============================  ======================================
Item                          Result
============================  ======================================
Bench                         12 of 12 runs passed
Read words per 1,000 cycles   996
Worst read latency            8 cycles
Lines                         100% (400 of 400)
Branches                      99.5% (185 of 186)
Mutants                       30 of 30 caught, control 20 of 20
============================  ======================================

Every run held all its words to odd parity without a miss, from 539 words
(errors) to 48,545 (workload). The one branch not reached is the implicit
else of the window refusal counter, as in 1.0. No mutant survived, so no
test was added.

The patched bench was run once on the 1.0 RTL, through the sign-off bench
with a scratch design description that named the 1.0 RTL and the patched
bench. All 12 runs failed, each first on the new check, as in the lines
below.

::

  FAIL  bench        0 of 12 items passed, 27 s
    fail run/test=traffic:  BENCH FAIL cycle 150: lane 2: word with tag 0 has even parity in groups ffff (parity bits c387)
    fail run/test=errors:   BENCH FAIL cycle 2105: lane 1: word with tag 0 has even parity in groups ffff (parity bits 122a)

The traffic run ended with 64,292 failures, two for each of its 32,146
data words (the parity check and the full compare). A second scratch run
put the model back to even parity against the 1.0 RTL, and every run then
failed on the model's own stored-word check alone, which shows that check
failing once too. The scratch files were removed afterwards.

For a word that the model predicts, the full compare already finds a wrong
parity bit. The parity check adds cover for words that the model cannot
predict (a word with no request outstanding, a unit never sent), and like
any parity it misses two flipped bits in one group.

6. Release run R13
==================

6.1 Run
-------

Run R13 was made in a fresh clone with an empty build folder, on 8
threads. The 1.0 flow to GDS ran first at commit f026a8d (``make route``,
66 min), while the ECO scripts were being written. The clone was then
updated to commit ae2718f, whose 1.0 RTL, scripts and settings are those
of f026a8d, and ``make signoff`` found every 1.0 stage unchanged. It built
the 1.0 views, signed off 1.0 with every own script, laid out the ECO
beside that sign-off (patched synthesis 64 s, ECO stage 1,140 s, GDS
10 s), and then built the 1.1 views and signed off 1.1 with every own
script. It exited with status 0 after 67 min. The 1.0 flow reproduced
R11's database byte for byte, from the synthesized netlist to the final
DEF and netlist.

``signoff run --release`` then ran on its results for both
configurations side by side, 8 threads each, and both gave SIGNOFF PASS
after 1,715 s, with the record check passed against runs/signoff.csv.

============================  ===========================  ===========================
Step                          Release 1.0                  Release 1.1
============================  ===========================  ===========================
Sign-off in make signoff      SIGNOFF PASS, 29 passed      SIGNOFF PASS, 30 passed
Sign-off with --release       SIGNOFF PASS, 30 passed      SIGNOFF PASS, 31 passed
Lane skew, clock trees,       passed                       passed
utilization and SLVT share
Scan shift, 16 chains         passed                       passed
Four-state check              passed on the 1.0 RTL        passed on the patched RTL
Views check                   passed, within 5.70 ps       passed, within 5.70 ps
============================  ===========================  ===========================

6.2 Before and after
--------------------

The figures of the two releases in R13 are compared below. The sign-off
figures are those of the sign-off command, the parity roots' slack is the
ECO stage's own, over both corners.

================================  ===================  ===================
Figure                            1.0                  1.1
================================  ===================  ===================
Setup, outbound, SS               +9.2 ps              +9.2 ps
                                  (out0_data[10])      (out0_data[10])
Setup, registers, SS              +13.84 ps            +13.88 ps
Hold, registers, FF               +5.01 ps             +5.03 ps
Hold, outbound, SS                +8.4 ps              +8.4 ps
Parity roots, setup               +520.0 ps            +517.9 ps
Parity roots, hold                +30.3 ps             +29.9 ps
Lanes, SS                         +34.8 / -35.6 ps     +34.8 / -35.6 ps
Lanes, FF                         +17.5 / -25.6 ps     +17.5 / -25.6 ps
core_clk tree, SS                 311.9 ps, 48.3 ps    311.9 ps, 48.3 ps
Clock slew, TT                    56.2 ps              56.2 ps
Static IR drop, VSS               1.80% (estimate)     1.80% (estimate)
Power, TT                         89.7 mW (estimate)   89.7 mW (estimate)
Routed cells                      72,290               72,290
DRC, judged                       0                    0
================================  ===================  ===================

Six of the 2,112 rows of the skew table (each bit at SS and FF) moved by
0.1 ps, and the clock tree reports are equal. The per-lane table of 1.1,
every bit at SS and FF, is runs/r13_lane_skew_1_1.txt.

6.3 Run R14, in one go
----------------------

Run R14 repeated the release run as one command, ``make signoff`` in a
fresh clone of commit 363d95d with an empty build folder, on 8 threads.
Its functional files equal those of ae2718f but for the make target that
draws the 1.1 picture. It exited with status 0 after 7,843 s (2 h 11 min),
with SIGNOFF PASS for 1.0 (29 passed) and 1.1 (30 passed) and every own
script passed on both. Its 1.0 database equals R11's and R13's, and its ECO
database equals R13's, DEF and netlist byte for byte, as do the 1.1 skew
table and every figure of section 6.2. ``signoff run --release`` of both
configurations then gave SIGNOFF PASS, with 30 checks passed for 1.0
(1,724 s) and 31 for 1.1 (about 1,350 s), the record check included.

7. Not run
==========

The following were not run or not checked.

* The 14 neighbouring nets were not held. Holding them would need every
  other net rewritten as a special net in a scratch session from the DEF
  and the new wires spliced back, which was not tried.
* The ECO was applied only to the database that make rebuilds. A second
  ECO on 1.1 was not tried.
* The DRC deck samples 130 of the 648 windows, as for 1.0, and the 78,637
  markers in the 18 rules that stock blocks break too are not judged.
* The equivalence check compares with scan_en and test_mode low and leaves
  the scan_out ports out, as for 1.0.
* The four-state check runs on RTL only.
* The patched bench ran on the 1.0 RTL through the sign-off bench only,
  once, with a scratch configuration that is not kept.
