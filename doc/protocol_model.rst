..  ===========================================================================
..  protocol_model.rst     Scoreboard protocol model checks
..  ===========================================================================

========================
Solan-RPB Protocol Model
========================

1. Models
=========

The credit, marker, stall and read-after-write rules of the Solan-RPB
Interface Specification (sections 3 to 7) are checked in two Murphi models
with the explicit-state checker rumur (v2025.02.02). The message model,
``model/rpb_messages.m``, holds the cores and the block as processes that
exchange packets, credits and answers, and a packet that a state does not
expect is an error. The pipeline model, ``model/rpb_pipeline.m``, holds the
writer and reader of the block cycle by cycle with all of their registers.
Both models are checked for ownership, data, order and deadlock at the
smallest size at which requests meet on one slot, one bank and one queue.

``make model`` builds and runs both in ``build/model/`` and fails when a
verifier reports an error or runs past 300 s. It runs outside CI. The
generated C is compiled with ``-O2 -mcx16`` and each verifier runs on two
threads. Idle fields (empty queue entries, a free reader, a free write
register) are undefined, so that they do not multiply the states.

2. Message model
================

2.1 Contents
------------

The block holds, for each lane, the unit queue, the request queue, the
credit counts, the lane-up flag, the producer position, the consumer
position in effect, the waiting consumer markers in arrival order, each
with its count of earlier requests not yet issued, and the reader. Each
core has a window of slots addressed as in section 7.2 of the Interface
Specification, scaled as in section 2.3 below. Each slot holds the
position and picture of the unit last written to it.

The model covers the following events.

* Start-up. Each rx side leaves reset at any time. A consumer marker sent
  before that is lost, and the core repeats its first consumer marker until
  it receives a credit. Lane 0 is granted one unit credit once it is up and
  sends the configuration, which takes effect at its queue head once every
  queue is empty and no burst is in flight. The lanes are then granted
  credits up to the configured limits.
* Credits. A credit is granted whenever credits held plus entries used are
  below the limit. A discarded packet frees its credit, which is granted
  again.
* Units. A unit takes its picture and row from the last producer marker and
  goes to one or two targets (section 7.1). Each target is written, waits or
  is dropped by the rule of section 7.2, independently of the other target,
  and the queue head leaves when both are done.
* Producer markers take effect at the queue head.
* Consumer markers take effect in the order in which they arrive. Each
  takes effect once every request that the lane delivered before it has
  been issued, at once when none is left. A marker that arrives while an
  earlier one is still waiting replaces it only when no request arrived
  between the two.
* Requests are checked against the consumer position in effect, which is
  then the last consumer marker that arrived before the request. A request
  is answered with an error word when outside the window, and otherwise
  waits until the producers of the first and last CTU rows have passed the
  last column. The words then return in raster order.

The block takes its internal steps (credit grant, marker at the head,
configuration, marker that may apply, request check) as soon as their
conditions hold. Writes and read bursts are separate events, so that they
interleave freely with the cores. The timing inside the block is the
subject of the pipeline model.

2.2 Cores
---------

Each core has a producer side and a consumer side on its lane. In every
picture the producer sends a marker at the start of its row, two units and
a column marker for each unit column, and at the end of its row the marker
of the next picture. The consumer fetches, for each decode column, the
upper part of its window (lower half of row R-1, upper half of row R) and
the lower part (lower half of row R, upper half of row R+1), then raises its
floor by one column without waiting for the answers. Each part spans two CTU
rows, so that each fetch checks two producers.

Four behaviours are added so that every rule is reached. Core 1 starts
each row with a configuration packet, which is discarded because of the
lane, and core 1 also starts each picture with a fetch outside its window.
Core 0 may decode its last column without fetches, so that it reaches the
next picture while units of the old picture for it are still queued, and
those targets are dropped. Core 2 may decode a column with its upper fetch
alone, so that one request can arrive between two consumer markers while
the first of them still waits.

The cores follow a wavefront. The producer of row q sends the first unit of
column x only once the producer of row q-1 has sent column x + LAG, and the
consumer of row R fetches for column x only once the consumer of row R-1 has
decoded column x + LAG. A consumer fetches REACH columns right of its decode
column. A producer sends a column marker after every MARKER_STEP columns.
The checked configuration has LAG 0, REACH 0 and MARKER_STEP 1. The cores
keep within one picture of each other, which is the scaled form of the
specification's three pictures.

