..  ===========================================================================
..  views.rst              Hand-off views and their check
..  ===========================================================================

===============================
Solan-RPB Hand-off Views Record
===============================

1. Views of run R4
==================

The hand-off views were built by ``make views`` (flow/views.mk) from the
routed database of run R4 (commit 6c7c49f), and the timing models were
then compared with flat timing by ``make views-check``. Both ran with
VIEWS_BUILD set to a build folder of their own and VIEWS_FINAL pointing to
a copy of R4's 6_final files, taken while the flow's own folder was being
rebuilt. Every OpenROAD session used 4 threads, and at most two ran at
once.

The steps took the times below, on a machine that was running other
sessions at the same time. The two corners of a step ran side by side.

===============================  ========  ===========================================
Step                             Time      Writes
===============================  ========  ===========================================
GDS                              1 s       copy of 6_final.gds
Abstract, netlists, pin file     9 s       solan_rpb.lef, solan_rpb.v, solan_rpb_pg.v,
                                           solan_rpb.pins
Extraction                       29 s      solan_rpb.spef
Timing model, SS and FF          91 s      solan_rpb_ss.lib, solan_rpb_ff.lib,
                                           solan_rpb_{func,shift}_{ss,ff}.sdc
Flat timing, SS and FF           182 s     check/figures_flat_{ss,ff}.txt
Model timing, SS and FF          9 s       check/figures_model_{ss,ff}.txt
Comparison                       1 s       check/views_compare.rpt
===============================  ========  ===========================================

``make views`` took 2 min 18 s and ``make views-check`` from an empty
folder 5 min 13 s. A second build of the abstract and both models gave
files equal byte for byte to the first.

The extraction uses the kit's one set of rules (rcx_patterns.rules, one
corner of nominal RC), so one SPEF serves SS and FF, as it does at
sign-off. It equals R4's 6_final.spef except for its date line. The plain
netlist equals R4's 6_final.v. The abstract is 358.56 by 179.28 um, with
1,485 signal pins on M4 and M5, VDD and VSS on the M9 straps, and a cover
on M1 to M8. The pin file lists the 1,485 pins in the committed order with
layer and centre, and every group runs west to east.

2. Timing model
===============

write_timing_model was run in a session with one corner loaded, on a copy
of the func constraints without set_driving_cell. What it gives, and what
the script changes, is listed below.

* With the generated clocks on the tx_fclk pins, each tx_fclk[i] got
  rising_edge and falling_edge arcs whose related pin is tx_fclk[i]
  itself, which no SoC can use. The generated clocks are therefore deleted
  before the model is written. Each tx_fclk[i] then gets a rising_edge arc
  from core_clk (rise 468.3 ps at 1.44 fF for lane 2 at SS) and a
  falling_edge arc. The script joins the rising arc's rise tables and the
  falling arc's fall tables into one positive-unate combinational arc from
  core_clk, so that a generated clock on the pin takes its latency through
  the model.
* Each out<i>_* pin has a rising_edge arc from core_clk, and each inbound
  pin scalar setup_rising and hold_rising arcs against rx_fclk[i]. rst_n
  has arcs against core_clk and against rx_fclk[0] to [3]. test_mode and
  scan_en are held by case analysis and have no arc, nor does scan_clk.
  core_clk and each rx_fclk[i] carry min_clock_tree_path and
  max_clock_tree_path.
* The model is written without the SDC's derates, port loads and input
  delays, so its delays are nominal. Every arc holds one delay, the late
  one, which serves both setup and hold at the SoC.
* The tool writes the timing groups of a pin in a varying order and the
  summed area of the cells inside. The script sorts the groups and gives
  the outline's area (64,282.6 um2), so that a rebuilt model compares line
  by line.

The integration SDC of each mode and corner is written from the committed
solan_rpb_func_boundary.sdc or solan_rpb_shift_boundary.sdc, with every
clock at its pin. A budget that sign-off counts from a clock's mean arrival at the
registers is moved to the pin by that arrival, measured in the same
session with the driving cells in place. The arrivals of R4 are given
below.

