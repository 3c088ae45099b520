..  ===========================================================================
..  interface.rst          Solan-RPB ports, formats and rules
..  ===========================================================================

=================================
Solan-RPB Interface Specification
=================================

1. Overview
===========

Solan-RPB takes finished reference units from four decode cores over four
inbound lanes and writes each unit into the sliding windows of the cores
that will fetch it. Each core then reads its own window over its outbound
lane at one 256-bit word per core_clk cycle. This document states what is
seen at every port, in every cycle, fully enough to verify the block from.

Lane i belongs to core i (i = 0 to 3). A core is a producer on its inbound
lane and a consumer on its outbound lane.

2. Ports
========

The block has the ports listed in the following table. Every inbound lane
port is sampled on the rising edge of its rx_fclk at the pins, and every
outbound lane port changes after the rising edge of core_clk.

================  =====  =========  ==========================================
Port              Width  Direction  Description
================  =====  =========  ==========================================
core_clk          1      in         core clock, 1.0 GHz
rst_n             1      in         synchronous reset, active low, core_clk
rx_fclk[i]        1      in         forwarded clock of inbound lane i
in<i>_data        64     in         beat data
in<i>_ctrl        8      in         beat control (section 4.1)
in<i>_req         24     in         read request (section 6.1)
tx_fclk[i]        1      out        forwarded clock of outbound lane i
out<i>_data       256    out        read word
out<i>_valid      1      out        read word valid
out<i>_tag        4      out        tag of the request being answered
out<i>_err        1      out        error answer
out<i>_credit     2      out        credit pulses (section 5)
test_mode         1      in         selects scan_clk at every clock root
scan_en           1      in         scan shift enable
scan_clk          1      in         scan shift clock, 200 MHz
scan_in           16     in         scan chain inputs
scan_out          16     out        scan chain outputs
================  =====  =========  ==========================================

In functional mode test_mode and scan_en are held at 0. test_mode may
change only while every clock is stopped low, and the block then keeps its
state. The test inputs select the clock at every clock root as shown in the
following table.

=========  =======  ======================  ==============================
test_mode  scan_en  Clock at every root     Ports
=========  =======  ======================  ==============================
0          0        core_clk or rx_fclk[i]  as this document states
1          0        scan_clk                as this document states, on
                                            scan_clk
1          1        scan_clk                scan shift
=========  =======  ======================  ==============================

With test_mode at 1 and scan_en at 0, scan_clk takes the place of core_clk
and of every rx_fclk[i], which are then ignored. Every inbound port is
sampled and every outbound port changes on the rising edge of scan_clk,
tx_fclk[i] follows scan_clk, and every rule of this document holds with
cycles counted in scan_clk. The scan ports and shift are described in the
Solan-RPB Design Specification, section 4.

3. Coordinates
==============

A unit is a 4x4 luma block with its two 2x2 chroma blocks. Its position is
a unit row y and a unit column x in the reference picture. A CTU row is 16
unit rows high, so CTU row q holds unit rows 16q to 16q+15. The picture is
W unit columns wide and H CTU rows high, both set by configuration.

CTU row q is produced and consumed by core (q mod 4). This assignment is
fixed, so a marker whose row does not belong to its lane is discarded
(section 4.6).

Pictures are numbered modulo 8. A position is the triple (picture, row,
column). Positions are ordered by picture, then row, then column. Two
picture numbers a and b compare by d = (a - b) mod 8. A value of 0 means
equal, 1 to 3 means a is later, and 4 to 7 means a is earlier. The cores
must never have positions more than three pictures apart.

4. Inbound lane
===============

4.1 Beat control
----------------

in<i>_ctrl is defined in the following table. A beat and a request can
travel in the same cycle.

====  ============  ======================================================
Bit   Name          Meaning
====  ============  ======================================================
0     beat valid    in<i>_data and bits 1 to 3 carry a beat
2:1   beat kind     0 unit, 1 producer marker, 2 consumer marker,
                    3 configuration
