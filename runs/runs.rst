..  ===========================================================================
..  runs.rst               Table of flow runs
..  ===========================================================================

==============
Solan-RPB Runs
==============

1. Table
========

Every flow run that decided something is listed below, failed ones too.
Timing is at the SS corner with 5% OCV derates and the SDC's 30 ps setup
uncertainty. Placement runs use ideal clocks and no parasitics, and every
figure that involves the SRAM rests on its typical-only view, so it is an
estimate. Cells are standard cells with buffers, taps and scan flops, and
area is the cell area without macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - P1, depth 8
     - 274c5f9
     - detailed placement
     - -55.2 (ports), +55.9 (registers)
     - -28,537
     - +22.9
     - 1.08% of tiles (placer estimate)
     - not routed
     - 68,906
     - 8,664 (synthesis)
   * - S1, depth trials
     - f09845f
     - synthesis
     - not timed
     - not timed
     - not timed
     - none
     - none
     - see record
     - see record
   * - P2, depth 7
     - f09845f
     - detailed placement
     - -68.0 (ports), +33.4 (registers)
     - -28,443
     - +23.1
     - 1.17% of tiles (placer estimate)
     - not routed
     - 68,800
     - 8,596 (synthesis)
   * - P3, depth 7
     - 72e2096
     - detailed placement
     - -1.8 (ports), +49.6 (registers)
     - -1.8
     - +22.9
     - 1.11% of tiles (placer estimate)
     - not routed
     - 68,324
     - 8,596 (synthesis)
   * - R1, depth 7
     - 4ce98d7
     - GDS, not signed off
     - -143 (SS, extracted)
     - -638
     - -18.4 (FF)
     - 0
     - 0 (router)
     - 97,084
     - not read
   * - R1 sign-off
     - 9e2855f
     - sign-off command, SIGNOFF FAIL
     - -145.7 (SS)
     - not read
     - -18.4 (FF), -221.8 (shift)
     - 0
     - 0 (deck, 78,343 stock markers)
     - 97,084
     - 13,014
   * - R2, make signoff
     - 73355b4
     - sign-off command, SIGNOFF FAIL
     - -57.1 (SS)
     - -510.8
     - -52.7 (FF)
     - 0
     - 0 (deck)
     - 67,561
     - 10,859
   * - R3
     - 14d2941
     - detailed route, stopped
     - -69.2 (SS, global route)
     - -1,090
     - +1.8 (FF, global route)
     - 0
     - not routed
     - not counted
     - not read
   * - R4
     - 6c7c49f
     - sign-off command, SIGNOFF FAIL (slack, electrical)
     - -0.2 (SS, one outbound bit); registers met
     - -0.2
     - -6.5 (FF), -10.4 (shift)
     - 0
     - 0 (deck, 77,771 stock markers)
     - 74,093
     - 11,334
   * - R5
     - 704823a
     - sign-off command, SIGNOFF FAIL (shift hold at the scan ports, clock slew at TT, 17 slew pins)
     - +1.3 (SS, lane 0's latest bit)
     - 0
     - +2.2 (FF, func), -27.5 (FF, shift)
     - 0
     - 0 (deck, 78,062 stock markers)
     - 71,084
     - 11,072
   * - R6
     - 85476f6 to 37c6bfa
     - ECO stage, stopped in its second round's retried route (development of the stage)
     - +11.8 (SS, flow's own view, out ports left out)
     - 0
     - -2.6 (FF, flow's own view, after one ECO round)
     - 0
     - 0 router violations after round 1
     - not counted
     - not read
   * - R7
     - 37c6bfa
     - make signoff from a clean clone, stopped in the ECO stage (67 routing violations after round 2)
     - +11.8 (SS, flow's own view, out ports left out)
     - 0
     - -2.6 (FF, flow's own view, after round 1)
     - 0
     - 67 router violations
     - not counted
     - not read
   * - R8
     - 2049e96
     - R7's layout through the one-round ECO stage, final, GDS, views, sign-off command (SIGNOFF FAIL, slack only) and own checks (all passed)
     - +1.5 (SS, func)
     - 0
     - -2.5 (FF, 4 scan hops)
     - 0
     - 0 (deck, 78,077 stock markers)
     - 71,294
     - 11,091
   * - R9
     - 82c57cf with the gate strength chosen on global routes (not committed, Solan-RPB Closure Record, section 10)
     - make signoff from the tree stage on R7's placement; sign-off command SIGNOFF FAIL (clock slew 60.06 ps at TT on one pin, the two stale pending rows, views); own checks passed, views check stopped
     - +9.2 (SS, func)
     - 0
     - +1.6 (FF)
     - 0
     - 0
     - 72,139
     - 11,180
   * - R10
     - f72e64b (flow), in a clone of 038e81d
     - make signoff from the tree stage on R7's placement; sign-off command SIGNOFF FAIL on rebuilt only (the clone held R8's timing models); own checks all passed
     - +9.2 (SS, func)
     - 0
     - +5.0 (FF)
     - 0
     - 0
     - 72,290
     - 11,206
   * - R11
     - f47d25f
     - make signoff in one go from a fresh clone (SIGNOFF PASS, own checks all passed, 5,790 s), then signoff --release (SIGNOFF PASS, 1,276 s); the release run
     - +9.2 (SS, func)
     - 0
     - +5.0 (FF)
     - 0
     - 0
     - 72,290
     - 11,206

   * - R12
     - 8d4a76b
     - make signoff in a fresh clone on a copy of R11's build folder: every stage and view step unchanged, SIGNOFF PASS, own checks all passed, 1,578 s
     - +9.2 (SS, func)
     - 0
     - +5.0 (FF)
     - 0
     - 0
     - 72,290
     - 11,206

   * - E1
     - 3d7e1d6
     - the odd parity ECO stage on R11's final database (64 roots swapped, 192 nets routed again, 0 violations, 1,021 s), then the 1.1 configuration: every check passed but rebuilt and record, which had no committed 1.1 views and no 1.1 row yet
     - +9.2 (SS, func)
     - 0
     - +5.0 (FF)
     - 0
     - 0
     - 72,290
     - 11,206

   * - R13
     - f026a8d, ae2718f
     - the 1.0 flow from an empty build folder (f026a8d), then make signoff after updating the clone to ae2718f: 1.0 and 1.1 SIGNOFF PASS, own checks of both passed (route 3,962 s, make signoff 4,019 s), then signoff --release of both side by side (SIGNOFF PASS, 30 and 31 passed, 1,715 s); the release run of 1.1
     - +9.2 (SS, func)
     - 0
     - +5.0 (FF)
     - 0
     - 0
     - 72,290
     - 11,206

   * - R14
     - 363d95d
     - make signoff in one go from a fresh clone with an empty build folder: 1.0 and 1.1 SIGNOFF PASS, own checks of both passed, ECO database equal to R13's, 7,843 s; then signoff --release of both (SIGNOFF PASS, 30 and 31 passed, 1,724 s and about 1,350 s, partly side by side); the one-go release run
     - +9.2 (SS, func)
     - 0
     - +5.0 (FF)
     - 0
     - 0
     - 72,290
     - 11,206

   * - E2
     - before 1562af3
     - the first spare stage on E1's 1.1 database, spares at the nearest free sites (684 cells, 765 fill cells taken out, 0 violations, 1,233 s), then the 1.2 configuration: every check passed but structure, frozen, constrained and record; the router moved 209 nets of 1.1 and the command counted 281 nets rerouted
     - +9.2 (SS, func)
     - 0
     - +5.0 (FF)
     - 0
     - 0
     - 72,974
     - 11,290

   * - E3
     - before 1562af3
     - the spare stage with sites clear of other nets' wires on the same database (684 cells, 723 fill cells taken out, 0 violations, 1,278 s), then make spares-signoff: every check passed but rebuilt, whose views were E2's, and constrained (tool rows in signoff/pending); every own script passed; 49 nets of 1.1 moved, 125 nets rerouted by the command's count
     - +9.2 (SS, func)
     - 0
     - +5.0 (FF)
     - 0
     - 0
     - 72,974
     - 11,290

   * - R15
     - 1562af3
     - make signoff in one go from a fresh clone with an empty build folder: 1.0 and 1.1 SIGNOFF PASS, 1.2 SIGNOFF OPEN (constrained on the 76 spare flops, tool rows in signoff/pending), every own script passed on each, 10,647 s; 1.0 and 1.1 databases equal R14's, 1.2 equal E3's; then signoff --release: 1.0 SIGNOFF PASS (30 passed, 2,153 s), 1.1 SIGNOFF PASS (31 passed, 2,002 s), 1.2 SIGNOFF FAIL on constrained alone (30 passed, 2,033 s); the release run of 1.2
     - +9.2 (SS, func)
     - 0
     - +5.0 (FF)
     - 0
     - 0
     - 72,974
     - 11,290

   * - E4
     - before 09544a0
     - second version of the spare stage, spare flops clocked from free-running core_clk leaves (both flops on the nearest leaf with headroom within the group's reach, else a buffer beside the leaf), on the 1.1 database of the development build (1,118 s): 23 groups direct, 15 buffered; the stage's hold at FF fell from 5.03 to 2.42 ps, a spare flop saw 66.0 ps of clock slew at SS; dropped
     - +13.86 (SS, stage)
     - 0
     - +2.42 (FF, stage)
     - 0
     - 0
     - 72,989
     - n/a

   * - E5
     - before 09544a0
     - one group a leaf, direct only within 3 um, else a buffer beside the leaf's register (1,020 s): far groups were left leaves up to 226 um away and their flops saw up to 270 ps of clock slew at SS; dropped
     - +13.84 (SS, stage)
     - 0
     - +4.90 (FF, stage)
     - 0
     - 0
     - 73,007
     - n/a

   * - E6
     - 09544a0
     - up to three groups a leaf, farthest first (979 s), then make spares-signoff: SIGNOFF PASS (constrained 19 of 19, 179 nets rerouted), but the clock tree check failed at SS (core_clk insertion 350.9 ps over 350, skew 87.3 ps over 80: buffered spare flops 21 to 48 ps after their leaf); repeated by make with the committed script, byte-identical
     - +9.2 (SS, func)
     - 0
     - +5.0 (FF)
     - 0
     - 0
     - 73,007
     - n/a

   * - R16
     - 09544a0
     - make signoff from a fresh clone of E6's commit; stopped by hand during the 1.0 views once E6's clock tree check had failed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a

   * - E7
     - before 10115fe
     - group buffers on level nets of the tree, as one more free buffer, with 5 ps of slack headroom: only 17 of 128 level nets qualified, groups up to 157 um from their net, spare flop clock slew up to 194.7 ps at SS; dropped
     - +13.73 (SS, stage)
     - 0
     - +5.03 (FF, stage)
     - 0
     - 0
     - 73,007
     - n/a

   * - E8
     - 10115fe
     - as E7 with 3 ps of headroom: 5 groups direct, 33 buffered on 24 level nets (963 s); make spares-signoff: SIGNOFF PASS (30 passed, constrained 19 of 19, 185 nets rerouted against 229), every own script passed, spare flops 267.1 to 302.8 ps at SS inside the registers' spread; then signoff --release on its database: SIGNOFF PASS (31 passed, 1,722 s); the development result of the second version, rebuilt byte for byte by R17
     - +9.2 (SS, func)
     - 0
     - +5.0 (FF)
     - 0
     - 0
     - 73,007
     - 11,294

   * - R17
     - 250b657 (stages of 10115fe)
     - make signoff in one go from a fresh clone with an empty build folder: 1.0, 1.1 and 1.2 (second version) SIGNOFF PASS, every own script passed on each, 11,706 s; 1.0 and 1.1 databases equal R15's, 1.2 equal E8's; then signoff --release: 1.0 SIGNOFF PASS (30 passed, 2,408 s), 1.1 SIGNOFF PASS (31 passed, 2,265 s), 1.2 SIGNOFF PASS (31 passed, 2,545 s); the release run of the second version of 1.2
     - +9.2 (SS, func)
     - 0
     - +5.0 (FF)
     - 0
     - 0
     - 73,007
     - 11,294

   * - S2, depth trials
     - 4c7766a
     - synthesis at depths 6 and 8 beside the flow's own at 7, with the first form of the consumer marker queue: 57,801, 57,073 and 57,249 cells without buffers and ties
     - not timed
     - not timed
     - not timed
     - none
     - none
     - see record
     - see record

   * - E9a
     - 4c7766a
     - the flow from the first form of the marker queue, stopped in detailed routing: global route read -11.8 ps at SS on request_head to consumer_position, the queue's new path
     - -11.8 (SS, global route)
     - -88
     - +10.1
     - 0
     - not routed
     - not counted
     - not counted

   * - E9
     - 1579fff, 0c00d54
     - the flow from the second form of the queue; after detailed routing -6.1 ps at SS on one writer path, mended by the ECO stage's new setup pass (10 cells to SLVT, 0c00d54); spare stage (718 cells) and make signoff: SIGNOFF FAIL on goals (die_area_um2 65,450 against at most 64,283: the floorplan had grown the die to 361.80 x 180.90 um with the cell area and moved every pin), drc (one V1.S.2 marker on a core_clk tree net) and rebuilt (no committed views yet), 27 checks passed; dropped, and its make signoff stopped
     - +7.4 (SS, func)
     - 0
     - +1.8 (FF, shift)
     - 0
     - 0
     - 74,392
     - 11,638

   * - R18
     - a7f1401 (stages), 15187c2
     - the layout of release 1.3 at the frozen outline: a fresh clone with an empty build folder on 12 threads, make spares-gds (setup -21.7 ps at SS after detailed routing, 12 cells to SLVT by the ECO stage, 720 spare cells), make views-update, then make signoff at 15187c2 with every stage unchanged: SIGNOFF FAIL, 29 passed, slack failed on hold at FF (-1.22 ps, one SRAM write enable); own checks passed but clock slew (63.51 ps at one tree pin at TT) and the timing under the hand-off SDCs (scan_out[0] -4.59 ps at SS, the FF hold miss)
     - +5.0 (SS, func)
     - 0
     - -1.2 (FF)
     - 0
     - 0
     - 74,657
     - 11,623
   * - R19
     - a0f696c (stages), 941699a
     - R18's filled database through the ECO stage with closing rounds, a BUFx4f as each scan output's last chain cell and three tree nets over 60 ps at SS at twice the width and spacing on M6 and M7, then the spare stage, make views-update and make signoff: SIGNOFF FAIL, 28 passed, on drc (12 M6.W.3 and 4 M7.W.3 markers on the widened nets) and slack (only the pending row of R18's hold miss, which now passed); own checks passed but clock slew (61.36 ps at TT at sram_clock_buffer_4/A)
     - +5.0 (SS, func)
     - 0
     - +1.8 (FF, shift)
     - 0
     - 16
     - 74,658
     - 11,624
   * - R20
     - 1d8fd8b
     - as R19 with the three nets at three times the width and twice the spacing on M4 to M7; the first closing round found 91 hold misses at FF (-10.7 ps, lane 2), and its route stopped on DRT-1231 and then left 44 violations, which stopped the ECO stage
     - +15.9 (ECO stage)
     - 0
     - -10.7 (FF, ECO stage)
     - 0
     - 44 (router)
     - not finished
     - not finished
   * - R21
     - c59fe2e (stages), views in its clone
     - as R20, with only clock_tree_189_net (over 64 ps at SS) widened; then the spare stage, make views-update and make signoff: SIGNOFF PASS, 30 passed; own checks passed but clock slew (63.45 ps at TT at clock_tree_187_buffer/A)
     - +5.0 (SS, func)
     - 0
     - +1.8 (FF, shift)
     - 0
     - 0
     - 74,658
     - 11,624
   * - R22
     - 12f84ee (stages), b425042
     - the layout of release 1.3: as R21 with clock_tree_189_net at twice the spacing and the default width; then the spare stage, make views-update and make signoff at b425042 with every stage unchanged: SIGNOFF PASS, 30 passed, and every own check passed (clock slew 57.55 ps at TT, scan_out[0] met under the hand-off SDC)
     - +5.0 (SS, func)
     - 0
     - +1.8 (FF, shift)
     - 0
     - 0
     - 74,658
     - 11,624
   * - R23
     - a2ecba8
     - make signoff THREADS=8 from a fresh clone with an empty build folder, every stage built again (166 min): SIGNOFF PASS, 30 passed, gate simulation 24 of 24 with the bench of a2ecba8, every own check passed, and runs/signoff.csv unchanged from R22
     - +5.0 (SS, func)
     - 0
     - +1.8 (FF, shift)
     - 0
     - 0
     - 74,658
     - 11,624

2. Records
==========

The records of these runs are in the Solan-RPB Placement Record and the
Solan-RPB Routing Record, and from run R5 on in the Solan-RPB Closure
Record, which also holds the clock tree trials on R4's placement. The
clock tree trials on the R1 placement are in the routing record, the
trials of the own checks in the Solan-RPB Own Checks Record, and the
hand-off views in the Solan-RPB Hand-off Views Record. Runs E1, R13 and R14
are described in the Solan-RPB Release 1.1 ECO Record, runs E2 to E8,
R15, R16 and R17 in the Solan-RPB Release 1.2 Spare Cell Record, and runs
S2, E9a, E9 and R18 to R23 in the Solan-RPB Release 1.3 Record.