==========  ========  ========  ========  ========  ========  ========
Corner      core_clk  rx_fclk0  rx_fclk1  rx_fclk2  rx_fclk3  scan_clk
==========  ========  ========  ========  ========  ========  ========
SS          372.4 ps  165.5 ps  154.8 ps  150.2 ps  150.3 ps  358.8 ps
FF          249.0 ps  98.6 ps   92.4 ps   90.0 ps   90.2 ps   237.6 ps
==========  ========  ========  ========  ========  ========  ========

3. Models against flat timing
=============================

At each corner the routed block (database, SPEF) and a wrapper holding one
instance of the model (its LEF and Liberty) were timed in OpenROAD under
the same integration SDC, with propagated clocks and no derates. Each
figure was taken port by port: the worst slack of each input against each
clock that captures it, the slack and the latest and earliest arrival of
each output, and the arrival of each tx_fclk[i] edge at its pin. A figure
is judged where a model can hold it, and the model must then lie within
10 ps of flat timing at every port.

The comparison gave the figures below. Flat and model are the worst value
of the group over all its ports and lanes, and difference is the largest
difference at one port (model minus flat). Slacks and arrivals are in ps.

================  ===================  ======  ======  ======  ======  ======  ======  ======
Group             Figure               SS      SS      SS      FF      FF      FF      Judged
                                       flat    model   diff    flat    model   diff
================  ===================  ======  ======  ======  ======  ======  ======  ======
in<i>             setup, rx_fclk[i]    465.7   466.3   +1.4    501.0   502.0   +1.1    yes
in<i>             hold, rx_fclk[i]     31.5    30.9    -1.0    22.5    21.8    -1.2    yes
rst_n             setup, core_clk      95.2    92.7    -2.4    205.0   202.8   -2.2    yes
rst_n             hold, core_clk       114.4   117.2   +2.8    74.5    77.5    +3.0    yes
rst_n             bound to rx_fclk     244.7   347.0   +102.2  315.9   378.6   +62.7   no
scan_in[0..3]     setup                271.3   274.4   +3.2    336.7   337.8   +1.7    yes
scan_in[0..3]     hold                 108.4   105.9   -2.6    65.2    64.0    -1.6    yes
scan_in[4..15]    setup                265.8   269.3   +4.6    339.1   340.0   +1.5    yes
scan_in[4..15]    hold                 62.9    61.2    -3.1    29.4    28.8    -0.8    yes
out<i>            latest arrival       525.1   520.8   -5.1    343.6   341.5   -2.7    yes
out<i>            earliest arrival     454.7   469.8   +18.8   291.1   299.9   +12.2   no
out<i>            setup, tx_fclk[i]    14.1    21.4    +8.3    28.0    31.6    +4.1    no
out<i>            hold, tx_fclk[i]     30.8    37.1    +9.1    33.8    36.5    +5.5    no
tx_fclk[i]        rise, latest         507.1   503.2   -4.0    331.4   329.5   -1.9    yes
tx_fclk[i]        rise, earliest       485.6   503.2   +17.6   319.0   329.5   +10.5   no
tx_fclk[i]        fall, latest         549.9   545.5   -4.3    353.7   351.4   -2.3    yes
tx_fclk[i]        fall, earliest       524.6   545.5   +20.9   338.0   351.4   +13.4   no
scan_out[0..3]    setup                154.3   159.2   +4.9    273.7   276.1   +2.4    yes
scan_out[0..3]    hold                 204.2   215.9   +11.8   112.6   118.3   +6.4    no
scan_out[4..15]   setup                167.5   172.3   +5.3    276.2   278.7   +3.1    yes
scan_out[4..15]   hold                 100.9   116.3   +18.6   50.7    59.3    +10.9   no
================  ===================  ======  ======  ======  ======  ======  ======  ======

The check passed, with the largest judged difference -5.34 ps
(scan_out[6], latest arrival at SS)::

    PASS views_check: every judged figure within 10.0 ps, the largest -5.34 ps (scan_out[6], arrival_latest at SS)

No port path starts or ends at a macro, so no figure of this section rests
on the SRAM's typical-only view.

The differences over a few ps have three causes.

