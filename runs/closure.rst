..  ===========================================================================
..  closure.rst            Closure of the misses of run R4
..  ===========================================================================

========================
Solan-RPB Closure Record
========================

1. core_clk tree
================

1.1 Cause
---------

In run R4 the latest core_clk register was 450.4 ps from the pin at SS, the
mean 371.4 ps and the register skew 112.1 ps, against targets of 350 and
80 ps. The worst clock path, g_lane[0].u_window/data_q[498], read as
follows at SS on the extracted layout (late arrival, derated).

==============================================  =========  ========  =========
Stage                                           Slew       Delay     Arrival
==============================================  =========  ========  =========
core_clk pin to the first BUFx16f entry buffer  16.3 ps    4.6 ps    4.6 ps
Two BUFx16f entry buffers over 180 um           55.8 ps    77.8 ps   82.4 ps
Clock mux, AO22x2 LVT, at the die centre        34.7 ps    42.8 ps   125.2 ps
Five BUFx12 levels of the stock tree            127.1 ps   231.3 ps  356.5 ps
Leaf buffer and its wire to the gate copy       101.1 ps   75.6 ps   432.1 ps
Gate copy, ICGx5 LVT                            34.4 ps    50.0 ps   482.1 ps
==============================================  =========  ========  =========

The tree stage's log shows why the tail was long. The stock tree builder
took the 656 gate copies of the core tree for macros, built a tree of its
own for them apart from the 1,114 free registers, and clustered them four
at a time with a cluster diameter of up to 168 um.

::

   [INFO CTS-0011]  Clock net "clk" for macros has 656 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 1114 sinks.
   [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and
                    with maximum cluster diameter of 168.0 um.

Leaf buffers therefore drove gates up to 100 um apart, with 100 to 127 ps
of slew, and the gates under such leaves gave the 390 to 450 ps tail. The
same registers were the latest capture clocks of the write data paths and
carried every remaining hold miss of R4.

1.2 Fix
-------

flow/scripts/cts.tcl now builds each tree itself, on the output of its clock
mux, bottom up and level by level.

1. Every clock gate is copied once for each cluster of at most 30 nearby
   registers, as before, and a cluster now also spans at most 40 um.
2. The free registers are grouped in the same way, each cluster behind a
   BUFx4f of its own, so that every register sits one cell below the tree.
3. The gates and free buffers are bisected into groups of at most 8, each
   under a BUFx12 at its centre. Those buffers are bisected into groups of at
   most 4 under a BUFx16f, and so on, until one root buffer remains. Every
   register is thus the same number of cells from its pin.
4. The core clock mux (now AO22x2 SLVT) sits beside the core_clk pin, where
   it switches on the pin's own edge. A trunk of BUFx16f, one beside the mux
   and one every 70 um, carries the clock to the root buffer at the centre of
   the tree.
5. The SRAM clock buffers stand beside a level-2 buffer and the launch row
   drivers beside a level-1 buffer, so that their depth is fixed by
   construction.
6. The router keeps a clock net on the clock layers only where it has no
   register pin. Those layers are now M6 and M7, which have about 60% of the
   resistance of M4 and M5, so the tree's buffer-to-buffer nets take them and
   its leaf nets stay with the signals.

1.3 Trials
----------

Each trial below was run on R4's placement, through the tree stage only,
and read at SS with placement parasitics and the clock wires' M5 figures.
The figures are of the 12,202 core_clk registers and rest on the
typical-only SRAM view, so they are estimates. R4's own tree read 8 ps
lower in its mean and 23 ps higher in its latest register once routed.

=====  ==============================================  =======  =======  =======  ========
Trial  Structure                                       Mean     Latest   Skew     rx latest
=====  ==============================================  =======  =======  =======  ========
R4     stock tree on the mux outputs                   379.7    427.3    80.2     190.5
t1     own tree, clusters bounded in count only        319.6    420.0    115.8    136.8
t2     t1 with clusters within 40 um                   319.2    340.6    48.0     136.8
t4     t2 with clusters within 25 um                   320.5    336.3    41.2     149.8
t5     t2 with fanouts 12, 8 and 4                     330.3    364.7    74.2     136.8
t6     t2 with fanouts 12 and 4                        313.6    354.2    77.1     136.8
t8     t2 with BUFx24 above level 2                    329.8    350.7    47.5     136.8
t9     t2 with the mux at the pin, trunk from the mux  326.4    349.3    48.0     149.5
t10    t9 with a trunk buffer beside the mux           317.2    340.0    48.0     137.2
=====  ==============================================  =======  =======  =======  ========

All figures are in ps. Bounding the clusters' span removed the tail that
t1 left in a few free register clusters whose members were 100 um apart.
Fewer, wider levels (t5, t6) gave long wires whose far ends came late, and
stronger buffers (t8) loaded the level above. With the mux at the pin and
no buffer beside it (t9), the AO22x2 drove the first 66 um of the trunk
itself. Run R5 took t10's structure, with an LVT BUFx4f for the free
registers, which were 10 ps ahead of the gated ones in t10.

1.4 Result
----------

Run R5 took R4's placement (commit 6c7c49f's stages up to scan stitching,
unchanged since) through the new tree stage of commit 704823a, timing
repair, global and detailed routing, fill and the final stage, in a build
folder of its own. The tree stage took 27 s against R4's 60 s, and repair
after it added 3,116 hold buffers against 4,370. Global routing had no
overflow, and the detailed router ended with no violation. The own clock
tree check read the figures below from the extracted layout.

