..  ===========================================================================
..  routing.rst            First routed run
..  ===========================================================================

========================
Solan-RPB Routing Record
========================

1. First pass to GDS (run R1)
=============================

Run R1 took the depth-7 placement of run P2 through scan stitching, the
clock trees, timing repair at SS and FF, global and detailed routing, fill
and the GDS stream. Its stage scripts are those of commit 4ce98d7. It ran in
a build folder of its own, stage by stage, and five script edits made at its
end (layer options of the detailed router, the SL filler cells, reading the
SPEF for each corner in the final stage and the clock report, and the
KLayout technology file of the stream) have not yet been run through make.
The sign-off command has not been run on it. Every figure below rests on the
SRAM's typical-only view and is an estimate.

The stages gave the figures below. Slack is from both corners loaded in one
session, with the outbound ports left out, because such a session reads a
forwarded clock about 280 ps late. The final row is from a separate read of
the extracted parasitics, one corner at a time.

===================  =======  ==========  ========  ========  ========  ========
Stage                Time     Cells       SS setup  FF setup  SS hold   FF hold
===================  =======  ==========  ========  ========  ========  ========
Scan chains          5 s      +16         none      none      none      none
Clock tree           48 s     +3,138      -380 ps   -33 ps    -140 ps   -83 ps
Timing repair        211 s    +31,944     -201 ps   +44 ps    +9.6 ps   +9.8 ps
Global route         550 s    0           -192 ps   +60 ps    +7.5 ps   -17 ps
Detailed route       2,039 s  0           none      none      none      none
Final, extracted     95 s     0           -143 ps   +95 ps    -7.0 ps   -18.4 ps
===================  =======  ==========  ========  ========  ========  ========

Global routing had no overflow at 20.9% usage, and the detailed router
ended with no violation after six iterations.

::

    Total          7038261       1472343           20.92%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1011016 um
        Completing 100% with 0 violations.

2. Clock trees
==============

The trees, read after extraction, are compared with the targets below.

===========================  ==================  =============  ============
Clock                        Insertion SS / FF   Skew SS / FF   Target
===========================  ==================  =============  ============
core_clk                     438 / 266 ps        165 / 106 ps   350, 80 ps
rx_fclk, all flops           175 to 192 ps (SS)  10 to 16 ps    150, 30 ps
rx_fclk, capture flops       168 to 184 ps (SS)  3.4 to 4.4 ps  150, 30 ps
===========================  ==================  =============  ============

The outbound data against each forwarded clock at the pins read as follows.

=====  ====================  ====================  ===============
Lane   SS, latest/earliest   FF, latest/earliest   Launch-row skew
=====  ====================  ====================  ===============
0      +37.5 / -24.3 ps      +22.4 / -13.7 ps      10.7 ps
1      +44.0 / -23.7 ps      +25.6 / -11.8 ps      9.9 ps
2      +42.4 / -30.1 ps      +22.8 / -16.7 ps      8.3 ps
3      +47.6 / -25.6 ps      +22.7 / -15.8 ps      8.6 ps
=====  ====================  ====================  ===============

3. Diagnosis
============

The core_clk tree missed its targets because the tree builder put the 68
clock gates on a separate tree and balanced it against the register tree
with four delay buffers at the register root, about 95 ps. The 165 ps of
skew then turned most scan hops (QN to SI) into hold misses, and repair
added 31,921 hold buffers, 3,011 of them at the inbound pins (review
finding R8 planned about 1,500). The cell count rose from 62,006 to 97,084
and utilization from 52.3% to 57.0%.

The SS setup miss of -143 ps is on the paths from rst_n to the rx reset
synchronizers. The func SDC takes rst_n's input delay at the tree's mean
arrival (about 496 ps) plus 500 ps, and its 1,000 ps bound on that
crossing then leaves about 4 ps for a 175 um route. The constraint, not
the layout, is at fault.

A single driver for 265 launch-row sinks gave 170 ps of slew and spread the
bits over about 120 ps. Each lane therefore has one driver feeding eight
BUFx12 row buffers, with the forwarding cell on the middle one, and its
launch flops sit beside their port buffers. Lane 3's latest bit is 2.6 ps
outside the window at SS.