* The model is written with an ideal edge at its clock pins, so that the
  clock port's driving cell is not counted into every arc. At the SoC (and
  in the wrapper) core_clk arrives with the slew of its BUFx4 driver,
  which slows the clock entry buffer by about 4 ps at SS and 2 ps at FF.
  Every delay from core_clk therefore reads up to 5.3 ps early in the
  model, the same for data and tx_fclk[i].
* The kit's Liberty gives each pin a range of capacitance, and flat timing
  takes its low end for early paths and its high end for late ones. Early
  arrivals are therefore 20 ps earlier than late ones at SS even without
  derates. The model keeps only the late delay, so its earliest arrivals
  are up to 18.8 ps (SS) and 12.2 ps (FF) late, and hold at the outputs
  reads optimistic. Between a lane's data and its tx_fclk[i] the common
  path cancels, and what remains leaves the model's lane window up to
  8.3 ps (SS) and 5.5 ps (FF) narrower than flat timing's on each side.
* rst_n is bound into each rx_fclk domain by set_max_delay with
  -ignore_clock_latency. Inside a model the check includes the rx_fclk
  tree, so the model reads 62.7 to 102.2 ps more slack than the bound.

With derates the model departs further from sign-off. The flat design
with the sign-off derates (5%, and 10% on the SRAMs) and the model with
5% on every arc gave the figures below, which were not judged.

================  ===================  ======  ======  ======  ======
Group             Figure               SS      SS      FF      FF
                                       flat    model   flat    model
================  ===================  ======  ======  ======  ======
in<i>             setup, rx_fclk[i]    451.3   465.8   493.1   501.7
in<i>             hold, rx_fclk[i]     19.9    30.5    15.9    21.6
out<i>            setup, tx_fclk[i]    -0.2    -28.1   19.4    -1.5
out<i>            hold, tx_fclk[i]     17.5    -12.9   26.1    3.9
================  ===================  ======  ======  ======  ======

Flat timing with derates reproduces R4's sign-off result on the outbound
lanes (-0.2 ps at out0_data[10] at SS). A derate does not scale the
model's setup and hold values, so the inbound checks read up to 14.5 ps
better than in flat timing. On the outbound lanes it scales the whole
clock-to-output and the whole tx_fclk[i] latency with no credit for their
common path, so every lane fails by up to 28 ps at SS. The outbound window
is therefore judged by the per-lane skew table, and the models serve the
SoC without derates on their arcs.

4. Failing trials
=================

The check was run on the bad inputs below, each in the build folder of
section 1, and failed each time with a non-zero exit from make.

=============================================  ============================================
Bad input                                      Result
=============================================  ============================================
SS model cut after half its lines              model session stopped: STA-0164, line 17888,
                                               syntax error. The comparison alone on the
                                               same file: library group not closed, 759
                                               sections missing
hold_rising group of in2_data[5] removed       FAIL, lacks in2_data[5] hold_rising
from the SS model                              rx_fclk[2], no model figure for its hold
tx_fclk[1] rise table raised by 30 ps in the   FAIL, tx_fclk1 latency_rise_max differs by
FF model                                       +28.11 ps
a figure line of the FF model figures made     FAIL, cannot parse the line, 10,165 figures
unreadable (12.3x)                             where the file says 10,166
=============================================  ============================================

After each trial the good file was put back and the check passed again.

5. Not checked
==============

The following items were not checked or stay open.

* The SPEF serves both corners with nominal RC, since the kit has no
  corner rules.
* The shift-mode SDCs were read once by hand, outside make, on the model
  wrapper and on the routed block at SS, with no warning. On the block
  every port but the clocks is constrained, and the worst port slacks
  without derates are 4,111.6 ps for setup and 90.8 ps for hold. The func
  model has no path from scan_clk, so shift timing at the SoC needs the
  netlist and SPEF.
* The LEF was read by the model session, which matched its pins to the
  model's, but it was not placed in an SoC floorplan, and the reach of the
  pins through the cover was not tried with a router.
* The netlist with supply pins was written, but not run through LVS.
* A step of make views runs again only when one of its inputs or its
  command changes, so a built view edited by hand stays until then.

6. Views of the release run R11
===============================

