..  ===========================================================================
..  checks.rst             Own checks and their failing trials
..  ===========================================================================

=============================
Solan-RPB Own Checks Record
=============================

1. Checks
=========

The sign-off command does not measure every target of the requirements.
The checks below cover the rest, and make signoff runs them after the
command. Each ends with a PASS or FAIL line and fails when it cannot run
(a missing file, a SPEF that leaves nets without parasitics, an SDC
warning, an empty set of objects, a tool error or a time-out).

=====================  ======================================================
Check                  What it judges
=====================  ======================================================
lane_skew              every bit of every outbound lane against tx_fclk[i] at
                       the pins, SS and FF, within +/-45 ps with the 1 ps
                       tx_fclk uncertainty counted in, lane by lane
clock_trees            insertion over every sink of each tree (the core_clk
                       registers, SRAM clock pins and launch flops, and every
                       register of an rx lane), skew over the core_clk
                       registers and each lane's capture flops, SS and FF
clock_slew             slew at every input pin of every clock tree, from the
                       output of its clock mux down, judged against 60 ps at
                       TT in the func and shift modes, and reported at SS and
                       FF; the entry pins from the clock ports to the muxes
                       are reported apart and not judged
utilization_vt         core utilization and the SLVT share of cells (at most
                       35%)
scan shift             a PRBS31 sequence through each of the 16 chains of the
                       routed netlist in Icarus, checked at every scan_out
                       with the chain's length and parity, and each flop's
                       state against its place in the chain file
four-state check       no control output unknown after the 16-cycle reset
                       (Icarus, RTL)
=====================  ======================================================

For release 1.1, ``make eco-signoff`` runs the same checks on the ECO
database and its extracted parasitics, into build/checks_odd_parity, and
for release 1.2 ``make spares-signoff`` runs them on the 1.2 database,
into build/checks_spares, with the floorplan and scan check besides. The
scan shift simulation reads the ECO netlist with the 1.0 chain report,
since the ECO moves no flop, and the four-state check reads the patched
RTL of the 1.1 design description.

2. Failing trials
=================

Each check was first run on a bad input and seen to fail, on the database
of run R1 (commit 9e2855f). The trials are listed below.

=====================  ===============================================  ===========================
Check                  Bad input                                        Result
=====================  ===============================================  ===========================
lane_skew, FF          window tightened to 20 ps                        FAIL, bits outside on
                                                                        every lane
lane_skew, SS          SPEF cut in half                                 stopped, 53,484 nets
                                                                        without parasitics
lane_skew, SS          window asked to widen to 60 ps                   stays at 45 ps, FAIL
clock_trees, FF        rx_fclk skew limit of 3 ps                       FAIL on all four lanes
clock_trees, SS        SPEF missing                                     stopped
clock_trees, FF        SDC copy with a misspelt port pattern            stopped on the warning
utilization_vt         SLVT limit of 10%                                FAIL, 13.6%
utilization_vt         database copy with 30,000 cells moved to SLVT    FAIL, 44.5%
run.sh                 database missing                                 all five FAIL
scan shift             netlist copy with one SI moved two flops back    FAIL, chain 7 shows
                                                                        length 1104
scan shift             chain file with two positions swapped            FAIL, 2 positions wrong
scan shift             chain file header one longer                     FAIL, cannot parse
scan shift             chain file missing one flop                      FAIL, flop on no chain
scan shift             time limit of 20 s                               FAIL, time-out
=====================  ===============================================  ===========================

On the same database the good inputs gave the results below. The scan
shift simulation passed on all 16 chains in 2 min 33 s. The target checks
took 2 min 10 s.

::

    FAIL   lane_skew SS: lane 0 +37.5/-24.3 ps, lane 1 +44.0/-23.7 ps, lane 2 +42.4/-30.1 ps, lane 3 +47.6/-25.6 ps
    PASS   lane_skew FF: lane 0 +22.4/-13.7 ps, lane 1 +25.6/-11.7 ps, lane 2 +22.8/-16.7 ps, lane 3 +22.7/-15.8 ps
    FAIL   clock_trees SS: core_clk insertion 515.7 ps over 350, core_clk skew 139.6 ps over 80, rx_fclk0..3 insertion 185.8/175.9/170.4/174.0 ps over 150
    FAIL   clock_trees FF: core_clk skew 90.6 ps over 80
    PASS   utilization_vt: SLVT 13.6 % of 97084 cells, limit 35.0 %; utilization 57.0 % with macros, 32.8 % without

The clock tree check was then changed to judge insertion over every sink
of a tree, since the targets are those of the whole tree, while skew stays
judged over the core_clk registers and over each lane's capture flops. It
also walks each clock mux's tree in the database and stops when a clock
pin found there has no latency of that clock. It was run on run R4's
routed database with the sign-off command's SS and FF parasitics, one
corner at a time on 4 threads, in about 62 s a corner. The rx_fclk trees,
which the earlier check had passed, now fail at SS. Their latest sinks are
the elastic-buffer entry registers, which sit behind their clock gates, a
gate delay after the capture flops. A copy of the SDC with one entry gate
of lane 0 disabled made the check stop on the 24 registers behind that
gate, which the earlier check would have left out unseen.

