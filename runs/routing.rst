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

6. Run R2, make signoff from a clean checkout
=============================================

Run R2 was the first make signoff from a clean checkout, in a build
folder of its own, with 8 threads. It began at commit 17e0b30 and was
stopped twice and continued in the same checkout: once at commit 4309aa0,
during placement and before the tree stage, when the hold margin after
the tree fell from 20 to 5 ps; and once at commit 73355b4, when the global
route stage's hold repair made no progress in 15 minutes and was taken
out. The tree stage and everything after it ran at 73355b4. Each stage's
time is given below.

===================  =======  ===================  ===================
Stage                Time     Stage                Time
===================  =======  ===================  ===================
Synthesis            93 s     Tree                 39 s
Scan flops           9 s      Timing repair        156 s
Floorplan, pins,     107 s    Global route         490 s
taps, power grid
Global placement     497 s    Detailed route       1,655 s
Repair, detailed     49 s     Fill, final, GDS     about 300 s
placement, chains
Sign-off command     1,280 s  Own checks           about 300 s
===================  =======  ===================  ===================

The three parts took 1,674 s, 686 s and 3,955 s, 6,315 s in all (1 h
45 min). Repair after the tree added 4,431 cells, 1,762 of them at the
inbound pins (review finding R8 planned about 1,500). Global route had no
overflow at 20.3% usage, and detailed routing ended with 0 violations.
The routed block held 67,561 cells, 19.7% of them SLVT, at 53.6%
utilization with the macros.

The sign-off command gave SIGNOFF FAIL. The entry buffers of core_clk and
their nets had the same names, which a netlist cannot hold, so Yosys could
not read the final netlist and the checks that read it (gatesim, equiv,
rtl, structure, crossings, power, IR drop) stopped, and the two nets had
no parasitics. The own checks stopped for the same reason, as they must.
The other findings are listed below.

==========  ================================================================
Check       Finding
==========  ================================================================
slack       setup -57.1 ps at SS on 23 endpoints, all from rst_n, where a
            BUFx10 drove 98 loads across a lane; func hold -52.7 ps at FF on
            102 endpoints, scan hops and SRAM data; shift hold and output
            hold about -54 ps at the scan ports of chains 2 and 7
clocks      core_clk port skew passed in func at every corner (it failed at
            78 ps in R1); in shift the rx trees started 296 ps ahead of the
            scan_clk mean, against 250 ps, because scan_clk reached the core
            mux through a long unbuffered wire; 9 clock pins behind one
            ICGx4 copy had 65.5 ps of slew at TT against 60 ps
electrical  6 to 10 slew misses in the writer, at most 342 ps against 320
==========  ================================================================

DRC, LVS, routing, placement, macros, grid, bench, coverage and mutants
passed. The final stage's own timing, with both corners loaded, read
setup -65.5 ps at SS and hold -52.7 ps at FF. Global route had read hold
-66.0 ps at FF, so its parasitics are close to the extracted layout's for
hold, and hold is now repaired there (run R3).

7. Run R3, hold repair on global routes
=======================================

Run R3 continued R2's build from the tree stage, at commit 14d2941, with
setup repaired to a 25 ps margin after the tree and hold repaired on the
global routes. On global route parasitics the resizer's own hold repair
reroutes every net that it changes and had not finished a single iteration
in 15 minutes, and a hold ECO after detailed routing was tried on R2's
routed database and given up, because its detailed route found over a
million violations at 30% of the first pass. The global route stage
therefore puts a chain of BUFx2 cells in front of each endpoint that is
short of 10 ps at SS or FF, as far as setup at SS allows, legalises them
with every other cell locked and routes them incrementally.

That stage found 4,345 endpoints short, added 4,403 cells and held back 4
by setup, and left hold at +10.1 ps at SS and +1.8 ps at FF on global
route parasitics. Setup after the tree reached only +9.1 ps against the
25 ps asked, and global route read -69.2 ps at SS, again on the rst_n
paths. R3 was stopped during detailed routing in favour of run R4, which
also fixed the faults that R2's sign-off had found.

8. Run R4
=========

Run R4 continued the same build from placement's repair, at commit
57efe8b for the placement stages and 6c7c49f from the tree on, and made
the fixes that R2's sign-off called for. Placement's repair splits every
net to at most 20 loads, which took global route's setup at SS from
-69.2 ps in R3 to -3.8 ps. scan_clk's entry is rebuilt like core_clk's
and feeds the rx muxes from the middle of the die, and the gate copies are
ICGx5. Its stage times are given below.