Run R11 built the views with ``make views`` inside make signoff, from its
own routed database, and ``make views-check`` compared the models with
flat timing at its end (Solan-RPB Closure Record, section 12). The steps
took the times below, with the two corners of a step side by side.

===============================  ========
Step                             Time
===============================  ========
Abstract, netlists, pin file     8 s
Extraction                       28 s
Timing model, SS and FF          76 s
Flat timing, SS and FF           146 s
Model timing, SS and FF          7 s
===============================  ========

The views equal those of run R10, from which the committed LEF, Liberty
models and pin file were taken, and the sign-off command's rebuilt check
held the committed files to R11's. The mean arrivals that head R11's
integration SDCs are given below.

==========  ========  ========  ========  ========  ========  ========
Corner      core_clk  rx_fclk0  rx_fclk1  rx_fclk2  rx_fclk3  scan_clk
==========  ========  ========  ========  ========  ========  ========
SS          290.2 ps  127.2 ps  114.9 ps  114.4 ps  121.2 ps  440.5 ps
FF          196.7 ps  81.4 ps   73.3 ps   73.1 ps   77.3 ps   302.5 ps
==========  ========  ========  ========  ========  ========  ========

The comparison of section 3, repeated on R11, gave the figures below in
the same form.

================  ===================  ======  ======  ======  ======  ======  ======  ======
Group             Figure               SS      SS      SS      FF      FF      FF      Judged
                                       flat    model   diff    flat    model   diff
================  ===================  ======  ======  ======  ======  ======  ======  ======
in<i>             setup, rx_fclk[i]    459.8   461.1   +2.8    498.8   499.6   +1.2    yes
in<i>             hold, rx_fclk[i]     25.1    22.9    -2.4    19.1    18.2    -1.3    yes
rst_n             setup, core_clk      82.8    83.7    +0.9    194.2   193.0   -1.2    yes
rst_n             hold, core_clk       106.9   106.3   -0.7    68.5    69.8    +1.3    yes
rst_n             bound to rx_fclk     196.9   312.5   +115.6  292.2   362.4   +70.2   no
scan_in[0..3]     setup                145.9   149.7   +4.2    273.8   275.4   +1.8    yes
scan_in[0..3]     hold                 194.3   190.4   -3.9    106.5   104.9   -1.7    yes
scan_in[4..15]    setup                198.1   203.8   +5.7    308.9   310.0   +1.9    yes
scan_in[4..15]    hold                 152.1   147.7   -5.4    78.7    76.9    -1.8    yes
out<i>            latest arrival       423.0   421.3   -2.6    270.9   270.1   -1.6    yes
out<i>            earliest arrival     371.2   387.6   +19.2   236.6   246.4   +11.8   no
out<i>            setup, tx_fclk[i]    23.7    31.9    +9.3    34.8    38.8    +5.3    no
out<i>            hold, tx_fclk[i]     22.1    28.1    +8.8    26.4    29.1    +4.9    no
tx_fclk[i]        rise, latest         411.1   409.5   -1.6    267.5   266.7   -0.8    yes
tx_fclk[i]        rise, earliest       380.5   399.0   +19.5   245.2   255.8   +12.0   no
tx_fclk[i]        fall, latest         448.7   446.6   -2.1    283.2   282.0   -1.1    yes
tx_fclk[i]        fall, earliest       413.1   434.9   +23.1   256.1   270.0   +15.8   no
scan_out[0..3]    setup                41.7    46.0    +4.2    215.7   218.1   +2.4    yes
scan_out[0..3]    hold                 305.1   323.8   +20.0   166.9   176.7   +11.7   no
scan_out[4..15]   setup                39.2    41.5    +2.8    211.4   212.8   +2.0    yes
scan_out[4..15]   hold                 172.7   189.8   +21.2   86.3    96.4    +12.2   no
================  ===================  ======  ======  ======  ======  ======  ======  ======

The check passed, with the largest judged difference +5.70 ps (scan_in[14],
setup at SS)::

    PASS views_check: every judged figure within 10.0 ps, the largest +5.70 ps (scan_in[14], setup@core_clk at SS)