3     last          last beat of a packet
4     req valid     in<i>_req carries a read request
7:5   reserved      sent as 0 and ignored
====  ============  ======================================================

A packet is a sequence of beats of one kind that ends with a beat that has
last set. A unit is four beats. A marker and a configuration packet are one
beat each. Bits that a format leaves unused are sent as 0 and ignored.

4.2 Unit
--------

The unit's 240 data bits are carried as shown below. Beats 0 to 2 carry 64
data bits each. Beat 3 carries the rest and the unit's position.

=====  =========  ==================================================
Beat   in_data    Content
=====  =========  ==================================================
0      63:0       data[63:0]
1      63:0       data[127:64]
2      63:0       data[191:128]
3      47:0       data[239:192]
3      51:48      unit row within the CTU row, y[3:0]
3      62:52      unit column x (0 to W-1)
3      63         reserved
=====  =========  ==================================================

The CTU row and picture of a unit are those of the producer's last
producer marker. The unit row is therefore y = 16q + y[3:0], where q is
that marker's row.

The word stored for a unit is 256 bits. Bits 239:0 are the data bits, and
bit 240+j is the odd parity of data[15j+14:15j], for j = 0 to 15, so each
16-bit group of data and parity has an odd number of ones. An all-zero
word, such as a bank read before it was written or a read bus held low,
therefore fails the cores' parity check. Error answers keep out<i>_data at
zero (section 6.3) and idle outputs keep their rule (section 6.5), since
out<i>_valid and out<i>_err tell the core what a word is. Release 1.0
stored even parity (section 11).

4.3 Producer marker
-------------------

A producer marker states that the producer has sent every unit of CTU row
q, picture p, whose column is below c. It also sets the row and picture of
the units that follow it on the lane.

=======  ==========================================
in_data  Field
=======  ==========================================
6:0      CTU row q
9:7      picture p
20:10    column c (0 to 2047, a value of W or more
         means the whole row has been sent)
=======  ==========================================

4.4 Consumer marker
-------------------

A consumer marker states that the consumer now reads around CTU row R of
picture p, and will read no unit column below its floor F.

=======  ==========================================
in_data  Field
=======  ==========================================
6:0      CTU row R
9:7      picture p
20:10    floor F (unit column)
=======  ==========================================

The consumer's window is unit rows 16R-8 to 16R+23 and unit columns F to
F+15. A consumer marker takes no credit and never waits behind a unit. It
takes effect only once every read request that the lane delivered before
it has been issued (section 6.4). Consumer markers take effect in the order
in which they arrive. A marker that arrives while an earlier one is still
waiting replaces it only when no request arrived between the two. A
request that arrives after a consumer marker is checked against that
marker's position. The first consumer marker after reset also brings the
lane up (section 5.2).

4.5 Configuration
-----------------

The configuration packet is accepted on lane 0 only, and only while the
block is unconfigured.

=======  ==========================================
in_data  Field
=======  ==========================================
10:0     picture width W in unit columns (1 to 1920)
17:11    picture height H in CTU rows (1 to 127)
19:18    unit credit limit minus 1 (1 to 4 credits)
21:20    request credit limit minus 1 (1 to 4)
=======  ==========================================

The configuration takes effect when it reaches the head of lane 0's unit
queue. Until then the block is unconfigured. To change the configuration,
rst_n is applied, which resets the cores' link state too.

4.6 Discarded packets
---------------------

The block discards a packet in each of the following cases. A discarded
packet changes nothing but the credit count.

* Its beats do not all have one kind, a unit has other than four beats, or
  a marker or configuration packet has more than one beat. The packet ends
  at the next beat with last set.
* A configuration packet arrives on lane 1, 2 or 3, or after the block has
  been configured.
* A unit or producer marker arrives while the block is unconfigured.
* A marker's row is not congruent to the lane number modulo 4.
* A packet that takes a credit arrives when the lane holds none (a credit
  violation). The credit count is unchanged.