======================================  ===========  ===========  ===========
Figure                                  Target       R4           R5
======================================  ===========  ===========  ===========
core_clk insertion, all sinks, SS       350 ps       450.4 ps     311.1 ps
core_clk register skew, SS              80 ps        112.1 ps     43.8 ps
core_clk register mean, SS                           371.4 ps     292.2 ps
core_clk insertion, all sinks, FF       350 ps       321.0 ps     212.0 ps
core_clk register skew, FF              80 ps        97.0 ps      31.0 ps
SRAM clock pins from the mean, SS                    -89.1 ps     -34.5 ps
Launch flops, latest, SS                             405.2 ps     301.6 ps
======================================  ===========  ===========  ===========

Both core_clk targets are met at SS and FF, with 39 ps of insertion and
36 ps of skew to spare at SS. The latest core_clk sink is now a register of
lane 0's inbound logic at the west end, the farthest from the tree's root.

2. rx_fclk trees
================

The clock tree check now judges each rx_fclk tree's insertion on every sink
of the tree, not only on the capture flops. On R4's database it failed at
SS on all four lanes (177.5, 164.4, 163.0 and 162.9 ps), since the
elastic-buffer entries sat behind their clock gates, a gate delay after the
capture flops (runs/checks.rst). The stock tree builder had balanced the
gates against the capture flops as sinks of one tree.

The rx trees are now built by the same script as the core tree, so the
capture flops sit behind a free register buffer and the entries behind
their gate copies, one cell below the same level. Each lane's tree has a
root buffer beside its mux and four BUFx12 below it. The figures of run R5
are below, latest sink and capture flop skew, in ps.

=========  ==========  ==========  ==========  ==========
Clock      SS latest   SS skew     FF latest   FF skew
=========  ==========  ==========  ==========  ==========
rx_fclk0   132.9       9.0         86.5        6.7
rx_fclk1   123.1       3.4         82.1        3.2
rx_fclk2   118.3       6.1         76.2        5.3
rx_fclk3   127.8       7.1         84.0        5.2
=========  ==========  ==========  ==========  ==========

Every rx_fclk target (150 ps and 30 ps) is met at both corners.

3. Hold
=======

On R4's database the func hold misses (-6.5 ps at FF on 19 endpoints) were
all into the window data registers behind the latest gate copies of the
core tree. The new tree ends those copies' lateness, and R5 met func hold
at every corner (+2.2 ps at FF) with no change to the repair.

