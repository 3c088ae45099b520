..  ===========================================================================
..  spares_eco.rst         Release 1.2 spare cell ECO
..  ===========================================================================

=======================================
Solan-RPB Release 1.2 Spare Cell Record
=======================================

1. Change
=========

Release 1.2 adds 38 groups of spare cells to the release 1.1 layout, so
that a later functional fix can be made in metal and vias alone. The
function, the boundary and the timing are those of release 1.1. The plan,
its mix, spacing and naming are derived in the Solan-RPB Design
Specification, section 15. The stage (flow/scripts/eco_spares.tcl, make
target spares-route) starts from the 1.1 final database as make rebuilds
it and writes the 1.2 database, DEF, netlist and SPEF. The GDS is
streamed from them by the flow's usual step.

Sections 2 to 7 describe the first version of release 1.2 (commit
1562af3, run R15), whose spare flops were meant to have their clock pins
tied low. Section 8 describes the second version, which clocks the spare
flops from the core_clk tree, and corrects that account: in the first
version the spare flops' clock pins were open, not tied.

2. Edit
=======

The stage finds the logic band, the four channels and the two side strips
from the bank row and the core by query, cuts each into tiles and sets one
group point in each. It collects the stretches of abutting fill and decap
cells in every row (54,292 of them), and the M1 and M2 wires and V1 and V2
cuts of other nets over the rows near each point. Each cell of a group then
takes the nearest free sites, largest first, on a stretch clear of those
wires if one lies at most 6 um farther than the nearest. Only the fill
under each spare is taken out. The spares and ties are locked and kept, the
tie nets are created and kept, and the 76 tie nets are routed with an
incremental global route and a detailed route. The gaps beside the spares
are filled again after routing. The stage logged the following lines in
run R15.

::

  [INFO FLW-0401] before slow setup WNS   13.88 ps  TNS       0.0 ps  hold WNS   11.39 ps  TNS       0.0 ps
  [INFO FLW-0401] before fast setup WNS  159.16 ps  TNS       0.0 ps  hold WNS    5.03 ps  TNS       0.0 ps
  [INFO FLW-0403] 38 spare groups in 7 regions.
  [INFO FLW-0404] 54292 fill runs in 648 rows.
  [INFO FLW-0406] 684 spare and tie cells placed and 723 fill cells taken out. 18 cells lie under or beside another net's wire.
  [INFO FLW-0413] 91 nets of release 1.1 lie within the clearance of a spare.
  [INFO DRT-0199]   Number of violations = 274.
  [INFO DRT-0199]   Number of violations = 78.
  [INFO DRT-0199]   Number of violations = 80.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO FLW-0407] Spare route: 0 violations, 0 antenna violations.
  [INFO FLW-0409] 1209 fill cells placed in the gaps beside the spares.
  [INFO FLW-0410] Farthest logic cell 30.37 um from a spare group, 84.77 um2 of spares.
  [INFO FLW-0401] after  slow setup WNS   13.84 ps  TNS       0.0 ps  hold WNS   11.39 ps  TNS       0.0 ps
  [INFO FLW-0401] after  fast setup WNS  159.14 ps  TNS       0.0 ps  hold WNS    5.03 ps  TNS       0.0 ps
  [INFO FLW-0412] Spare ECO: 1148 s in all.

The 18 cells of FLW-0406 found no clear site within the 6 um, and lie
under or beside another net's wire. The stage took 19 min on 8 threads,
9 min of it in the detailed route (19.9 GB peak), beside the 1.0
sign-off. The first pass of the detailed route left 274 violations around
the new pins and tie wires, and three more passes cleared them. Its setup
and hold figures are over both corners with the outbound ports left out,
and the sign-off command's are in section 6.

The cells added and taken out are given below.

=============================  =====  ==========================================
Cells                          Count  Note
=============================  =====  ==========================================
Spares                         608    16 in each of 38 groups, LVT
Tie cells                      76     TIELOx1, 2 in each group
Fill and decap taken out       723    under the spares: 554 decap, 169 filler
Fill and decap placed again    1,209  in the gaps beside the spares
=============================  =====  ==========================================

The decap taken out is 0.5% of the design's decap cells, and the refill
puts filler and decap cells of the flow's list back into the gaps. The
loss shows in no figure of the sign-off command (section 6).