2.3 Size
--------

The sizes of the design and of the message model are compared in the
following table.

=====================================  ==============  ===============
Quantity                               Design          Message model
=====================================  ==============  ===============
Cores (one CTU row each in the model)  4               3
Unit rows a CTU row                    16              2
Window rows                            32              4
Window columns                         16              2
Picture width, unit columns            up to 1920      3
Picture numbers                        modulo 8        modulo 4
Unit credits a lane                    1 to 4          1
Request credits a lane                 1 to 4          1
Waiting consumer markers a lane        up to 5         up to 2
Fetch height, unit rows                1 to 8          1 or 2
Fetch width, unit columns              1 to 8          1
=====================================  ==============  ===============

A fetch of the model spans two CTU rows, as a fetch of up to 8 rows does in
the design, and never three. Each waiting consumer marker has at least one
more earlier request than the one ahead of it, so a lane holds at most as
many waiting markers as it can have requests outstanding. In the design
these are the 4 request queue entries and the reader's request.

2.4 Left out
------------

The message model leaves out the following, each covered elsewhere or by
the bench.

* The elastic buffers, beats and packet assembly. A unit is one message.
* Credit pulses in flight, a reset in mid-traffic and the reset lengths.
  Only the start-up after reset is modelled.
* The resolution of 7-bit start coordinates (section 6.2) and the error
  answers for fetches outside the picture. Only fetches outside the window
  are modelled.
* Malformed packets, credit violations, units of column W or more and
  units before the first producer marker. The correct cores send none of
  them, and the block asserts that none arrives.
* Request tags. The request fields identify an answer.
* A fourth core and pictures with more CTU rows than cores.

It also leaves out the following.

* More than two waiting consumer markers. With one request credit, at most
  two requests are outstanding on a lane.
* Floor steps of more than one column. Each consumer marker raises the
  floor by one column or starts the next picture, and a request between two
  waiting markers, checked against an older position, gets no error answer
  in any reachable state (run M11p). A wrong marker rule is therefore seen
  only by the check position property of section 4. The pipeline model
  reaches the error answer with its two-column fetch (run P10p).

3. Pipeline model
=================

3.1 Tables and cycle
--------------------

The pipeline model executes one core_clk cycle a step. In each cycle each
lane can carry one beat (a producer packet or a consumer marker) and one
request, as section 4.1 allows. The model holds the following registers.

============================  ==============================================
Table                         Content
============================  ==============================================
Unit queue                    2 entries a lane, head seen by the writer
Request queue                 1 entry a lane, bypassed when empty
Reader                        idle, waiting for producers, or bursting,
                              with the request and its next word
Write registers               one a bank (2 banks a window), with the
                              producer, the unit and its wait count
Round-robin pointer           one a bank
Consumer floor                the position in effect
Waiting consumer markers      up to 2 in arrival order, each with its floor
                              and count of earlier requests
Producer progress             the column passed
Windows                       2 banks of 4 slots a core
============================  ==============================================

A cycle runs in the following order. Every stage reads the registers as
they were at the start of the cycle, except that a producer marker sees the
writes that took their bank in the same cycle.

#. The request at the reader is checked against the floor. A request is
   taken from the queue, or from the lane when the queue is empty, and its
   first word asks for its bank in the same cycle once its producers have
   passed its last column. A request behind a waiting consumer marker is
   held until that marker has taken effect.
#. Each bank does one operation. A read goes ahead of a write, except that
   a write that has lost the bank four times takes it. A word is read and a
   slot is written at the bank grant, so port order is data order.
#. Each write register that was empty at the start of the cycle takes a
   ready target of a queue head, producers in round-robin order. A target is
   ready when its column is below the floor plus the window width.
#. A unit head leaves the queue when every target is in a write register.
   A producer marker at the head takes effect only when no write register
   holds a write of its producer.
#. The oldest waiting consumer marker takes effect at the end of the cycle
   if it had no earlier request left at the start of the cycle, so at most
   one marker takes effect a cycle. A newly arrived marker counts the
   requests in the queue and the reader, including a request of the same
   cycle. It replaces the newest waiting marker when that marker has the
   same count, that is when no request arrived between the two, and
   otherwise queues behind it.