A packet that takes a credit is a credit violation whenever the lane holds
no credit as its last beat arrives, whatever else is wrong with it. Any
other discarded packet that takes a credit hands its credit back to the
block, which grants it again (section 5). A packet's kind is the kind of
its first beat, and every discard is decided when its last beat arrives.

A request that arrives when the lane holds no request credit is dropped
without an answer, and the credit count is unchanged.

The following units are accepted and later dropped at the head of the
queue without being written. Their queue entries are freed as usual.

* A unit whose column is W or more.
* A unit that arrives before its lane's first producer marker after reset.

5. Credits
==========

5.1 Credit pulses
-----------------

out<i>_credit[0] pulses for one cycle for each unit credit granted, and
out<i>_credit[1] for each request credit. Units, producer markers and
configuration packets take one unit credit each. Requests take one request
credit each. Consumer markers take none.

5.2 Grants
----------

For each lane the block counts the credits held (granted and not yet used
by an arriving packet) and the entries used (unit queue entries, or request
queue entries). It grants a credit of a kind in every cycle in which held
plus used is below that kind's limit, one of each kind a cycle at most.

A lane is up once a consumer marker has arrived on it since reset. No
credit is granted to a lane that is not up. A core must repeat its first
consumer marker until it receives a credit, since a marker sent while the
core's link or the block's inbound side is still in reset is lost.

The limits are as follows.

* Unconfigured, lane 0 has a unit limit of 1, for its configuration
  packet. Every other limit is 0.
* Configured, every lane has the configured unit and request limits.

5.3 Returns
-----------

A unit queue entry is freed when the writer has finished with its unit
(section 7), or when its marker or configuration has taken effect. A
request entry is freed when the reader takes the request. The freed
entry's credit is then granted again under the rule above.

6. Read requests
================

6.1 Request format
------------------

in<i>_req is defined in the following table.

======  =========================================================
Bits    Field
======  =========================================================
3:0     tag
6:4     width minus 1, in unit columns (1 to 8)
9:7     height minus 1, in unit rows (1 to 8)
16:10   start unit row, low 7 bits
23:17   start unit column, low 7 bits
======  =========================================================

6.2 Resolving the start
-----------------------

The block resolves each 7-bit start coordinate to the full value that is
congruent to it modulo 128 and lies from centre - 64 to centre + 63. The
centre is 16R+8 for rows and F+8 for columns, where R and F are the
consumer's row and floor when the request is checked.

A core must send to the frame store itself every fetch whose start lies
more than 48 unit rows above or below its window, or more than 48 unit
columns left or right of it. Within that distance the resolved start is
exact.

6.3 Answer
----------

Let the block cover unit rows y0 to y1 and columns x0 to x1. The request is
inside the window if all of the following hold. Otherwise it is answered
by one word with out<i>_err set, out<i>_data zero and its tag.

* 16R-8 <= y0 and y1 <= 16R+23.
* F <= x0 and x1 <= F+15.
* 0 <= y0, y1 <= 16H-1 and x1 <= W-1.

A consumer whose row R is H or more must send no request that is inside
its window, since no unit is written to it.

A request inside the window waits until every producer of the CTU rows
y0/16 and y1/16 has passed column x1. A producer of row q, picture p, has
passed column x when its position is later than (p, q, x), that is, when
it is on a later picture or row, or on that row with a column above x.
Then the block returns the (y1-y0+1)(x1-x0+1) words in raster order (rows
from y0 down, and in each row columns from x0 right), each with
out<i>_valid set, out<i>_err clear and the request's tag. A word can be
held back by a bank conflict, in which case out<i>_valid is low for that
cycle.

The requests of one lane are answered in order, error answers included, so
an error word never passes an earlier burst. Words of different lanes are
independent.

6.4 Issued
----------