3. Nets routed again
====================

The 76 tie nets are new. A comparison of the 1.1 and 1.2 final DEFs, net
by net, shows 49 nets of 1.1 with other wires, none with other
connections. 48 have new wire shapes and one has only another patch. 44
of the 49 are among the 91 nets that have an M1 or M2 wire, or a V1 or V2
cut, within one M2 pitch of a spare's cells in the same row, so the router
moved them to reach the spare's pins or to clear the new tie wires. The
other 5 lie within 1 um of a spare and were moved in the router's repair
passes. The one net with only another patch (u_writer/net11685) changed
32 um from the nearest spare. Two of the 49 are gated clock nets of the
lane queues (``g_lane[1].u_lane_in/g_behind_entry[1].entry_clk_copy_13``
and ``g_lane[2].u_lane_in/head_clk_copy_2``), whose sinks are unchanged
and whose trees the clock tree check finds within 0.1 ps of 1.1
(section 6).

A first run of the stage (E2) placed every spare at the nearest free
sites, with no regard to other nets' wires. Its router moved 209 nets of
1.1, 11 of them clock nets, and the sign-off command counted 281 nets
rerouted. Choosing sites clear of other nets' wires brought that to 49
nets, 2 of them clock nets, with the farthest logic cell 30.37 um from a
group instead of 29.88 um.

4. Own targets
==============