#. Arrivals enter the queues, and each lane is granted at most one credit of
   each kind, seen by the core in the next cycle.

3.2 Size and cores
------------------

The pipeline model has cores 0 and 1 on CTU rows 0 and 1, so that the lower
half of row 0 and the upper half of row 1 are written to both windows, a
window of 2 columns (bank x[0] holds one column), a picture 3 columns wide,
2 unit credits and 1 request credit a lane. Each consumer fetches the upper
part of its window one column wide, may repeat that fetch, and fetches the
lower part either one column wide or two columns wide (REACH 1), in either
order. A one-column fetch holds one bank for its whole burst, and the
two-column fetch reaches past the floor of the previous marker. Core 0 may
send its floor marker in the cycle of any fetch of its decode column and
leave the other part unfetched. Core 1 starts the picture with a fetch
outside its window. After a finished picture the model returns to its
start.

3.3 Left out
------------

The pipeline model leaves out configuration, lane start, drops, picture
overlap and stale words from an earlier picture, which the message model
covers. It also leaves out the elastic buffers, the SRAM and launch
latency after the bank grant, the outbound lane, and more than two waiting
consumer markers a lane.

4. Properties
=============

The following table gives each property and where it is checked.

==============  ===============================================  ==========
Property        Check                                            Models
==============  ===============================================  ==========
Ownership       At each write, the old word of the slot is       both
                neither at or above the consumer's floor nor in
                an outstanding fetch that has not read it yet.
Data            Each word at the core holds exactly the          both
                position and picture asked for.
Order           Each answer belongs to the oldest outstanding    both
                request, and its words come in raster order.
Marker order    A consumer marker takes effect only when no      both
                request sent before it is still outstanding.
Check position  Each request is checked against the last         both
                consumer marker that arrived before it. An
                invariant holds this for each request in the
                queue, and an assertion for the position used
                at the check.
Progress order  A producer's progress never counts before its    pipeline
                write reached the bank. It is checked through
                data, since a read after the progress must
                return the unit.
Credits         Credits held plus entries used stay within the   messages
                limit, and a core never sees more credits than
                its limit.
Promotion       A write never loses the bank more than four      pipeline
                times.
Deadlock        No reachable state has only transitions back to  both
                itself (rumur stuttering deadlock).
==============  ===============================================  ==========

5. Results
==========

5.1 Correct models
------------------

The correct models pass every property. The figures below are from one
``make model`` run on two threads, which took 6 min 52 s in all with the
generation and compilation of the verifiers. Each verifier finished within
the 300 s limit of ``make model``.

===============  ===========  ============  ========
Model            States       Rules fired   Time, s
===============  ===========  ============  ========
rpb_messages     9,238,529    55,698,116    191
rpb_pipeline     1,207,433    14,743,838    165
===============  ===========  ============  ========

5.2 Broken rules
----------------

Each property was seen to fail once on a copy of a model with one rule
broken. Only the correct models are kept. Where the first failure is an
internal check, the run was repeated with that check removed, so that the
failure at the ports is known too. The marker checks are the marker order
assertion and the check position invariant and assertion. The following
table lists the runs.

====  ========  =============================================  ==========================================  =======  =====
Run   Model     Broken rule                                    First failure                               States   Steps
====  ========  =============================================  ==========================================  =======  =====
M1    messages  Consumer marker applies at once                marker took effect before an earlier        75       9
                                                               request was issued
M2    messages  As M1, marker checks removed                   error answer to a request inside the        748      18
                                                               window
M2p   messages  As M2, ownership and error checks removed      word holds another position                 4322     28
M3    messages  Unit written while x < F + 3 (window 2)        slot overwritten inside the window          3277     21
M4    messages  Fetch does not wait for producers              word holds another position                 41       6
M5    messages  Fetch waits for the first CTU row only         word holds another position                 827      18
M6    messages  Error answer passes a busy reader              answer out of request order                 29091    42
M7    messages  Request checked before a marker that may       request checked against another             8945     30
                apply                                          consumer position
M7p   messages  As M7, marker checks removed                   error answer to a request inside the        68473    50
                                                               window
M8    messages  Target of a later consumer waits, no drop      deadlock                                    804635   88
M9    messages  Credit granted without counting used entries   credits and entries above the limit         38       6
M10   messages  A later consumer marker always replaces a      check position invariant                    473451   75
                waiting one