Shift hold failed on R5 at SS, TT and FF, by up to 27.5 ps at FF on 10
endpoints. Every one of them was a scan port path: a scan input to its
chain's first flop, or a chain's last flop to scan_out[2]. The shift
constraints count these budgets from the register nearest scan_clk's mean
arrival, and in shift the core tree is now about 150 ps later than the rx
trees, since the core clock mux sits at the west pin and the rx muxes take
scan_clk from the middle of the die. A session of OpenROAD times no path
through a port whose delay has such a reference pin: the flow's own shift
session found none of the ten paths, and its func session read them with
room to spare (scan_in[4] to its first flop at +7.3 ps at FF, against
-27.5 ps at sign-off).

Sign-off's lines on R5 were the following.

::

    fail hold/shift/FF: -0.027457 ns (at least 0), scan_in[4] to
         u_writer/write_data[248]$_DFF_P_/SI; 10 of 35550 endpoints miss
    fail output_hold/shift/FF: -0.027108 ns (at least 0),
         g_lane[2].u_elastic_buffer/g_entry[4].entry[71]$_DFF_P_/QN to scan_out[2]
    fail slew/func/TT: 62.592 ps (at most 60),
         g_lane[0].u_elastic_buffer/g_entry[1].entry[17]$_DFF_P_/CLK; 6 of 16362 pins over
    fail slew/func/SS: 17 pins over; worst g_lane[2].u_lane_in/_4442_/A 0.3576 ns (at most 0.32)

The routed layout is therefore mended by a scripted ECO stage,
flow/scripts/eco.tcl, run by make between fill and the final stage
(5_4_eco). It extracts the routed layout, and

1. gives every endpoint short of 5 ps of hold at either corner (12 ps from
   a scan input) a chain of BUFx2 in front of its pin, as long as SS setup
   keeps 25 ps a cell,
2. gives each of the 32 scan port paths four BUFx2 (about 40 ps at FF), at
   the first flop's side of a scan input's port buffer and in front of a
   scan output's port buffer,
3. moves the far loads of each net over the slew limit to a BUFx4f beside
   its driver,
4. gives every gate copy whose farthest register sees more than 60 ps of
   slew at SS the strongest gate (ICGx8DC),

then legalizes only the new and resized cells with every other cell
locked, removes the wires of the nets they touch, and routes those nets
again with global and detailed routing. An earlier ECO trial on R4 found
over a million routing violations. The cause was the extraction, which
rewrites every signal wire it reads and drops the router's patches, so the
router then met broken wires all over the block. The stage keeps a copy of
each net's wire while it extracts and puts it back afterwards.

4. Electrical
=============