The sign-off configuration of release 1.2 (signoff/solan_rpb_spares.toml)
bounds the edit by the goals below. Fill is left out of the comparison by
the check itself. The bound on nets rerouted is the 76 new tie nets and
the 91 nets of 1.1 that have an M1 or M2 wire, or a V1 or V2 cut, within
one M2 pitch of a spare's cells in the same row, which the router may
have to move. The stage reports that count (FLW-0413, and the plan
report's line 'nets beside a spare').

=================  =====  ============================================  ====
Figure             Bound  Derived from                                  R15
=================  =====  ============================================  ====
cells_added        684    38 groups of 16 spares and 2 tie cells        684
cells_removed      0      no cell of 1.1 is taken out, fill aside       0
cells_moved        0      no cell of 1.1 moves                          0
cells_resized      0      no cell of 1.1 changes its type               0
nets_rerouted      167    76 tie nets and 91 nets beside the spares     125
=================  =====  ============================================  ====

The [frozen] table holds ports, pins, pin order, outline, placement, clock
tree and logic to the 1.1 final database. The check accepts the 532
unconnected spare gates in logic and in the clock tree. It counts each of
the 76 spare flops as an added register in logic and as an added sink in
the clock tree, so the spare flops stand under except with their reason.

The structure check counts a clock pin tied low as undriven, so the spare
flops' clock pins are listed under [[allow]]. The constrained check
requires check_setup to be clean, and check_setup reports a register with
a constant clock as unclocked. Case analysis on the pins does not change
that, and no entry of the configuration can list them, so the check's
three items on the spare flops stand in signoff/pending with a reason
that starts with 'tool:'. The floorplan and scan check
(``make spares-check``) stands in. It accepts an unclocked register pin
only on a spare flop that is the plan's cell, lies outside every bank
halo, is locked and kept, has every input on a tie cell of its group and
has its output open, and it was seen to fail on a spare moved into a bank
halo and on a spare input cut from its tie (Solan-RPB Own Checks Record,
section 3).

5. Runs
=======

Run E2 applied the first version of the stage in the development build to
the 1.1 database of E1, which equals R13's and R14's, and ran the 1.2
configuration on it. Every check passed but structure, frozen, constrained
and record. Structure and frozen then got the [[allow]] and except entries
of section 4, and an except entry for fill cells, which the check does not
compare, was dropped.

Run E3 applied the stage with sites clear of other nets' wires to the same
database, and ``make spares-signoff`` then ran the 1.2 sign-off and every
own script on it. The command passed every check but rebuilt, since the
committed views were still E2's, and constrained, whose three items on
the spare flops stand in signoff/pending. Every own script passed, and the
views were then committed from E3. The stage script was changed after E3
in two report lines only: the wording of FLW-0406 and the count of nets
beside the spares (FLW-0413).

Run R15 is the release run (section 6).

6. Release run R15
==================

6.1 Run
-------

Run R15 was made as one command, ``make signoff`` in a fresh clone of
commit 1562af3 with an empty build folder, on 8 threads. It rebuilt the
1.0 flow to GDS, built the 1.0 views and signed off 1.0 with every own
script. Beside that sign-off it synthesized the patched copy, applied the
1.1 ECO stage (1,160 s) and the spare stage (1,153 s). It then signed off
1.1 and 1.2 in turn, each with every own script, and ran the GDS layer
comparisons. It exited with status 0 after 10,647 s (2 h 57 min). Its 1.0
database equals R14's, its 1.1 database equals R13's and R14's, and its
1.2 database equals E3's, DEF and netlist byte for byte, so the committed
views and runs/signoff.csv rows of E3 stood unchanged. The GDS files differ
from run to run in their time stamps only, so their digests differ while
their sizes and layers agree.

``signoff run --release`` then ran in the same clone for each
configuration, on 5 threads each, each started once its release was
signed off in make signoff, so that they overlapped with the rest of the
run and with each other.

============================  ====================  ====================  ====================
Step                          Release 1.0           Release 1.1           Release 1.2
============================  ====================  ====================  ====================
Sign-off in make signoff      SIGNOFF PASS,         SIGNOFF PASS,         SIGNOFF OPEN,
                              29 passed             30 passed             29 passed, open:
                                                                          constrained
Sign-off with --release       SIGNOFF PASS,         SIGNOFF PASS,         SIGNOFF FAIL, 30
                              30 passed, 2,153 s    31 passed, 2,002 s    passed, constrained
                                                                          open, 2,033 s
Lane skew, clock trees,       passed                passed                passed
utilization and SLVT share
Floorplan and scan check      not run on 1.0        not run on 1.1        passed, 684 spares
                                                                          tied and open
Scan shift, 16 chains         passed                passed                passed, 76 spare
                                                                          flops on none
Four-state check              passed on the 1.0     passed on the         passed on the
                              RTL                   patched RTL           patched RTL
Views check                   passed, within        passed, within        passed, within
                              5.70 ps               5.70 ps               5.69 ps
============================  ====================  ====================  ====================

The release bars allow nothing open, so the 1.2 --release run fails on
the constrained check's three items on the spare flops, which stand in
signoff/pending as tool rows (section 4). Every other check of the 1.2
release run passed, the record check included.

6.2 Before and after
--------------------

The figures of releases 1.1 and 1.2 in R15 are compared below. The
sign-off figures are those of the sign-off command, the lane and tree
figures those of the own checks.

================================  ===================  ===================
Figure                            1.1                  1.2
================================  ===================  ===================
Setup, outbound, SS               +9.162 ps            +9.162 ps
                                  (out0_data[10])      (out0_data[10])
Setup, registers, SS              +13.88 ps            +13.84 ps
Hold, FF                          +5.033 ps            +5.032 ps
Lanes, SS                         +34.8 / -35.6 ps     +34.8 / -35.6 ps
Lanes, FF                         +17.5 / -25.6 ps     +17.5 / -25.6 ps
core_clk tree, SS                 311.9 ps, 48.3 ps    311.9 ps, 48.2 ps
core_clk tree, FF                 211.8 ps, 34.3 ps    211.8 ps, 34.3 ps
Clock slew, TT                    56.23 ps             56.23 ps
Worst slew, SS                    312.3 ps             312.3 ps
Static IR drop, VDD / VSS         1.675% / 1.796%      1.675% / 1.796%
                                  (estimate)           (estimate)
Power, TT                         89.691 mW            89.698 mW
                                  (estimate)           (estimate)
Leakage, TT                       1.2918 mW            1.2926 mW
Routed cells                      72,290               72,974
Cell area                         11,205.7 um2         11,290.4 um2
SLVT share                        19.0%                18.8%
Wire length                       849,968 um           850,886 um
DRC, judged                       0                    0
DRC markers not judged            78,637               79,007
================================  ===================  ===================

No figure moved by more than 0.1 ps. Of the 2,112 rows of the skew table
(each bit at SS and FF), 18 moved by 0.1 ps, and the clock tree reports
differ in seven lines by 0.1 ps. The 370 more markers lie in the 18 rules
that stock cells break too, and come with the added cells. The per-lane
table of 1.2, every bit at SS and FF, is runs/r15_lane_skew_1_2.txt.

7. GDS layers
=============

The GDS of each release was compared with that of the release before,
layer by layer, by flow/scripts/gds_layers.py (``make layers-1-1`` and
``make layers-1-2``). It flattens the top cell of both files and takes the
area of the XOR of every layer and datatype on 20 um tiles, 4 threads,
and compares the text of the pin and label layers by string and place.
A layer present in one file only counts as changed, and a file that cannot
be read, a missing top cell or a layer that was not compared on every tile
stops it. Each comparison takes about 80 s. Its results for R15 are in
the Solan-RPB Integration Notes, section 11.1. The changed drawing layers
of the 1.2 comparison are these, the text layers of pins (x/251) aside.

::

  10/0    GCut drawing   XOR    8.002 um2
  11/0    Active drawing XOR   39.900 um2
  16/0    LIG drawing    XOR    6.365 um2
  17/0    LISD drawing   XOR   23.274 um2
  18/0    V0 drawing     XOR    5.179 um2
  19/0    M1 drawing     XOR   30.554 um2
  20/0    M2 drawing     XOR   15.415 um2
  21/0    V1 drawing     XOR    0.823 um2
  25/0    V2 drawing     XOR    0.653 um2
  30/0    M3 drawing     XOR    8.635 um2
  35/0    V3 drawing     XOR    0.152 um2
  40/0    M4 drawing     XOR    5.151 um2
  45/0    V4 drawing     XOR    0.029 um2
  50/0    M5 drawing     XOR    0.341 um2
  55/0    V5 drawing     XOR    0.020 um2
  60/0    M6 drawing     XOR    1.782 um2
  65/0    V6 drawing     XOR    0.002 um2
  70/0    M7 drawing     XOR    0.037 um2
  88/0    SDT drawing    XOR   17.918 um2
  97/0    SLVT drawing   XOR   22.089 um2
  98/0    LVT drawing    XOR   22.089 um2
  25 of 42 layers changed: 1/251 3/251 10/0 11/0 16/0 17/0 18/0 19/0 19/251 20/0 20/251 21/0 25/0 30/0 35/0 40/0 45/0 50/0 55/0 60/0 65/0 70/0 88/0 97/0 98/0

The script was seen to fail or to show a change on each bad input below.

=====================================================  ==========================================
Input                                                  Result
=====================================================  ==========================================
second file missing, with an old report in place       exit 1, file missing, old report removed
GDS cut off at 50 MB                                   exit 1, cannot be read
a text file in place of a GDS                          exit 1, unknown format
copy with the top cell renamed                         exit 1, no cell solan_rpb
layer map missing                                      exit 1
copy with one 1 x 1 um box on M6 in the top cell       only M6 changed, XOR 0.695 um2
copy with a box on fin inside XNOR2x1 (SLVT) only      only fin changed, 797 placements
copy with a shape on a new layer and an M5 label       new layer "only after", M5 label changed
moved 1 um                                             (2 texts differing)
1.0 against itself                                     0 of 42 layers changed
=====================================================  ==========================================

The comparison is of merged geometry, so shapes cut or drawn twice
without a change of the merged shape count as unchanged, and the shape
counts in the report show such cases. GDS properties, text size and cell
names are not compared.

8. Clocked spare flops
======================

8.1 Change
----------

With the spare flops' clocks off the tree, the sign-off command's
constrained check reported them as unclocked registers, and 1.2 could not
pass its release bars. The spare flops are now clocked from free-running
leaves of the core_clk tree (Solan-RPB Design Specification, section
15.4), so that a later fix that needs a register finds its clock in place.
The spare gates, ties, group points, names and the rule that no placed
cell of 1.1 moves are unchanged; the 1.0 and 1.1 stages and configurations
are unchanged.

Making that change showed that the first version's account was wrong.
The stage tied only the inputs of type SIGNAL, and a flop's clock pin is
of type CLOCK in the kit's LEF, so in R15's 1.2 database the 76 spare flop
clock pins were open, not tied low, and its netlist has no connection on
them. The floorplan and scan check read only SIGNAL pins too, so it did
not see it, and the sign-off command's structure check had an [[allow]]
entry for them as undriven pins. The check now reads CLOCK pins and fails
on R15's database (Solan-RPB Own Checks Record, section 3.1).

8.2 Development runs
--------------------

Each run applied the stage to the 1.1 database of the development build,
which equals R15's byte for byte, on 8 threads. The stage's own timing
lines are over both corners with the mode pins free and the outbound
ports left out.

=====  ==========================================  ==========================================
Run    Rule                                        Result
=====  ==========================================  ==========================================
E4     nearest leaf with headroom (slew 47 ps at   23 groups joined 19 leaves directly
       SS, 30 pins, 10 ps of setup and hold        (branches up to 26 um, up to five groups
       slack at the leaf's registers); both flops  on a leaf), 15 got a buffer; hold at FF
       join the leaf within the group's reach,     fell from 5.03 to 2.42 ps, leaf
       else a buffer beside the leaf               registers moved by up to 7.2 ps at FF,
                                                   one leaf's by 12.8 ps on average at SS,
                                                   and a spare flop on a leaf saw 66.0 ps
                                                   of slew at SS
E5     slack headroom 5 ps above 1.1's worst;      5 direct, 33 buffers on 38 leaves; setup
       each leaf serves one group; direct only     and hold within 0.13 ps, a buffered leaf's
       within 3 um, else a buffer beside the       registers moved by at most 2.9 ps at FF
       leaf's register                             and 3.6 ps at SS; but the side strips and
                                                   outer channels were left leaves 100 to 226
                                                   um away, and their flops saw up to 270 ps
                                                   of slew at SS
E6     as E5, with up to three groups on a leaf    5 direct, 33 buffers on 20 leaves, the
       and the groups farthest from a leaf         longest group wire 62 um; setup 13.85 ps
       served first                                (13.88 in 1.1), hold 5.03 ps (5.03);
                                                   worst spare flop clock slew 56.6 ps and
                                                   worst slew on a leaf that took one 51.1 ps
                                                   at SS; 979 s. The buffered flops came 21
                                                   to 48 ps after their leaf's registers, up
                                                   to 350.9 ps at SS (g24): core_clk
                                                   insertion 350.9 ps over 350 and skew 87.3
                                                   ps over 80 at SS (clock tree check)
E7     the group buffer joins a level net of the   5 direct, 33 buffers on 13 level nets;
       tree (driven by a level buffer, loading     only 17 of 128 level nets had 5 ps of
       clock gates and free buffers) beside its    slack above 1.1's worst over the 80 to
       load nearest the group, as one more free    160 registers below each, so groups lay
       buffer; same headroom over every register   up to 157 um from their net and a spare
       below the net; at most 11 loads             flop saw 194.7 ps of slew at SS; setup
                                                   13.73 ps, hold 5.03 ps; 1,830 registers
                                                   moved, 485 of them by more than 2 ps and
                                                   at most 3.8 ps at SS
E8     as E7, with 3 ps of slack above 1.1's       5 direct, 33 buffers on 24 level nets;
       worst                                       90 of 128 level nets qualified, the
                                                   longest group wire 56 um (g36, east side
                                                   strip); setup 14.26 ps (13.88 in 1.1),
                                                   hold 5.03 ps (5.03); worst spare flop
                                                   clock slew 47.0 ps at SS; spare flops
                                                   267.1 to 302.8 ps at SS, inside the
                                                   registers' 263.7 to 311.9 ps; every own
                                                   target check passed; 963 s
=====  ==========================================  ==========================================

E4 showed that two flop pins on a branch across the reach load a leaf as
much as several of its registers, and that the leaf's new route moves
them further. The worst hold path of E4 captures on free_clock_58, which
took two direct groups and two buffers; its slack fell by 10 ps with the
launch clock unchanged. E5 and E6 hung a group buffer on a leaf beside one
of its registers, which keeps the leaf's load small (in E6 its 151
registers moved by -1.1 to +3.8 ps at FF and -0.6 to +6.2 ps at SS) but
puts the flops one buffer and the wire after the leaf: 21 to 48 ps at SS,
up to 350.9 ps, over the insertion and skew targets. E7 and E8 hang the
buffer one level higher, beside a clock gate or free buffer of a level
net, so that it is one more free buffer of the tree and the flops come at
the depth of every other register.

In E8, 3,804 registers of 1.1 moved by more than 0.05 ps against 1.1, by
-0.9 to +3.1 ps at SS (1,201 by more than 1 ps, 16 by more than 3 ps) and
by -1.0 to +2.6 ps at FF (636 by more than 1 ps, none by more than 3 ps),
from the 29 leaves and level nets routed again and their added pins. The
worst setup and hold figures of the stage moved by +0.38 and 0.00 ps.

The stage's plan report gives, for each group, its leaf or level net, the
distance, direct or buffer, the net's pins with the spares, and its slew
and slack on 1.1, and spare_clocks.rpt the clock net and slew of every
spare flop.

8.3 Own targets
---------------

=================  =====  ============================================  ====
Figure             Bound  Derived from                                  E8
=================  =====  ============================================  ====
cells_added        717    38 groups of 16 spares and 2 tie cells, and   717
                          33 group clock buffers
cells_removed      0      no cell of 1.1 is taken out, fill aside       0
cells_moved        0      no cell of 1.1 moves                          0
cells_resized      0      no cell of 1.1 changes its type               0
nets_rerouted      229    76 tie nets, 33 group clock nets, 29 leaves   185
                          and level nets that lose their wires, and 91
                          nets beside the spares (FLW-0413)
=================  =====  ============================================  ====

A comparison of the 1.1 and E8 final DEFs, net by net, shows 109 new nets
(76 tie and 33 group clock nets), 29 nets with new connections (the 5
leaves and 24 level nets) and 47 nets with other wires only, 2 of them
the gated clock nets that R15 moved too. The [frozen] table excepts the
spare flops (added registers and tree sinks) and the group clock buffers
(added tree cells). The [[allow]] entry for undriven spare clock pins and
the three constrained rows of signoff/pending were taken out.

8.4 Sign-off of E8
------------------

E8's database was installed in the development build as the spare stage's
result, and ``make spares-views-update`` and ``make spares-signoff`` then
ran on it. The sign-off command gave SIGNOFF PASS, 30 checks passed
(antenna, levels, faults and record not applicable), constrained 19 of 19
items, frozen 8 of 8 and goals 9 of 9. Every own script passed: the
floorplan and scan check (717 spares tied, open and clocked as planned),
the lane skew, clock tree and clock slew checks, utilization, the scan
shift simulation (16 chains, the 76 spare flops on none), the four-state
check, the views check (every judged figure within 5.69 ps) and both GDS
layer comparisons. The committed views under views/release_1_2 and the
1.2 rows of runs/signoff.csv are E8's, and runs/r17_lane_skew_1_2.txt holds
its per-lane table, as rebuilt by the release run R17 (section 8.5).

===============================  ====================  ====================
Figure                           1.1 (R15)             1.2, second version
                                                       (E8)
===============================  ====================  ====================
Setup, func, SS                  +9.162 ps             +9.161 ps
Hold, FF                         +5.033 ps             +5.032 ps
Lanes, SS                        +34.8 / -35.6 ps      +34.8 / -35.6 ps
Lanes, FF                        +17.5 / -25.6 ps      +17.5 / -25.6 ps
core_clk tree, SS, latest and    311.9 ps, 48.3 ps     312.0 ps, 48.3 ps
skew (spare flops counted)
core_clk tree, FF                211.8 ps, 34.3 ps     211.8 ps, 34.2 ps
rx_fclk trees, SS                121.6 to 143.9 ps     unchanged
Clock slew at register clock     56.23 ps              56.23 ps
pins, TT (sign-off)
Clock slew at every tree pin     59.84 ps              59.84 ps
below the muxes, TT (own check)
Spare flop clock slew, SS        (clock pins open in   at most 47.0 ps
                                 R15's 1.2)
Spare flop clock power, TT       none                  56.6 uW in the 76
                                                       flops, 52.4 uW in
                                                       the 33 buffers
Power, TT                        89.691 mW             89.936 mW
                                 (estimate)            (estimate)
Cell area                        11,205.7 um2          11,294.3 um2
Routed cells                     72,290                73,007
DRC markers not judged           78,637                79,047
===============================  ====================  ====================

The spare clock power is report_power at TT with the SDC's clocks, for
the spare flops and the group buffers as instances, the buffers with
their output nets; the power figures rest on the SRAM's typical-only view
and are estimates. The 33 group buffers and the clocked flops add 0.245
mW to 1.1's total (0.238 mW over R15's 1.2).

8.5 Release run
---------------

A release run of the stage of E6 (R16, a fresh clone of commit 09544a0)
was started and stopped by hand during the 1.0 views, once E6's clock
tree check had failed. ``signoff run --release`` on E8's database, in the
development build with E8's views, gave SIGNOFF PASS with 31 checks
passed (record 20 of 20) in 1,722 s on 6 threads.

Run R17 is the release run of the second version: ``make signoff`` in one
go in a fresh clone of commit 250b657 with an empty build folder, on 8
threads. Commit 250b657 holds the flow, stages, configurations and views
of commit 10115fe; the commits between them changed documents only. It
ended with exit 0 after 11,706 s. It rebuilt and signed off 1.0 (SIGNOFF
PASS, 29 passed), applied the 1.1 ECO and signed off 1.1 (30 passed),
applied the spare stage and signed off 1.2 (30 passed, constrained 19 of
19, frozen 8 of 8, goals 9 of 9), and every own script passed on each.
Its 1.0 and 1.1 databases equal R15's and its 1.2 database equals E8's,
byte for byte (the 1.2 SPEF differs from E8's in its date line alone),
so the figures of sections 8.3 and 8.4 are R17's too. The lane skew,
clock tree and clock slew reports of R17's 1.2 were read and give E8's
figures; runs/r17_lane_skew_1_2.txt holds R17's per-lane table, which
equals E8's, and runs/signoff.csv was left unchanged by its record runs.

``signoff run --release`` was started on each configuration as soon as
``make signoff`` had signed it off, on 5 threads beside the rest of the
run, each with its own output folder. runs/r17_release_1_2.txt holds
the output of the 1.2 run and R17's clock tree summary at SS for 1.2.

=================  ========================================  =========
Configuration      Result                                    Time
=================  ========================================  =========
1.0                SIGNOFF PASS, 30 passed                   2,408 s
1.1                SIGNOFF PASS, 31 passed                   2,265 s
1.2 (second)       SIGNOFF PASS, 31 passed, record 20 of 20  2,545 s
=================  ========================================  =========

Against R15's first version, the constrained check passes (19 of 19
items, against 76 unclocked spare flops), the release bars pass, the
spare stage adds 717 cells (684 in R15) and reroutes 185 nets (125), and
the power at TT is 89.936 mW (89.698 mW, estimates), with setup, hold,
lane and tree figures within 0.1 ps of R15's 1.2, except the worst
register-to-register setup at SS, +14.26 ps against +13.84 ps (1.1:
+13.88 ps).

9. Not run
==========

The following were not run or not checked.

* The 49 neighbouring nets were not held. Holding them would need every
  other net rewritten as a special net in a scratch session from the DEF
  and the new wires spliced back, which was not tried. Sites clear of
  other nets' wires brought them from 209 to 49.
* No metal-only fix was made with the spares, so the flow of such a fix
  (cut a tie, connect a spare, route) is described in the Integration
  Notes but not tried.
* The leaves and level nets that took spare clock pins were routed again
  whole, which moved 3,804 registers by up to 3.1 ps at SS and 2.6 ps at
  FF. Keeping their old wires and adding only the new branch was not
  tried.
* Placing the group clock buffer beside the flops, or giving the longer
  group wires an upper layer, was not tried.
* No fix was made with a clocked spare flop, and moving a spare flop's
  clock to a gated or rx_fclk leaf is described in the Integration Notes
  but not tried.
* The decap cells taken out were not put back as decap of the same
  size. The refill places filler and decap cells from the flow's list in
  the gaps.
* The DRC deck samples 130 of the 648 windows, as for 1.0 and 1.1, and the
  markers in the 18 rules that stock blocks break too are not judged.
* The equivalence check compares with scan_en and test_mode low and leaves
  the scan_out ports out, as for 1.0. The spare cells are outside it,
  since no output depends on them.
* The four-state check runs on RTL only, and the bench, coverage and
  mutants of release 1.1 stand for 1.2, whose RTL is the same.