M11   messages  As M10, check position invariant removed       request checked against another             458860   76
                                                               consumer position
M11p  messages  As M11, check position assertion removed       none                                        9285789
P1    pipeline  Producer marker ignores its write registers    word holds another position                 80354    13
P2    pipeline  No write promotion                             write waited past its promotion             375507   13
P3    pipeline  Consumer marker applies at once                check position invariant                    52       4
P3p   pipeline  As P3, marker checks removed                   error answer to a request inside the        10369    11
                                                               window
P4    pipeline  Request behind a waiting marker not held       request checked against another             5075     12
                                                               consumer position
P4p   pipeline  As P4, marker checks removed                   error answer to a request inside the        14108    12
                                                               window
P5    pipeline  Every request held while any marker waits      deadlock                                    688002   15
P6    pipeline  Unit written while x < F + 3 (window 2)        slot overwritten inside the window          156241   14
P7    pipeline  Request of the marker's cycle counted after    check position invariant                    52       4
                it
P7p   pipeline  As P7, marker checks removed                   slot overwritten before its read was        12084    17
                                                               issued
P8    pipeline  Fetch waits for the first CTU row only         word holds another position                 11783    11
P9    pipeline  A later consumer marker always replaces a      check position invariant                    424      3
                waiting one
P10   pipeline  As P9, check position invariant removed        request checked against another             25341    9
                                                               consumer position
P10p  pipeline  As P10, check position assertion removed       error answer to a request inside the        16891    11
                                                               window
====  ========  =============================================  ==========================================  =======  =====

The verifier stops at the first error, and with two threads the number of
states explored before it and the trace vary from run to run. The kind of
failure does not.

M11p finds no error in its whole state space, for the reason given in
section 2.4. M1 to M2p reproduce review finding R3, and P1 reproduces
finding R4.

5.3 Decoder schedule and the R2 deadlock
----------------------------------------

The block keeps the stall rule of section 7.2, so whether the decoder makes
progress depends on the cores' schedule. The message model was run with the
correct block and the schedules in the following table. The runs at window
4 use a picture 5 columns wide, and the runs with a marker step a picture
4 columns wide, both without the discarded packet and the fetch outside the
window.

======  ===  =====  ===========  ==========  ==========  ========
Window  LAG  REACH  Marker step  Decode      Result      States
======  ===  =====  ===========  ==========  ==========  ========
2       0    0      1            two sides   pass        9238529
2       1    0      1            two sides   deadlock    20287
2       4    0      1            two sides   deadlock    2344
2       0    1      1            two sides   pass        348315
2       1    1      1            two sides   deadlock    3381
4       1    0      1            two sides   pass        8384944
4       2    0      1            two sides   deadlock    53904
4       1    1      1            two sides   pass        818604
4       1    2      1            two sides   deadlock    20511
2       0    1      1 (width 4)  two sides   pass        224531
2       0    1      2 (width 4)  two sides   deadlock    12380
2       0    0      1            one decode  deadlock    3160
======  ===  =====  ===========  ==========  ==========  ========

At both window widths the cores make progress exactly when 2 LAG + REACH is
less than the window width. The window is one CTU wide in the model as in
the design, so LAG 4 at window 2 is the two-CTU lag, and it deadlocks as
review finding R2 predicts. In the counterexample core 0 fetches the lower
part of its window at column 0, which waits for the producer of row 1. Its
floor marker waits behind that fetch. Producer 0 has sent columns 0 and 1
and stalls on the unit of column 2 (column 16 in the design), since the
floor of core 0 is still 0. Producer 1 sends column 0 only once row 0 has
passed column 4, which at width 3 is the whole row, so nothing moves. For
the design the condition reads 2 LAG + REACH < 16 in unit columns, where
REACH is how far right of its floor a consumer fetches before it raises the
floor. This is the condition of the Solan-RPB Design Specification, section
12, with S equal to REACH + 1 and rows R-1 and R+1 2 LAG columns apart. The
two-CTU lag of 32 columns does not meet it.

The same model shows two further conditions on the cores.