The differences over a few ps have the causes given in section 3. The
model's earliest arrivals are up to 23.1 ps late, and between a lane's data
and its tx_fclk[i] the model's window is up to 9.3 ps (SS) and 5.3 ps (FF)
narrower than flat timing's on each side. The rst_n bound reads 70.2 to
115.6 ps more slack in the model. The derated comparison of section 3 and
the failing trials of section 4 were not repeated on R11, but on the
release 1.1 database (section 7).

7. Views of release 1.1
=======================

7.1 Build and check
-------------------

The 1.1 views were built by ``make eco-views`` from the ECO database of
run E1 (Solan-RPB Release 1.1 ECO Record), and the LEF, Liberty models and
pin file were committed under views/release_1_1 by ``make
eco-views-update``. The views check was then run on the same database
from a second, empty build folder, with 4 threads a session and two
sessions at once (5 min 26 s, on a machine busy with other runs). Every
view of the second build equals the first byte for byte, except for the
SPEF's date line.

The 1.1 LEF and pin file equal those of release 1.0, the four integration
SDCs equal 1.0's, and the Liberty models differ from 1.0's in values only,
by at most 0.03 ps. Every figure of the nominal comparison equals R11's of
section 6 to 0.1 ps, and the check passed with the same line::

    PASS views_check: every judged figure within 10.0 ps, the largest +5.70 ps (scan_in[14], setup@core_clk at SS)

7.2 Derated comparison
----------------------

The comparison with derates of section 3 gave the figures below on the
1.1 database, the worst over the four lanes. They were not judged.

================  ===================  ======  ======  ======  ======
Group             Figure               SS      SS      FF      FF
                                       flat    model   flat    model
================  ===================  ======  ======  ======  ======
in<i>             setup, rx_fclk[i]    444.5   460.7   490.0   499.4
in<i>             hold, rx_fclk[i]     11.5    22.7    11.4    18.0
out<i>            setup, tx_fclk[i]    9.2     -9.4    26.5    12.3
out<i>            hold, tx_fclk[i]     8.4     -11.8   18.4    3.2
================  ===================  ======  ======  ======  ======

Flat timing with derates reads +9.2 ps of outbound setup at SS, the
sign-off command's worst setup slack of the release. Against R4's table of section
3, flat timing is 3 to 9 ps worse on the inbound lanes and on outbound
hold, and 7 to 9 ps better on outbound setup. The derated model still fails
setup and hold on every outbound lane at SS (setup -2.8 to -9.4 ps, hold
-6.7 to -11.8 ps), for the causes given in section 3, and passes every lane
at FF. The outbound window therefore stays judged by the per-lane skew
table.

7.3 Failing trials
------------------

The four trials of section 4 were repeated on the 1.1 build folder, one at
a time, each with the same ``make views-check`` command. A damaged model is
an input of its corner's model timing step and not an output of any step,
so that step ran again on it. A damaged figure file is an output, so every
step was skipped and the comparison, which always runs, read it. Trial (a)
stops in the model session, so the comparison was also run alone on the cut
file.

=============================================  ============================================  ======
Bad input                                      Result                                        Exit
=============================================  ============================================  ======
SS model cut after half its lines              model session stopped: STA-0164, line 17888,  2
(17,887 of 35,775)                             syntax error. The comparison alone: library
                                               group not closed, 767 sections missing,
                                               FAIL, 12 faults
hold_rising group of in2_data[5] removed       FAIL, lacks in2_data[5] hold_rising           2
from the SS model                              rx_fclk[2], no model figure for its hold
tx_fclk[1] rise table raised by 30 ps in the   FAIL, tx_fclk1 latency_rise_max differs by    2
FF model                                       +29.20 ps
a figure line of the FF model figures made     FAIL, cannot parse the line, 10,165 figures   2
unreadable (28.64x)                            where the file says 10,166
=============================================  ============================================  ======

The exit status is make's. After each trial the good file was put back and
the check passed again with the line of section 7.1. Trial (c) reads +29.20
ps where R4 read +28.11 ps, since the good 1.1 model sits 0.80 ps early on
that figure against R4's 1.89 ps.