A request is issued when its last word has been read from its bank, or
when its error answer has been sent to the read pipeline. A consumer
marker waits only for requests that arrived before it. A request that
arrives in the same cycle as a consumer marker counts as earlier.

6.5 Idle outputs
----------------

While out<i>_valid is low, out<i>_data, out<i>_tag and out<i>_err hold the
values of the last word. From the first core_clk edge that samples rst_n
low, every outbound lane port but tx_fclk[i] is 0. tx_fclk[i] follows
core_clk in every cycle, reset or not.

7. Writes
=========

7.1 Targets
-----------

A unit of CTU row q, picture p, at unit row y = 16q + y[3:0] and column x
has the following targets. Each is a core, with the position (p, R) at
which that core needs the unit.

========================  ===========  ====================
Condition                 Core         Row needed, R
========================  ===========  ====================
always                    q mod 4      q
y[3:0] < 8 and q >= 1     (q-1) mod 4  q-1
y[3:0] >= 8 and q+1 < H   (q+1) mod 4  q+1
========================  ===========  ====================

Every unit has one or two targets.

7.2 Slot and stall
------------------

A unit goes to bank x[0] of the target's window, at address
{y[4:0], x[3:1]}. For each target, with the target core's consumer at
(p_c, R_c) and floor F, the writer does the following.

* If (p_c, R_c) is earlier than (p, R), or the core has sent no consumer
  marker since reset, the unit waits.
* If (p_c, R_c) equals (p, R), the unit is written once x < F + 16, and
  waits until then.
* If (p_c, R_c) is later than (p, R), that target is dropped.

Each target is written, waits or is dropped on its own, and the check uses
the consumer position in effect, never a consumer marker that is still
waiting. A producer whose queue head waits stalls, so units and markers
behind it wait too. The writer serves each bank once a cycle and takes
producers in round-robin order at each bank.

A producer sends the units of a CTU row CTU by CTU from left to right, in
any order within a CTU, so a unit at column x+16 never comes before the
unit at column x. A consumer never lowers its floor while it stays at one
picture and row, and never moves to an earlier picture or row. A producer
never moves its position back. The block checks none of these rules.

7.3 Progress
------------

The writer is finished with a unit when each of its targets has been
written into its bank input register or dropped. Only then is the unit's
queue entry freed. A producer marker takes effect when it reaches the head
of its lane's queue, so every earlier unit of that producer has then
reached every target bank or been dropped. A read that is issued after a write has been
accepted at its bank returns the written word.

7.4 Bank order
--------------

Each bank does one read or one write a cycle, and a read takes the bank
ahead of a write. The writer offers each bank one write at a time, from
the second cycle after the bank took the write before it. A write that has
been offered and refused in four cycles takes the bank in the next cycle.

Up to three producers write one core's window: the producer of the row
above the core's row (its lower half), the core's own producer, and the
producer of the row below (its upper half). Their writes never share an
address, so the outcome does not depend on their order. Each bank takes
their writes in round-robin order. After a write of one producer, the bank
takes the next ready write in the order above, own, below, starting after
that producer. A ready write therefore waits for at most one write of each
other producer at its bank, and a bank for which a read waits in every
cycle takes one write in every six cycles while writes of two or more
producers are ready for it.

7.5 Requests that meet
----------------------

The following table gives the outcome wherever two requests can meet on
one address or resource.

===================================  =========================================
Meeting                              Outcome
===================================  =========================================
Two units for one slot of one        Cannot happen. A window holds 32
window                               distinct rows, and column x+16 waits for
                                     the floor to pass x.
A read and a write at one bank in    The read goes first, unless the write has
one cycle                            been refused in four cycles.
A read and a write of one address    Cannot happen. The read waits for the
                                     write, and a later write of that slot
                                     waits for the floor, which waits for the
                                     read to be issued.
Writes of two producers at one bank  Round-robin. The order is free.
A consumer marker and an earlier     The marker waits until the request is
request of its lane                  issued.
A consumer marker and a later        The marker does not wait for it.
request of its lane
A unit and a configuration           The unit is discarded while unconfigured.
===================================  =========================================