* With ONE_DECODE set, each core decodes one row at a time, so that its
  consumer side reads picture p-1 of its row while its producer side sends
  picture p. Each producer's units for its own core then wait for a consumer
  position that the core reaches only after it has sent the whole row, and
  all three producers stall at column 2 (column 16 in the design). The slot
  and stall rule therefore needs each core to read picture p of row R while
  the producers of rows R-1 to R+1 write it, that is to decode picture p+1
  of row R while picture p of the neighbouring rows is still being decoded.
* A producer that sends a column marker only every second column deadlocks
  with a consumer whose floor is odd. Producer 0 has passed column 1, the
  fetch of columns 1 and 2 waits for column 2, and the marker that passes
  column 2 is behind the unit of column 3, which stalls on floor 1.
  Section 7.2 of the Interface Specification lets a producer send the
  units of a CTU in any order, so its markers can pass only whole CTUs,
  which is a marker step of 16. The model did not check the other side of
  this condition, cores that raise floors only to multiples of the step.

6. Decisions for the specification
==================================

The models needed the following decisions, which the Interface
Specification should state. The section numbers are those of the Interface
Specification.

Decisions 2, 3, 4 and 8 are stated in the present Interface Specification
(sections 4.4, 6.4 and 7.4). The others are not.

#. Unit head and progress (sections 5.3 and 7.3). A unit leaves its queue
   head, and its entry is freed, once every target has been loaded into the
   write register of its bank or dropped. A producer marker at the head
   takes effect only when no write register holds a write of its producer.
   Section 7.3 states the outcome ("every earlier unit ... has then been
   written to every target bank") but not the rule, and section 5.3 leaves
   "finished with its unit" undefined. Without the rule a read returns the
   old word (run P1, finding R4).
#. Consumer marker before a later request (sections 4.4 and 6.2). A consumer
   marker takes effect before any request that the lane delivered after it
   is checked. If the floor register updates one cycle after the last
   earlier request is issued, the reader holds the next request for that
   cycle (one bubble). Without this a request is checked against the old
   floor and gets an error answer or wrong words (runs M7, M7p, P4 and
   P4p).
#. Consumer markers in order (section 4.4). Consumer markers take effect in
   the order in which they arrive, each once every request that the lane
   delivered before it has been issued. A marker that arrives while an
   earlier one is still waiting replaces it only when no request arrived
   between the two. Each request is then checked against the last marker
   that arrived before it. A marker that always replaces a waiting one
   checks the requests between the two against an older position (runs M10
   and P9), and a request inside the window then gets an error answer (run
   P10p). The block therefore needs a queue of waiting markers, each with
   its count of earlier requests, as deep as the requests that a lane can
   have outstanding. A waiting marker holds only the requests delivered
   after it. Holding every request while a marker waits deadlocks (run P5).
#. A request in the same cycle as a consumer marker (section 4.1). The
   request counts as delivered before the marker, and the marker waits for
   it (runs P7 and P7p). A core must therefore not send, in the cycle of a
   consumer marker, a request that relies on that marker's floor.
#. Error answers in order (sections 6.3 and 6.4). The sentence "The requests
   of one lane are answered in order" includes error answers. An error
   answer enters the read pipeline only after every word of each earlier
   request (run M6).
#. Read-after-write rows (section 6.3). The wait on the producers of CTU
   rows y0/16 and y1/16 is complete only because a request is at most 8 rows
   high and so spans at most two CTU rows. Waiting on one of them alone
   returns old words (runs M5 and P8).
#. Targets one at a time (section 7.2). Each target of a unit is written,
   waits or is dropped by its own consumer position, while the other target
   of the same unit waits. A target whose consumer is on a later position
   must be dropped. Waiting instead deadlocks (run M8). The stall check uses
   the consumer position in effect, never a waiting marker.
#. Write promotion (section 7.4). The wait count of a write register counts
   the cycles in which the write lost its bank to a read. After four such
   cycles the write takes the bank, so no write waits more than four cycles
   in its bank's write register (run P2). A write register is loaded again only in the cycle after its
   write took the bank, and a unit that arrives at an empty queue is seen by
   the writer in the next cycle. Neither is a bypass that the specification
   states.
#. Consumer positions never move back (sections 3 and 4.4). The ownership
   rule holds only if each core sends consumer markers in increasing
   position order. The specification does not say so, nor what the block
   does with a marker that lowers the floor.
#. Forward progress (Solan-RPB Design Specification, section 12). The block
   makes progress only when the cores meet the following conditions, which
   the models show as deadlocks when they are broken (section 5.3). The
   first two are the conditions of that section, the third is not stated
   there, and the fourth is section 3 of the Interface Specification.

   * Each core reads picture p of its row R while the producers of rows R-1,
     R and R+1 write it. A core that decodes one row at a time stalls at the
     first unit 16 columns beyond its own floor.
   * With a wavefront lag of LAG unit columns between neighbouring rows, and
     a consumer that fetches up to REACH columns right of its floor before it
     raises the floor, 2 LAG + REACH < 16. The usual two-CTU lag
     (LAG 32) fails, as review finding R2 found.
   * A producer sends a producer marker after every unit column, or the
     cores raise floors only to multiples of the marker step, which divides
     16.
   * The cores keep within three pictures of each other (section 3).

7. Bench cases
==============

Each counterexample becomes a bench case. The sequences below are given in
design coordinates. The model's window of 2 columns stands for 16 columns,
so the model's column F+2, which shares the slot of column F, is the
design's column F+16. The model's unit row 2q is the upper half of CTU row q
(unit rows 16q to 16q+7) and 2q+1 its lower half. Every case starts from a
configured block with the lanes of cores 0 to 2 up, consumers at picture 0
on their own rows with floor 0, and producers sending a producer marker
after every unit column. The following table lists the cases.

.. list-table::
   :header-rows: 1
   :widths: 6 12 42 40

   * - Case
     - Runs
     - Sequence
     - Expected
   * - BC1
     - M1 to M2p, P3
     - Core 0 fetches rows 0 to 7 of column 0 before producer 0 has passed column 0, then rows 12 to 19 of column 0, then sends floor 1. Producer 0 sends columns 0 to 16 of CTU row 0. Producer 1 sends column 0 of CTU row 1 last.
     - The marker waits for both fetches. The first fetch returns the units of column 0 with err clear. Column 16 is written only after producer 1 passes column 0, the second fetch is issued and floor 1 has taken effect.
   * - BC2
     - M3, P6
     - Core 0 is at floor 0. Producer 0 sends columns 0 to 16 of CTU row 0.
     - The unit of column 16 waits and producer 0 gets no further unit credit. A fetch of column 0 then returns column 0. After floor 1 the fetch of column 16 returns column 16.
   * - BC3
     - M4
     - Core 0 fetches rows 0 to 7 of column 0 before producer 0 sends anything.
     - No word until producer 0 passes column 0, then the units of column 0.
   * - BC4
     - M5, P8
     - Producer 0 passes column 0 and producer 1 has not. Core 0 fetches rows 12 to 19 of column 0.
     - No word until producer 1 passes column 0.
   * - BC5
     - M6
     - Core 1 fetches a column inside its window that waits for producer 2, then fetches outside its window.
     - The error word follows every word of the first fetch.
   * - BC6
     - M7, M7p, P4, P4p
     - Core 0 has fetches of column 1 and a floor marker waiting. It sends a marker for picture 1, floor 0, then a fetch of column 0. In the cycle form, core 0 sends floor 1 in the cycle in which its last fetch issues, and in the next cycle fetches columns 9 to 16.
     - The fetch after the marker returns data of picture 1, checked against the new position. In the cycle form the fetch of columns 9 to 16 returns data, not an error word.
   * - BC7
     - P7, P7p
     - Core 0 sends its last fetch of column 0 and floor 1 in the same cycle.
     - The marker waits for that fetch, and column 16 is not written before the fetch issues.
   * - BC8
     - P5
     - Core 0 sends a fetch and floor 1 in one cycle while its reader is busy.
     - Both complete. The marker does not hold the fetch.
   * - BC9
     - M8
     - Core 0 skips its last column and sends a marker for picture 1 while units of picture 0 for core 0 are still queued at producer 1.
     - Those targets are dropped, producer 1 keeps its credits, and core 0 reads picture 1 data.
   * - BC10
     - P1
     - Core 0 fetches rows 0 to 7 of column 0 twice, one column wide, so that bank 0 of window 0 is read while producer 1's unit of row 16, column 0, waits in its write register. Producer 1's marker for column 1 reaches its queue head. Core 0 then fetches rows 16 to 23 of column 0.
     - The words are producer 1's units. Producer 1's column marker takes effect only after that write has taken the bank.
   * - BC11
     - P2
     - Core 0 keeps bank 0 of window 0 busy with one-column fetches of even columns in every cycle while a write to that bank waits.
     - The write takes the bank after at most four lost cycles.
   * - BC12
     - LAG 4 (R2)
     - Producer 1 starts column x only after row 0 has passed x + 32. Core 0 fetches rows 0 to 7 and rows 12 to 19 of column 0 and sends floor 1. Producer 0 sends columns 0 to 16.
     - The block stalls. There is no answer for the waiting fetch, no unit credit to producer 0 beyond its queue, and no slot is overwritten. When producer 1 then sends column 0, every fetch returns correct data.
   * - BC13
     - ONE_DECODE
     - Each producer sends its row of picture 0 while its consumer stays at picture 0, floor 0, with no fetch.
     - Each producer stalls on the unit of column 16. No data is corrupted.
   * - BC14
     - Marker step 2
     - Producer 0 sends markers every second column. Core 0 at floor 1 fetches columns 1 to 16.
     - The block stalls on the unit of column 17. No data is corrupted.
   * - BC15
     - M10 to M11p, P9 to P10p
     - Before producer 0 has passed column 0, core 0 fetches rows 0 to 7 of column 0 and sends floor 1 in the same cycle. While that fetch waits, core 0 fetches rows 12 to 19 of columns 9 to 16 and sends floor 2 in the same cycle. Producers 0 and 1 then send columns 0 to 16.
     - The first fetch returns column 0. Floor 1 takes effect when it is issued, and the second fetch is checked against floor 1 and returns the units of columns 9 to 16, not an error word. Floor 2 takes effect only after the second fetch is issued.

BC12, BC13 and BC14 fail at the decoder level, not in the block. Each checks
that the block stalls without corrupting data.

7.1 Cycle sequence of BC10
--------------------------

The counterexample of run P1 is given cycle by cycle in the following
table, in design coordinates, because its timing decides the outcome. Lane
0 belongs to core 0 on CTU row 0 and lane 1 to core 1 on CTU row 1.

=====  ============================================  ==========================================
Cycle  Inputs                                        Block
=====  ============================================  ==========================================
1      lane 0 producer marker, row 0, column 0
2      lane 0 unit, rows 0 to 7, column 0
3      lane 0 unit, rows 8 to 15, column 0           window 0 bank 0 loads the first unit
4      lane 1 producer marker, row 1, column 0       first unit written, second loaded for
                                                     window 1
5      lane 1 unit, rows 16 to 23, column 0          second unit loaded for window 0
6      lane 0 producer marker, column 1              window 0 written, row 16 unit loaded for
                                                     window 1
7      lane 1 unit, rows 24 to 31, column 0          producer 0 has passed column 0, row 16
                                                     unit loaded for window 0 bank 0
8      lane 0 fetch rows 0 to 7, column 0, one       the fetch takes bank 0, the write waits
       column wide, and lane 1 producer marker,
       column 1
9      lane 0 the same fetch again                   producer 1's marker reaches its head and
                                                     must wait for the write, the write waits
10     lane 0 fetch rows 16 to 23, column 0, one     the fetch waits for producer 1, the write
       column wide                                   takes bank 0
11     none                                          producer 1's marker takes effect, and the
                                                     fetch then reads producer 1's units
=====  ============================================  ==========================================

With the broken rule the marker takes effect in cycle 9, the fetch of cycle
10 passes its wait at once, and its word of row 16 takes bank 0 ahead of
the waiting write, so it returns the old contents of the slot.

8. Running the models
=====================

``make model`` generates the C verifiers with
``rumur --threads 2 --deadlock-detection stuttering --value-type int16_t``,
compiles them with ``cc -O2 -mcx16`` and runs them. Each log is kept as
``build/model/<model>.log``. A schedule of section 5.3 is run by changing
the constants WINDOW, WIDTH, LAG, REACH, MARKER_STEP or ONE_DECODE at the
top of ``model/rpb_messages.m``. The runs without the discarded packet and
the fetch outside the window set DISCARDING and OUTSIDE to CORES. The
broken-rule runs of section 5.2 are edits of a copy of a model, each
changing the rule named in the table.