===================  =======  ===================  =======
Stage                Time     Stage                Time
===================  =======  ===================  =======
Repair, detailed     60 s     Detailed route       1,818 s
placement, chains
Tree                 60 s     Fill                 49 s
Timing repair        240 s    Final                148 s
Global route         591 s    GDS                  10 s
===================  =======  ===================  =======

Repair after the tree added 4,370 cells, 1,764 of them at the inbound
pins, and the hold repair on global routes added 4,417 cells at 4,343
endpoints and held back one by setup. Global route had no overflow at
20.5% usage, and detailed routing ended with 0 violations and 836,040 um
of wire. The block holds 74,093 cells, 18.2% of them SLVT, at 54.3%
utilization with the macros.

The sign-off command (commit 83ff92f's configuration, unchanged in what
it reads since 6c7c49f) gave SIGNOFF FAIL, with slack and electrical
failed and 25 checks passed. The items that failed are listed
in signoff/pending. They are listed below by class.

==========  ================================================================
Class       Finding
==========  ================================================================
hold        -6.5 ps at FF on 19 func endpoints and -10.4 ps on 20 shift
            endpoints, all into the window's data registers (data_q) from
            the writer's write data or from scan_in[12]. These registers sit
            on the latest gate clusters of the core_clk tree.
outbound    out0_data[10] 0.2 ps short of setup at SS, the latest bit of
            lane 0 at +44.2 ps of tx_fclk[0]
electrical  5 pins in the writer at 331.3 ps of slew at SS against 320 ps
==========  ================================================================

Setup passed in both modes at every corner, and so did the clocks check
(port skew and clock slew), which R2 had failed. DRC passed on the 130
of 648 windows that the command drew, with 77,771 markers in 18 rules that
stock blocks break too, and LVS, routing and placement passed. Static IR
drop was 1.92% (13.5 mV) at TT with the supply fed at the 32 VDD and 21
VSS bump points, and the power at TT was 92.1 mW, 62.9 mW of it the
macros' (an estimate, on the typical-only SRAM view).

The own checks on the same database gave the results below.

::

    FAIL  lane_skew SS: lane 0 +44.2/-21.9 ps, lane 1 +38.7/-24.8 ps, lane 2 +41.1/-21.0 ps, lane 3 +40.4/-26.5 ps
    PASS  lane_skew FF: lane 0 +24.0/-14.0 ps, lane 1 +20.9/-15.3 ps, lane 2 +23.5/-12.6 ps, lane 3 +24.6/-17.9 ps
    FAIL  clock_trees SS: core_clk insertion 450.4 ps over 350, core_clk skew 112.1 ps over 80
    FAIL  clock_trees FF: core_clk skew 97.0 ps over 80
    PASS  utilization_vt: SLVT 18.2 % of 74093 cells, limit 35.0 %; utilization 54.3 % with macros
    SCAN SHIFT PASS 16 chains, 1361 cycles of scan_clk
    XCHECK PASS reset of 16 cycles, no unknown control output

R4's make signoff took 4,675 s from placement's repair, the sign-off
command 1,453 s of it. The scan shift simulation ran on R4's routed
netlist, and the four-state check on the RTL. The per-lane skew table and
the clock tree report of R4 are kept in runs/ (r4_lane_skew.txt,
r4_clock_trees.txt), and every bit's offset at both corners is written to
build/checks/lane_skew_bits.txt by make signoff.

The core_clk registers' mean arrival is 371.4 ps at SS and 248.2 ps at
FF, and every rx_fclk tree meets its targets (115.3 to 130.5 ps latest,
1.8 to 3.4 ps of skew over the capture flops at SS). The skew comes from a
tail of late gate clusters by the macro row, up to 450.4 ps, which also
carry the remaining hold misses. Placing those gate copies nearer their
leaves, or feeding them a level higher, is the next change to the tree.
The worst paths of each mode and corner are in runs/r4_worst_paths.txt.

With the pending list of commit 65cac9d, a second full run of the command
on R4's database (6 threads, 28 minutes) gave SIGNOFF OPEN: 26 checks
passed, and slack and electrical failed only on listed items.