The latest rx_fclk sink at SS on R4's database is given below, judged
before over the capture flops and now over every sink.

=========  ==================  ==================
Clock      Capture flops       Every sink
=========  ==================  ==================
rx_fclk0   130.5 ps            177.5 ps
rx_fclk1   120.3 ps            164.4 ps
rx_fclk2   115.3 ps            163.0 ps
rx_fclk3   115.4 ps            162.9 ps
=========  ==================  ==================

The check's lines on R4's database, and on the SDC copy, are the
following. The latest core_clk sink is a register at both corners, so the
core_clk figures are unchanged.

::

    rx_fclk0  capture flops            93  128.9 ps  127.6 ps  130.5 ps    2.8 ps    +0.0 ps
    rx_fclk0  other registers         683  170.5 ps  128.3 ps  177.5 ps   49.2 ps   +41.6 ps
    rx_fclk0 insertion, all sinks               150.0 ps  177.5 ps  missed   g_lane[0].u_elastic_buffer/g_entry[1].entry[17]$_DFF_P_/CLK
    FAIL clock_trees SS: 6 of 10 targets missed: core_clk insertion 450.4 ps over 350, core_clk skew 112.1 ps over 80, rx_fclk0 insertion 177.5 ps over 150, rx_fclk1 insertion 164.4 ps over 150, rx_fclk2 insertion 163.0 ps over 150, rx_fclk3 insertion 162.9 ps over 150
    FAIL clock_trees FF: 1 of 10 targets missed: core_clk skew 97.0 ps over 80
    [ERROR CHK-0008] 24 of the 776 sinks under g_rx_clock[0].u_rx_clock_mux/clock_select have no rx_fclk0 latency, g_lane[0].u_elastic_buffer/g_entry[1].entry[9]$_DFF_P_/CLK among them

3. Spare cells of release 1.2
=============================

Release 1.2 adds spare cells to the 1.1 layout (Solan-RPB Design
Specification, section 15). Two checks were changed to accept them, each
by the spares' name pattern only.

The floorplan and scan check (flow/scripts/check_floorplan.tcl) takes a
cell named spare_<group>_<function>_<index> as a spare only if it is the
plan's cell for the function in its name, lies outside every bank halo,
is locked and kept, has every input on a tie cell of its own group and has
its outputs open. Only such spares are left out of the scan flop count
and of check_setup's unclocked register pins. ``make spares-check`` runs
the check on the 1.2 database, and ``make signoff`` runs it in
``make spares-signoff``. To run on a routed database, the check now reads
wire layers through the wire decoder, and it says when cells are not yet
on rows instead of leaving the bank halo check out without a line.

The scan shift simulation leaves flops named spare_<group>_sdfh_<index>
out of the chain count and fails if one of them is listed on a chain.

The trials below ran on the 1.2 database of run E3, each on a copy made by
a scratch script, with the checks of commit 1562af3, and each failed as
shown.

=====================  ===============================================  ===========================
Check                  Bad input                                        Result
=====================  ===============================================  ===========================
floorplan and scan     copy with spare_g20_inv_0 moved 0.54 um west     FAIL on bank halo, cells
                       of lane 0's second bank, inside its halo         (1 cell) and spare cells
                                                                        (inside a bank halo)
floorplan and scan     copy with input A of spare_g00_nand2_0 cut       FAIL on spare cells (input
                       from its tie net                                 A is not tied within its
                                                                        group)
scan shift             chain file copy with the first position of       FAIL, 1 spare flop listed
                       chain 0 naming spare_g00_sdfh_0                  on a chain
=====================  ===============================================  ===========================

The tie net and the spare are both kept, so the trial script had to lift
the keep on both before cutting the pin. On the E3 database itself the
floorplan and scan check passed with every spare tied and open, and the
scan shift simulation passed on all 16 chains with the 76 spare flops off
them.

3.1 Clocked spare flops
-----------------------

In the second version of release 1.2 the spare flops are clocked on the
core_clk tree (Solan-RPB Design Specification, section 15.4), and the
floorplan and scan check was changed to match. It now takes a spare flop's
clock pin only on a free-running core_clk leaf (a net driven by one of the
tree's free buffers, loading only register clock pins that are not launch
flops), or on its group's clock buffer, whose input must be on a core_clk
level net (driven by one of the tree's level buffers, loading only clock
gates, free buffers and spare clock buffers) and whose output must drive
only the group's flops. Both nets must reach the core clock mux through
buffers alone. The exclusion of spare flops from check_setup's unclocked
pins was taken out, so a spare flop reported unclocked now fails the
constrained line.