R4 left five pins over the 320 ps slew limit at SS, the writer's AO22 pins
on head_word[487] among them. That net is driven by an INVx1 in lane 1's
inbound logic and reaches the writer 73 um away with 24 fF of wire. The
repair on global routes saw it within its 20% margin, and the detailed
route made it longer. R5 had 17 such pins on a few nets of the same kind
(an INVx1 or a flop's QN driving a load 70 to 110 um away). The ECO stage
moves every load farther than 20 um from such a driver to a BUFx4f beside
the driver, which then drives the long wire alone. On R4's database this
left no pin over the limit in sign-off (worst 318.2 ps).

R5 also failed sign-off's clock slew limit at TT on six registers of one
gate copy in lane 0's elastic buffer (62.6 ps against 60 ps). The gate
drives 24 registers within 14 by 13 um with 10.5 fF of wire. The ECO stage
gives every gate copy whose farthest register sees more than 60 ps at SS
the strongest gate, ICGx8DC. On R5's layout that was 8 of the 782 copies,
all in the elastic buffers.

5. Outbound lanes
=================

With the new tree the lanes' launch rows sit a level-1 buffer deep, and
R5's windows at SS were lane 0 +42.7/-22.5, lane 1 +39.5/-24.1, lane 2
+39.9/-21.9 and lane 3 +33.7/-24.5 ps, so every window sat 5 to 10 ps
after tx_fclk. The forward delay of each lane was then chosen on R5's
routed database, by swapping the delay cell and running the lane skew
check again at SS and FF. The candidates gave the figures below (ps, SS
latest/earliest, then FF).

====================  ==============  ==============  ==============  ==============
Delay cell            Lane 0          Lane 1          Lane 2          Lane 3
====================  ==============  ==============  ==============  ==============
BUFx2 (R5)            +42.7/-22.5     +39.5/-24.1     +39.9/-21.9     +33.7/-24.5
                      +22.7/-14.2     +19.0/-13.9     +20.9/-14.0     +16.3/-15.9
HB1xp67               +42.1/-23.5     +38.3/-25.7     +39.1/-23.1     +32.3/-26.3
                      +22.8/-14.3     +18.7/-14.4     +20.8/-14.2     +16.1/-16.4
HB2xp67, SLVT         +35.8/-31.3     +32.1/-33.4     +32.8/-30.8     +26.1/-33.9
                      +18.1/-20.0     +14.1/-20.0     +16.2/-19.8     +11.4/-22.0
HB2xp67               +30.5/-37.7     +26.5/-40.2     +27.5/-37.3     +20.6/-40.7
                      +16.4/-22.1     +12.3/-22.2     +14.4/-21.9     +9.6/-24.2
HB3xp67, SLVT         +25.4/-43.9     +21.6/-46.1     +22.4/-43.5     +15.7/-46.7
                      +11.8/-27.5     +7.8/-27.4      +9.9/-27.3      +5.1/-29.5
====================  ==============  ==============  ==============  ==============

Lanes 0 to 2 take the SLVT HB2xp67 and lane 3 keeps its BUFx2
(cts(forward_delay) in flow/settings_route.tcl), which puts every bit of
every lane within +/-36 ps at SS and +/-20 ps at FF on R5's layout, inside
the +/-40 ps that leaves 5 ps of the +/-45 ps window for the ECO and the
extraction. The swap changes only the four delay cells, so it was judged
without routing again.

6. Mutant survivors
===================

Four mutants survived the bench at R4: the lane 3 rx clock mux with its
scan input stuck at 0, a lane 1 capture register without reset, lane 1's
configuration arm never taken, and bank 7's round-robin owner bit stuck.
Each now fails a port-level check, added as a phase of an existing run,
since the bench already has twelve runs.

=====================================  ===============  =====================================================
Mutant                                 Killed by        Rule seen at the ports
=====================================  ===============  =====================================================
rx clock mux scan input at 0           test=traffic     with test_mode high, traffic clocked by scan_clk
                                                        alone gets credits on every lane
capture register without reset         test=startup     a marker sampled at rx_fclk edge 2 after rst_n rises
                                                        is lost, one at edge 3 is taken
configuration arm never taken          test=config      a configuration packet discarded while a unit waits
                                                        at the queue head has its credit granted again
round-robin owner bit stuck            test=order       a ready write waits for at most one write of each
                                                        other producer, and a backlogged lane gets a unit
                                                        credit within 30 cycles
=====================================  ===============  =====================================================

The Interface Specification now states the test-mode inputs, the writer's
bank order and its bound, and the reset edges. The sign-off command then
killed 30 of 30 mutants of the full draw and 20 of 20 of the control
draw. Each new check was also seen to fail on a changed copy of the RTL
in a scratch folder. The 30-cycle bound of the order test is the test's
own margin above the 7 cycles measured on the design, not a figure of the
specification.

7. Run R6, the ECO stage on the new layout
==========================================

Run R6 took the scripts of commit 85476f6 (R5's tree with the per-lane
forward delays) from synthesis, which ran again because the bench's
scan_clk period had changed in design.json, to fill. Its stages up to
fill gave the same figures as R5's. The ECO stage was then developed on
its filled layout, one change at a time.

1. A shift mode session of the stage, with the shift constraints, found
   none of the scan port paths that sign-off failed on R5. Its port
   budgets count from a reference register, and this tool times no path
   through such a port. The session was dropped, and the scan port paths
   got their fixed chains instead.
2. One ECO round added 34 hold cells, 128 scan port cells, 5 slew cells and
   8 larger gates, and routed 261 nets again with no violation. Its new
   wires left 7 endpoints at up to -2.6 ps of hold at FF (scan hops next
   to the larger gates) and 3 pins over the slew limit, so the stage now
   runs two rounds.
3. The second round's route stopped with DRT-1231 on
   g_lane[0].u_elastic_buffer/g_entry[4].entry[18]/SI, whose net it had not
   touched. The stage now removes that net's wire too and routes again. In
   R6 that retry started a detailed route of the whole block, which was
   stopped 9 minutes in, at 11,038 violations on 80% of its first pass, to
   leave the machine to the clean run. Whether it converges is shown by the
   clean run, which takes the same layout to the same point.

8. Run R7, make signoff from a clean clone
==========================================

Run R7 was ``make signoff`` in a fresh clone of commit 37c6bfa, with an
empty build folder, on 8 threads. Its stages up to fill took 43 minutes
and gave the figures of R5 and R6 (synthesis 56 s, global placement
391 s, the tree 20 s, repair 120 s, global route 349 s, detailed route
1,333 s). The ECO stage's first round routed its 261 nets with no
violation. The second round's route stopped with DRT-1231 on the same pin
as in R6, and the full route that the retry then started ended after 64
iterations with 67 violations, so the stage stopped, as it should, and
make signoff stopped with it after 5,516 s. The sign-off command and the
own checks did not run.

::

    [INFO FLW-0148] ECO route attempt 1 stopped at g_lane\[0\].u_elastic_buffer/
                    g_entry\[4\].entry\[18\]$_DFF_P_/SI, routing g_lane\[0\].u_elastic_buffer/_0738_ again.
    [INFO FLW-0136] ECO route: 67 violations, 0 antenna violations.
    [ERROR FLW-0137] The ECO route left 67 violations, see build/flow/reports/asap7/solan_rpb/base/5_4_eco_drc.rpt.

Commit 2049e96 then set the stage to one round, with the larger gates and
the scan port chains put in before the hold search, and a scan output's
chain at its last flop.

9. Run R8, the one-round ECO stage on R7's layout
=================================================

Run R8 continued R7's clean clone at commit 2049e96 from its filled layout
and ran the rest of make signoff's steps one by one, since make would have
started the flow again from the tree stage with the changed settings: the
ECO stage (973 s), the final stage and GDS (119 s), make views (108 s), the
sign-off command with --record (2,478 s wall for the steps so far), the own
checks, the scan shift simulation, the four-state check and make
views-check. It is therefore not a run of make signoff in one go.

The ECO stage added 128 scan port cells, 77 hold cells and 5 slew cells,
enlarged 8 gates, and routed 347 nets again with no violation. The sign-off
command gave SIGNOFF FAIL, with 26 checks passed and only slack failed:

::

    fail hold/func/FF: -0.00253 ns (at least 0), g_lane[1].u_elastic_buffer/g_entry[4].entry[38]$_DFF_P_/QN
         to g_lane[1].u_elastic_buffer/g_entry[3].entry[30]$_DFF_P_/SI; 4 of 35546 endpoints miss
    fail hold/shift/FF: -0.00253 ns (at least 0), the same path; 4 of 35550 endpoints miss
    SIGNOFF FAIL solan_rpb (not signed off): 26 passed; failed: slack; not applicable: lock,
         frozen, antenna, rebuilt, levels, faults, record

The four endpoints are scan hops into elastic-buffer entries beside gates
that the stage enlarged. The stage read their hold before the new gates'
nets were routed again, and the new wires took up to 7.5 ps from them.
They stand in signoff/pending. Every own script passed.

==========================================  ==========  ===============================
Figure                                      Target      R8
==========================================  ==========  ===============================
core_clk insertion, all sinks, SS / FF      350 ps      310.4 / 211.9 ps
core_clk register skew, SS / FF             80 ps       43.1 / 30.8 ps
rx_fclk insertion, every sink, SS           150 ps      118.3 to 132.1 ps
rx_fclk capture skew, SS                    30 ps       3.4 to 8.1 ps
Lanes at SS (latest / earliest)             +/-40 ps    within +35.6 / -34.5 ps
Lanes at FF (latest / earliest)             +/-40 ps    within +18.1 / -21.4 ps
Setup, func, SS                             0           +1.5 ps
Hold, func and shift, FF                    0           -2.5 ps on 4 scan hops
Slew, capacitance, clock slew               limits      all passed
Static IR drop, TT                          3%          1.78% (estimate)
Power, TT                                               89.2 mW (estimate)
Placed cells, SLVT share                    35% SLVT    71,294, 19.3%
DRC, LVS                                    clean       0 judged, passed
Timing models against flat timing           10 ps       within 5.3 ps
==========================================  ==========  ===============================

The committed views (views/) are those that make views wrote from R8's
database. R7's commit listed no [[rebuilt]] view, so R8 did not judge
them; the next run does. The next run is make signoff in one go from a
clean clone, with the hold of the enlarged gates' neighbours read after
their routing.

10. Run R9, the gate strength chosen on global routes
=====================================================

R8's four hold misses sat beside gates that the ECO stage had enlarged
after hold was read. Run R9 moved the choice to the global route stage,
ahead of its hold repair. There every gate copy whose farthest register
read more than 54 ps of clock slew at SS on global route wires took
ICGx8DC, the enlarged gates were legalised with every other cell locked,
and their nets were routed again before hold was read. The bound came from
R7's global routes, on which R8's eight enlarged gates read 55.6 to 65.7
ps. R9 ran make signoff in a clone of commit 82c57cf with the change, on
the stages of R7 up to the scan chains, from the tree onward.

The global route stage enlarged 81 gate copies, and the ECO stage found
none to enlarge. Hold and setup passed at every corner (setup +9.2 ps at
SS, hold +1.6 ps at FF), and the two hold rows of signoff/pending had
nothing left under them. The clocks check failed on one pin:

::

    fail slew/func/TT: 60.059 ps (at most 60), g_lane[3].u_elastic_buffer/g_entry[2].entry[2]$_DFF_P_/CLK;
         1 of 16362 pins over

Its gate, copy 1 of lane 3's entry 2, had moved 3 um as an ICGx8DC, and
the new route of its net wound about 45 um over M2 to M4, first east and
south and then back west and north, to a register 8 um west of the gate.
The gate's own output slew fell from 38.8 to 23.7 ps at TT, while the
wire took the register's from 43.9 to 60.1 ps. The ECO stage's gate step
passes over a gate that is already the strongest. The own checks, the
scan shift simulation and the four-state check passed on R9: the lanes
within +34.8/-33.5 ps at SS and +19.4/-20.2 ps at FF, core_clk 310.6 ps
insertion and 43.1 ps register skew at SS, SLVT 19.0% of 72,139 cells.
The views check was stopped before its end, since the flow change below
had already been made in the same clone and make had begun to rebuild.

The gate strength is therefore chosen in the tree stage, before any route,
on placement wires. Each gate copy whose farthest register reads more than
47 ps at SS there takes ICGx8DC. On R7's placement wires R8's eight
enlarged gates read 48.1 to 55.7 ps, and 120 of the 782 gates read over
47 ps.

11. Run R10, the gate strength chosen in the tree stage
=======================================================

Run R10 ran make signoff with the flow of commit f72e64b in a clone of
commit 038e81d, on R7's stages up to the scan chains, from the tree
onward. The tree stage gave ICGx8DC to 120 of the 782 gate copies, and
the ECO stage found none to enlarge. Every check of the sign-off command
passed except rebuilt, since the clone still held R8's timing models,
and every own script passed. Its SS and FF timing models were then
committed (commit f47d25f).

The figures of R10 and R11 are the same (section 12), so they are given
once there. The table below sets the closure's steps side by side.

==========================================  ==========  ==================  ==================  ==================
Figure                                      Target      R8                  R9                  R10 and R11
==========================================  ==========  ==================  ==================  ==================
Gates enlarged, stage                                   8, ECO              81, global route    120, tree
Setup, func, SS                             0           +1.5 ps             +9.2 ps             +9.2 ps
Hold, func and shift, FF                    0           -2.5 ps             +1.6 ps             +5.0 ps
Clock slew, TT                              60 ps       48.4 ps             60.1 ps             56.2 ps
core_clk insertion, all sinks, SS           350 ps      310.4 ps            310.6 ps            311.9 ps
core_clk register skew, SS                  80 ps       43.1 ps             43.1 ps             48.3 ps
Cells                                                   71,294              72,139              72,290
==========================================  ==========  ==================  ==================  ==================

12. Run R11, the release run
============================

Run R11 was ``make signoff`` in a fresh clone of commit f47d25f, with an
empty build folder, on 8 threads, in one go. It took 5,790 s (1 h 36 min)
and gave SIGNOFF PASS, with make signoff's exit status 0. ``signoff run
signoff/solan_rpb.toml --release`` then ran on its results and gave
SIGNOFF PASS, with 30 checks passed, in 1,276 s. Its record check
held runs/signoff.csv, written by the --record of make signoff, to the
release run's figures. The clone sat beside
the locked limits, so the sign-off command's lock check compared them.

The files of R11 that were compared with R10's were equal byte for byte:
the synthesized netlist and the databases after the power grid, detailed
placement, timing repair, fill and the final stage, the skew table and
the views check report. The rebuilt check held the committed LEF, Liberty
models and pin file, which came from R10, to R11's. The stages took the times
below.

===================  =======  ===================  =======
Stage                Time     Stage                Time
===================  =======  ===================  =======
Synthesis            63 s     Tree                 32 s
Scan, floorplan,     105 s    Timing repair        145 s
pins, taps, grid
Global placement     499 s    Global route         520 s
Repair, detailed     43 s     Detailed route       1,440 s
placement, chains
Fill                 42 s     ECO                  962 s
Final                138 s    GDS                  11 s
Views                108 s    Sign-off command     1,294 s
Own checks, scan     236 s    Views check          153 s
shift, four-state
===================  =======  ===================  =======

The sign-off command's last lines were these.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  slack        36 of 36 items passed, 261 s
    PASS  clocks       22 of 22 items passed, 769 s
    PASS  drc          3 of 3 items passed, 1292 s
    SIGNOFF PASS solan_rpb: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every own script passed, with the lines below.

::

    PASS lane_skew SS: lane 0 +34.8/-31.5 ps, lane 1 +30.7/-35.6 ps, lane 2 +34.8/-30.8 ps, lane 3 +27.7/-33.4 ps
    PASS lane_skew FF: lane 0 +17.3/-20.1 ps, lane 1 +13.7/-22.6 ps, lane 2 +17.5/-19.9 ps, lane 3 +9.5/-25.6 ps
    PASS clock_trees SS: every insertion and skew target met
    PASS clock_trees FF: every insertion and skew target met
    PASS utilization_vt: SLVT 19.0 % of 72290 cells, limit 35.0 %; utilization 54.1 % with macros, 28.3 % without
    SCAN SHIFT PASS 16 chains, 1361 cycles of scan_clk
    XCHECK PASS reset of 16 cycles, no unknown control output
    PASS views_check: every judged figure within 10.0 ps, the largest +5.70 ps (scan_in[14], setup@core_clk at SS)

The commits after f47d25f change only records and documents. Run R12
showed that make sees them so: ``make signoff`` in a fresh clone of
commit 8d4a76b, on a copy of R11's build folder, found every flow stage
and every view step's inputs unchanged, ran the sign-off command and the
own scripts again, and gave SIGNOFF PASS with every own script passed and
exit status 0 in 1,578 s. Its --record left runs/signoff.csv unchanged.

The figures of R11 are those of the README's targets table and the
Solan-RPB Integration Notes, section 2.3. The per-lane skew table of every
bit is runs/r11_lane_skew.txt, and the clock tree report
runs/r11_clock_trees.txt.

The following items were not run or stay open.

* The forwarded clocks' 1 ps of uncertainty is the specification's rule
  for review R9's reason, and stands as a question to the block owner in
  signoff/pending (limits_tx_fclk_uncertainty).
* The DRC deck ran on 130 of the die's 648 windows, which the sign-off
  command draws, and 78,637 markers in 18 rules that stock blocks break
  too were not judged.
* The SRAM's timing and power views are typical only, so every figure
  that involves the macros is an estimate.
* The four-state check runs on the RTL only.
* The sign-off command's RTL equivalence compared the routed netlist with
  scan_en and test_mode low, left the 16 scan_out ports out, and rested
  112 of 52,284 compare points on 20,000 random cycles instead of a
  proof.