Repair at global route inserted a buffer that the legalizer could not place
(DPL-0036), so that stage now only routes, and the FF hold miss of
-18.4 ps stands.

4. Sign-off of run R1
=====================

The sign-off command was run in full on the R1 database (commit 9e2855f,
both modes, SS, TT and FF with extracted parasitics, 6 threads, 31
minutes). It gave SIGNOFF FAIL. Design, bench, coverage, mutants,
equivalence, RTL match, crossings, gate-level simulation, placement,
macros, grid, routing, power, IR drop, DRC and LVS passed. The failed
checks are listed below.

=============  ==============================================================
Check          Finding
=============  ==============================================================
structure      12 unread inputs, bits 7:5 of each lane's beat control, which
               the Interface Specification reserves
slack          setup -145.7 ps at SS on rst_n to the rx reset synchronizers
               (the SDC bound); scan_out[5] output setup -85.6 ps; func hold
               -18.4 ps at FF on 505 endpoints, mostly SRAM data pins and
               launch flops; shift hold -221.8 ps at SS on 421 endpoints
electrical     184 slew and 2 capacitance misses at SS, on scan and enable
               nets that scan stitching made after placement's repair
clocks         core_clk port skew 78.0 ps at SS against 50 ps (11 of 989
               port registers); one clock pin at 86 ps slew at TT against
               60 ps
record         no row in runs/signoff.csv
=============  ==============================================================

The shift hold misses are the functional crossings from the rx_fclk
registers into core_clk (408 of the 925 endpoints at FF), which in shift
run on one scan_clk through trees about 250 ps apart, and the SRAM data
pins and launch flops that also miss in func. Since every scan flop loads
SI in shift, the crossings carry no data there, and the shift SDC now
leaves them out of hold with that reason. IR drop read 0.86% with the
supply applied over all 17 M9 pin shapes, which is not the SoC's
connection. The figures below come from the same run.

======================  ===========  ======================  ============
Figure                  Value        Figure                  Value
======================  ===========  ======================  ============
Power, TT               91.1 mW      Placed cells            97,084
Macro power             62.9 mW      Wire length             847,360 um
Clock power             5.7 mW       DRC violations          0
Leakage                 1.27 mW      DRC stock markers       78,343
======================  ===========  ======================  ============

5. Clock tree trials
====================

The core_clk tree was rebuilt on the R1 placement in the trials below,
each a run of the tree stage alone. Arrivals are at SS with placement
parasitics and are estimates. Free registers include the SRAM clock pins,
which are fed a few levels up on purpose and make the lowest figure.

=====  ===============================================  ==========  ==========  ==========  =======
Trial  Tree                                             Gated (ps)  Free (ps)   Launch      Buffers
=====  ===============================================  ==========  ==========  ==========  =======
T0     R1 script (stock tree, levels balanced)          408-513     429-539     520-560     3,044
T1     stock tree, no sink clustering                   414-483     443-537     520-562     3,410
T2     gates copied per cluster of 30, tree on the      385-449     305-462     407-436     488
       mux outputs only, free registers one level down
T3     T2 with SLVT tree buffers and sink clustering    365-438     272-398     382-408     570
T4     T3 with the mux at the middle, two entry         363-435     269-395     380-405     570
       buffers from the pin
T5     T4 with a 25 um clustering diameter              363-435     225-399     378-407     570
T6     T4 with buffers every 60 um                      376-437     272-389     370-424     570
=====  ===============================================  ==========  ==========  ==========  =======

The stock tree gave every clock gate a subtree of its own, three to seven
levels deep, and then delayed the free registers by four buffers. Copying
each gate once for every cluster of at most 30 nearby registers and building
the tree on the muxes' outputs alone turns the gates into sinks of one
balanced tree. That cut the spread of the gated registers from 105 to 73 ps
and the tree from 3,044 to 570 buffers. T4 is the committed tree. At SS
about 125 ps is spent from the pin to the mux output at the middle of the
die, 230 ps in six tree levels, and 40 to 60 ps in the gate, so the
insertion target of 350 ps is still missed by about 35 ps at the mean.