The spare rule had read only pins of type SIGNAL. A flop's clock pin is of
type CLOCK in the kit's LEF, so the check never looked at the spare flops'
clock pins. On the 1.2 database of R15 (commit 1562af3) those pins were in
fact open, not tied low as the records of that release said: the stage
tied only SIGNAL inputs. The check now judges SIGNAL and CLOCK pins. The
trials below ran with the check of this version, on the R15 database, on
the database of development run E6 (an earlier plan, with the group
buffers on leaves) and on copies of the E8 database, each made by a
scratch script that lifted the keep and moved one pin. On the E8 database
itself the check passed, 717 spares tied, open and clocked as planned.

=====================  ===============================================  ===========================
Check                  Bad input                                        Result
=====================  ===============================================  ===========================
floorplan and scan     copy of E8 with the clock pin of                 FAIL on spare cells (clock
                       spare_g00_sdfh_0 on its group's tie net          pin CLK is neither on a
                       spare_g00_low_0                                  free-running core_clk leaf
                                                                        nor on its group's clock
                                                                        buffer), scan enable and
                                                                        input, and constrained
                                                                        (1 unclocked register pin)
floorplan and scan     copy of E8 with that clock pin on a gated leaf   FAIL on spare cells (same
                       (the entry_clk net of g_lane[0]'s elastic        line) and scan enable and
                       buffer entry 0, behind its clock gate)           input; constrained passed,
                                                                        since the flop is clocked
floorplan and scan     copy of E8 with the input of spare_g00_clkbuf_0  FAIL on spare cells (3
                       moved from its level net to the leaf             faulty: the buffer and its
                       free_clock_16                                    two flops)
floorplan and scan     the database of E6, group buffers on leaves      FAIL on spare cells (103
                                                                        faulty: the 33 buffers,
                                                                        their 66 flops, and the 4
                                                                        flops of two direct groups
                                                                        whose leaves fed buffers)
floorplan and scan     the 1.2 database of R15, flop clock pins open    FAIL on spare cells (76
                                                                        faulty), scan enable and
                                                                        input, and constrained
                                                                        (76 unclocked pins)
floorplan and scan     the tied and gated copies of E6 with the check   spare cells PASS on both:
                       before the CLOCK-type fix                        the CLOCK-type pin was not
                                                                        read. The tied copy failed
                                                                        on constrained alone and
                                                                        the gated copy passed every
                                                                        line, which is how the
                                                                        fault was found
=====================  ===============================================  ===========================

A spare that fails the rule is counted as an ordinary flop, so the scan
check fails beside it. The spare map (flow/scripts/spare_map.tcl) had the
same blind spot and now names each spare flop's clock net.

3.2 Clock slew
--------------

The clock slew check (checks/clock_slew.tcl, run by checks/run.sh for
every release) walks each clock in the database from its port through
buffers, delay cells, clock gates and the clock muxes and reads the slew
at every input pin on the way, worst of rise and fall, from the sign-off
parasitics. It runs once for each corner and mode: TT, SS and FF, func and
shift. The pins below the clock muxes are judged against 60 ps at TT; SS
and FF are reported with a NOTE line; the entry pins from the ports to the
muxes are reported apart (section 4). It fails on a missing Liberty,
database, SPEF or SDC, an SDC warning, a mode without its clock ports, a
pin without a slew, or an empty pin class. On the 1.1 database at TT it
read 56.23 ps at register clock pins, which is the sign-off command's
figure, 59.18 ps at clock gate pins and 59.84 ps at tree buffer pins.

=====================  ===============================================  ===========================
Check                  Bad input                                        Result
=====================  ===============================================  ===========================
clock slew, TT func    copy of the 1.1 database with                    FAIL, 18 of 17,510 tree
                       free_clock_buffer_73 swapped to BUFx2            pins over 60 ps, worst
                                                                        80.18 ps
clock slew, TT func    the 1.1 database with the limit tightened to      FAIL, 38 pins over 50 ps
                       50 ps (CHECK_CLOCK_SLEW_PS)
=====================  ===============================================  ===========================

4. Open points
==============

The clock slew check judges tree pins at TT only, where the sign-off limit
is set. At SS the trees of release 1.1 already exceed 60 ps at 109 pins
in func mode (worst 69.6 ps, at a clock gate's clock pin of the rx_fclk3
tree), and that figure is reported, not judged. The entry pins from the
clock ports to the muxes are not judged: in shift mode at TT, scan_clk's
entry reaches 64.25 ps at the input of its repair buffer wire13477 and
61.10 ps at the core clock mux's input B1, in releases 1.0, 1.1 and 1.2
alike, since the entry runs 130 um from the scan_clk pin to the mux
beside the west core_clk pin. The sign-off command judges clock slew at
register clock pins (56.23 ps at TT). The four-state check runs on the RTL, not on the routed netlist. The scan
shift simulation runs only shift, with core_clk and rx_fclk held low, and
does not check tx_fclk in shift.