8. Resets
=========

rst_n is the only reset. It is synchronous to core_clk and active low. It
resets the core_clk domain directly, and each rx_fclk domain through a
two-stage synchronizer of its lane.

rst_n must stay low for at least 16 core_clk cycles, with core_clk and
every rx_fclk running. That covers the rx synchronizers (up to 4 cycles),
the elastic-buffer pointer synchronizers (3 cycles) and the read pipeline
(5 cycles).

During reset and until the lane's inbound side has left reset, the lane
accepts no beat and no request. Counting the rising edges of rx_fclk[i]
from the first one at which rst_n is high, a beat or request that lane i
samples at edge 1 or 2 is lost, and the lane accepts from edge 3 on. rst_n
is not timed against rx_fclk[i], but the constraints bound its path from
the pin to the first stage of the lane's reset synchronizer to 500 ps,
setup included. When rst_n rises at its pin less than 500 ps before a
rising edge of rx_fclk[i] at its pin, the count can therefore start one
edge later. The core side of a lane ignores the elastic buffer until its
write side has left reset, which is at most 7 core_clk cycles after rst_n
rises. Every credit, queue, position, window content and the configuration
are lost in a reset.

9. Read latency and throughput
==============================

The latency of a request is the number of core_clk rising edges after the
rx_fclk edge that samples the request at the pins, up to and including the
edge that launches its first word at the pins. Without a bank conflict and
with an empty request queue it is at most 11. The stages are shown below
for rx_fclk and core_clk in phase.

====  ======================================================
Edge  Stage
====  ======================================================
0     rx capture register samples in<i>_req (rx_fclk)
1     elastic-buffer entry written (rx_fclk)
2     write pointer, synchronizer stage 1
3     write pointer, synchronizer stage 2
4     elastic-buffer read register
5     request check, bank arbitration, bank input register
6     SRAM samples address and chip enable
7     bank select, read data register
8     launch register at the pins
====  ======================================================

A late rx_fclk phase adds up to one cycle, and a late resolution of the
first synchronizer stage one more, for at most 10.

The read throughput is stated for the following traffic, with W = 48,
H = 4 and both credit limits at 4. Each core produces its CTU row at one
unit every 16 cycles, with a producer marker after each column. Each core
keeps its floor 10 columns behind the first column that the slowest
producer of its window has not passed. It sends 5 x 5 unit fetches as fast
as its request credits allow, only of units that the producer markers sent
so far have passed. Each lane then returns at least 780 words per 1,000
cycles over the 8,000 cycles that begin 3,000 cycles after the traffic
starts. Every one of those cycles counts, including those in which a
request waits for a producer marker that has been sent but has not yet
taken effect.

10. Elastic buffer
==================

Each inbound lane has an elastic buffer of E = 7 entries. Its read side
drains one entry a cycle and is never stalled, so its occupancy stays at
the pointer synchronizer latency of about 4 entries. The rx_fclk phase
may therefore wander over a range of E - 4 cycles, peak to peak, without
loss. Wander that moves rx_fclk later uses no entries but adds its delay
to the read latency of section 9.

11. Revisions
=============

The releases differ at the ports as the table below shows. Release 1.2
added spare cells only, so its behaviour is that of 1.1.

=======  ==============================================================
Release  Change
=======  ==============================================================
1.0      bit 240+j is the even parity of data[15j+14:15j], so each
         16-bit group of data and parity has an even number of ones
1.1      bit 240+j is the odd parity of data[15j+14:15j], so each
         16-bit group of data and parity has an odd number of ones
1.3      consumer markers take effect in the order in which they arrive
         (section 4.4). Up to 1.2 a marker that arrived while an earlier
         one waited replaced it, so a request between the two was checked
         against the marker before the earlier one
=======  ==============================================================
