=====================================================
Dombay-FXR 400G FlexO-x-DSH receive frame parser
=====================================================

1. Design
=========

Dombay-FXR is the receive frame parser of a 400G FlexO-x-DSH interface in
ASAP7 at a 1.0 GHz core clock. It takes the four decoded lanes of the oFEC
decoder, one per FlexO instance, and delivers four OTUC slices of 128-bit
words to the OTN framer. Each lane is 160 bits plus valid with its own
forwarded clock.

The lane logic is one hardened partition, ``fxr_lane``, placed four times
as ``u_lane0`` to ``u_lane3`` in the top level ``fxr_top``. A partition
captures its lane, crosses it into the core clock through a flip-flop FIFO,
finds the 10-bit symbol boundary, locks the instance's alignment markers,
strips markers and padding and packs the payload into 128-bit words. The top
deskews the four instances in SRAM buffers, de-interleaves their words into
slice order, re-expands the compacted tributary slots with an 80-entry slot
map, inserts fill for unused slots and drives the four slices. An AHB-Lite
slave holds the map, lock status and error counters.

The planned size is about 24,000 cells per partition and 17,000 cells of top
logic, 113,000 placed cells in all, with 16 SRAMs.

This specification covers Release 1.3 and names the behaviour of Release
1.2 wherever the two differ. Release 1.3 drops a lane's lock at the fourth
AM error in a row instead of the third (section 4.4). Its register block
holds any loss of lock in ``STATUS.LOST`` until the next snapshot and reads
revision 0x02 in ``ID`` (Dombay-FXR interface and registers, section 5.3).
Release 1.5 mends two faults of the 1.3 function at the 1.25 GHz grade: a
false skew overflow at start and a read answer cleared by a core reset
(section 15).

2. Frame format
===============

2.1 Bit order
-------------

Each lane is a serial stream cut into 160-bit words. Bit ``i`` of the lane
word captured on forwarded-clock cycle ``n`` is stream bit ``160n + i``, so
bit 0 is the earliest. A symbol is 10 bits, and a frame's symbol ``k``
occupies stream bits ``10k`` to ``10k + 9`` counted from the frame start,
with its bit 0 first. A frame may start at any bit of a lane word. Once the
lane is aligned, frame bit ``b`` is bit ``b mod 160`` of aligned word
``b div 160``.

2.2 Frame and multiframe
------------------------

The frame parameters are listed in the table below.

=============================  ============================================
Item                           Value
=============================  ============================================
Frame length                   65,792 symbols, 4,112 aligned lane words
Alignment marker (AM)          symbols 0 to 95, aligned words 0 to 5
Padding (PAD)                  symbols 96 to 127, aligned words 6 and 7
Payload                        symbols 128 to 65,791, 656,640 bits
Packed payload words           5,130 words of 128 bits per frame
Multiframe                     an even frame then an odd frame
Compacted words a multiframe   41,040 (4 instances x 2 frames x 5,130)
Lane rate                      664 MHz x 160 bits = 106.24 Gb/s
=============================  ============================================

Packed word ``j`` of a frame (``j`` = 0 to 5,129) holds payload bits
``128j`` to ``128j + 127``, which are frame bits ``1280 + 128j`` onward.
Bit ``b`` of the packed word is payload bit ``128j + b``.

2.3 Alignment marker
--------------------

The AM fields are given in the table below. Bits are frame bits, LSB first.

=================  ============  ==========================================
Field              Frame bits    Content
=================  ============  ==========================================
Signature          0 to 39       ``40'h3A_C5F6_2897``, bit 0 of the value
                                 is frame bit 0
Instance           40 to 41      FlexO instance number, 0 to 3
Parity             42            0 in the even frame, 1 in the odd frame
Reserved           43 to 959     zero when sent, ignored when received
PAD                960 to 1279   zero when sent, ignored when received
=================  ============  ==========================================

2.4 Instances and slices
------------------------

The four instances carry one compacted stream, word by word in turn.
Compacted word ``k`` of a multiframe (``k`` = 0 to 41,039) is packed word
``k div 4`` of instance ``k mod 4``, counted from the first payload word of
the even frame. Packed word ``w`` of an instance's multiframe is word ``w``
of its even frame for ``w`` < 5,130 and word ``w - 5,130`` of its odd
frame otherwise.

The output is four full OTUC slices. An output cycle carries slot ``t``
(0 to 19) of all four slices, and slot cycles repeat 0 to 19. The slot map
holds one in-use bit for each (slice, slot). At each slot ``t`` the in-use
slots take the next compacted words in slice order 0 to 3, and a slot not
in use carries fill. A multiframe holds ``41,040 / N`` slot cycles, where
``N`` is the number of in-use slots, so ``N`` must divide 41,040. The slot
counters restart at slot 0 with the first compacted word of every
multiframe. Sub-rates follow from the map alone: 40 slots give 200G, 60
give 300G and 80 give 400G.

2.5 Lane valid pattern
----------------------

A lane carries a valid word on a share ``N / 80`` of its forwarded-clock
cycles. Over any run of ``W`` consecutive forwarded-clock cycles the number
of valid cycles must not exceed ``W x N / 80 + 24``. This bounds the
backlog that a burst leaves in the deskew buffers to 30 packed words, which
together with 100 ns of lane skew fits the 128-word buffer at every rate
(section 7.2). At 400G every cycle is valid.

3. Clocks, resets and modes
===========================

3.1 Clocks
----------

The design has six clock roots and two modes, listed in the table below.

===========  ==============  ==================  ===========  ============
Clock        Top port        Partition port      Func period  Shift period
===========  ==============  ==================  ===========  ============
Core         ``core_clk``    ``core_clk``        1.000 ns     10 ns
Lane i       ``lclk0..3``    ``lclk``            1.506 ns     10 ns
Bus          ``hclk``        none                2.500 ns     10 ns
===========  ==============  ==================  ===========  ============

The 1.25 GHz grade of Release 1.4 runs ``core_clk`` at 0.800 ns and keeps
the other clocks (section 13). The three clock groups are asynchronous to
each other, and the four lane clocks are asynchronous to each other. Each
lane clock runs at 664 MHz with at most 100 ppm of error. Every crossing is
bounded by
``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``.

The modes are ``func`` and ``shift``. In ``shift``, ``scan_mode`` and
``scan_en`` are 1, every clock runs at 100 MHz, and the reset synchronizers
are bypassed so that the reset ports reach the flip-flops directly.

3.2 Reset ports
---------------

Every reset port is active low and every functional flip-flop takes its
reset synchronously. The reset ports are handled as follows.

==============  =========  ================================================
Port            Domain     Handling
==============  =========  ================================================
``core_rst_n``  core       both edges through a two-stage synchronizer
``lrst<i>_n``   lane i     both edges through a two-stage synchronizer in
                           the lane clock, and a second one in the core
                           clock
``hresetn``     bus        the bus logic is in reset while ``hresetn`` and
                           its two-stage synchronized copy are both low, so
                           reset is entered two cycles late and left at
                           once; the core has its own synchronized copy
==============  =========  ================================================

Because assertion also passes a synchronizer, no flip-flop and no clock-gate
enable ever samples a reset edge that is asynchronous to its clock. Every
clock gate in front of flip-flops has its enable forced on while its
domain is in reset; the SRAM port gates, with no flip-flop behind them,
open only with their port enables (section 10).

3.3 Minimum reset lengths
-------------------------

Each reset must be held low for at least the cycles below, counted on
running clocks. A clock that stops during a reset does not count the cycles
while stopped.

==============  ===========================================================
Port            Minimum low time
==============  ===========================================================
``core_rst_n``  16 cycles of ``core_clk``
``lrst<i>_n``   16 cycles of ``lclk<i>`` and 16 cycles of ``core_clk``
``hresetn``     8 cycles of ``hclk`` (20 ``core_clk`` cycles follow, 25 at
                0.8 ns)
==============  ===========================================================

The counts hold at both grades of ``core_clk`` (section 13.5).

3.4 Reset of one domain alone
-----------------------------

The effect of each reset on its own is given below. No port accepts a
transfer while the logic behind it is in reset.

Core reset.
  Every core-domain register is cleared. Each lane FIFO is emptied by the
  two-sided clear of section 4.3, and every lane returns to hunting. The
  active slot map becomes invalid and the output stays stopped, with
  ``STATUS.MAP_VALID`` low, until a new commit is accepted. A pending
  commit is cancelled (``COMMIT.CANCELLED`` is set) and a ``COMMIT`` write
  while the core is in reset ends with an ERROR response. Bus reads and
  writes of core-domain registers end with an ERROR response while the core
  is in reset. Counters restart from zero.

Lane reset.
  The lane's capture and write side are cleared. The core side takes it as
  an immediate loss of lock of that lane (counted), empties the FIFO by the
  two-sided clear, and the top stops the output and flushes its buffers. The
  other lanes keep their lock. In Release 1.3 the loss of a locked lane also
  sets ``STATUS.LOST``. A lane reset of a lane that is not locked gives no
  ``st_lock_lost`` and counts nothing. The output restarts at the next
  multiframe that all four instances hold after the lane locks again.

Bus reset.
  The bus registers (shadow maps, ``COMMIT`` status bits) return to their
  reset values. Traffic, the active maps, lock, the core counters and
  ``STATUS.LOST`` are untouched. A pending commit is either completed whole
  by the core or cancelled, never torn or started by the reset. The slave
  serves a transfer in the first ``hclk`` cycle after ``hresetn`` rises.

4. Partition ``fxr_lane``
=========================

4.1 Units
---------

The units follow the data flow from west to east.

======================  ===========  =====================================
Unit                    Clock        Function
======================  ===========  =====================================
``fxr_lane_capture``    lclk         161 capture flip-flops at the west
                                     pins; the 160 data flip-flops are
                                     gated by the lane valid, the valid
                                     flip-flop is not
``fxr_lane_fifo``       lclk, core   ``FIFO_DEPTH`` x 160 flip-flop FIFO,
                                     cyclic Gray pointers, one clock gate
                                     per entry, the two-sided clear
``fxr_lane_hunt``       core         signature compare at all 160 bit
                                     offsets, pipelined
``fxr_lane_lock``       core         frame counter, AM check, lock and
                                     loss of lock, instance and parity
``fxr_lane_align``      core         160-position shifter on a 320-bit
                                     window
``fxr_lane_pack``       core         AM and PAD removal, 160-to-128
                                     gearbox, frame-start and parity tags
``fxr_lane_reset``      lclk, core   reset synchronizers of both domains
                                     and the core-clock view of the lane
                                     reset
======================  ===========  =====================================

4.2 Capture and FIFO
--------------------

The capture flip-flops take ``lane_data`` and ``lane_valid`` on the rising
edge of ``lclk``. A captured valid word is written into the FIFO on the next
``lclk`` edge, and words without valid are dropped. The FIFO holds
``FIFO_DEPTH`` words (6 to 12, chosen after the first synthesis). Its
pointers count modulo ``2 x FIFO_DEPTH`` in a cyclic Gray code made of the
middle ``2 x FIFO_DEPTH`` codes of the reflected Gray code of the next
power of two, so exactly one bit changes at every step including the wrap.
Each pointer crosses to the other clock through a two-stage synchronizer.

The core side reads at most four words in any five consecutive core cycles,
which keeps the gearbox from overrunning (160 x 4 = 128 x 5). Because a lane
writes at most 0.664 words per nanosecond and the core reads up to 0.8, the
FIFO cannot overflow while both sides run.

4.3 Two-sided clear
-------------------

After a lane reset or a core reset, each side holds the FIFO empty until the
other side reports, through a synchronizer, that it has cleared on its own
clock. The core side raises a clear request, held while its own reset or the
lane reset (seen through the core-clock synchronizer) lasts and until the
write side acknowledges. The write side, on seeing the request, holds its
pointer at zero, writes nothing and raises its acknowledge. The core side
then drops the request, the write side drops the acknowledge and starts
writing, and the core side resumes reading when it sees the acknowledge
fall. A lane reset seen by the core restarts the handshake. If ``lclk``
stops during a lane reset, the core side waits in the handshake until the
clock runs again and the write side has cleared.

Words captured before the clear ends are dropped. Every word captured from
the 16th ``lclk<i>`` cycle after ``lrst<i>_n`` and ``core_rst_n`` are both
high is kept.

4.4 Hunt and lock
-----------------

The hunt searches the 320-bit window made of the newest FIFO word above the
previous one for the signature at each bit offset 0 to 159, and takes the
lowest matching offset as a candidate frame start. Only words read from the
FIFO count; gaps in the valid pattern do not.

=================  ========================================================
Event              Action
=================  ========================================================
Candidate found    The lane records offset, instance and parity and counts
                   4,112 words to the next expected AM
Confirmation       Lock is declared if the signature is found there at the
                   same offset with the same instance and the other parity;
                   otherwise the hunt restarts
AM check (locked)  At every expected AM the signature at the locked offset,
                   the instance and the expected parity are compared. Any
                   disagreement is one AM error (``st_am_error``)
Loss of lock       Four AM errors in a row (three in Release 1.2), 8,192
                   core cycles without a word, or a lane reset
                   (``st_lock_lost``)
=================  ========================================================

A candidate whose confirmation fails is dropped, and the word that failed
is searched at once as the next candidate. When lock is lost at the fourth
AM error (the third in Release 1.2), that word is not searched and the hunt
resumes with the next word. The idle timeout fires in the 8,192nd
consecutive core cycle without a word and also drops a pending candidate.
``st_am_error`` pulses for the error that loses the lock and
``st_lock_lost`` follows one cycle later, in the first cycle in which
``st_lock`` reads low. A core reset gives no ``st_lock_lost`` pulse.

Release 1.3 keeps the lock through a third error in a row because a burst of
post-FEC errors at the new line rate can span three AMs, and in Release 1.2
such a burst cost a relock that the framer did not need. The idle timeout,
the lane reset and the clearing of the count by a good AM are the same in
both releases.

Once locked, the lane takes instance and parity from its own tracked state:
the parity toggles at every frame whatever the received bit says, and a good
AM clears the error count. A lane whose AM names another instance than the
one it is wired for still locks at the partition. The top treats it as not
in service and counts the mismatch.

4.5 Align and pack
------------------

The shifter delivers aligned words starting at the locked offset. From the
confirmation AM onward the pack unit drops aligned words 0 to 7 of each
frame and packs words 8 to 4,111 into 5,130 words of 128 bits. The first
packed word of a frame carries ``pk_sof``, and every word carries ``pk_odd``
from the tracked parity. The last packed word of a frame can leave in the
cycle of the next AM and is sent even if that AM costs the lock. A frame
cut short by a loss of lock is not completed: when the FIFO's clear starts,
``pk_valid`` and ``st_lock`` fall on the next edge and words already read
are dropped.

5. Top ``fxr_top``
==================

5.1 Units
---------

The top's units are listed in data-flow order.

=====================  =====  ============================================
Unit                   Count  Function
=====================  =====  ============================================
``fxr_deskew``         4      writes the instance's packed words into a
                              128 x 128 buffer (two SRAMs), records the
                              address of each frame's first payload word
``fxr_deskew_ctrl``    1      starts the reads when all four instances hold
                              an even frame start, reports skew overflow
``fxr_expand``         1      slot-time counter and map, takes 0 to 4
                              compacted words a cycle from the rotating
                              instance head, 512-bit crossbar to the slices
``fxr_reasm``          4      128 x 128 reassembly buffer (two SRAMs),
                              map ring, fill insertion, output register
``fxr_out_ctrl``       1      slot position and the common advance of the
                              four slices
``fxr_regs``           1      AHB-Lite slave, shadow map, commit handshake,
                              status and counter reads
``fxr_stats``          1      core-domain error counters, read by snapshot
=====================  =====  ============================================

5.2 Service, start and flush
----------------------------

Lane ``i`` is in service while its ``st_lock`` is high and its
``st_instance`` equals ``i``. The output runs in three states.

=========  ================================================================
State      Behaviour
=========  ================================================================
Stopped    Each deskew buffer is emptied once at the stop and kept empty
           while its lane is out of service; a lane in service keeps the
           words from its latest even-frame start. Left when every lane
           is in service and the active map is valid.
Sync       Each deskew buffer keeps the words from its latest even-frame
           start. When all four hold one, the distributor starts there.
Running    The distributor and the read side move the words to the slices.
=========  ================================================================

A write into a full buffer is dropped and counted as an overflow, so an
SRAM address is never read and written in one cycle. A buffer that fills
while the output is stopped only drops its frame start. In Release 1.5 so
does a buffer that fills in Sync, before the distributor starts, holding a
start taken while the output was stopped; one that fills holding a start
taken in Sync overflows (section 15.1). In earlier releases every buffer
that fills in Sync overflows.

The output is stopped after the word in flight and every buffer is flushed
when a lane leaves service, a deskew buffer overflows (a skew overflow), a
reassembly buffer
overflows, or an instance's next word is not its even-frame start when the
distributor begins a multiframe (alignment error). Each stop is counted
once under each of its causes, however many buffers overflow in it. The
output then restarts from Stopped. Where a start reaches its buffer within 32
core cycles of a stop cause or of that buffer filling, the output may take
that multiframe or the next.

5.3 Distributor
---------------

The distributor advances one slot time per cycle at most. At slot ``t`` it
needs one compacted word for each in-use bit of column ``t`` of the active
map, taken from the instance heads in turn starting at the rotating head
``h``, and it waits until all of them are in the deskew buffers. The words
go to the in-use slices in order 0 to 3, so each slice buffer gets at most
one word a cycle. The multiframe ends after slot 19 of the slot cycle that
carries the 41,040th word, so its trailing fill slots are sent. At each
multiframe start the distributor waits until all four instances have a word
and checks all four heads together before the first slot. A commit that is
pending is then loaded as the active map, and the distributor sends the map
it uses for the new multiframe down the crossbar pipeline as a start tag.

5.4 Read side
-------------

The read side holds one slot position for all four slices and a 20-bit map
ring for each. It advances when every slice whose current slot is in use has
a word waiting, and each advance is one output cycle. After 41,040 words the
read side waits for the next start tag and loads all four rings from it
together before it tests readiness again. A pending map is released to the
bus only when the read side has loaded it.

5.5 Slot map commit
-------------------

A map written over the bus takes effect at a multiframe start. Software
writes the four shadow map registers and then ``COMMIT``. A commit whose
in-use count does not divide 41,040 (for example 50, 64 or 79) is refused at
once, ``COMMIT.REFUSED`` is set and the old map stays. Divisors of 41,040 up
to 80 are accepted: 1 to 6, 8 to 10, 12, 15, 16, 18 to 20, 24, 27, 30, 36,
38, 40, 45, 48, 54, 57, 60, 72, 76 and 80. An accepted commit is pending
until the read side has loaded it. While the distributor has not started
(Stopped, or Sync before all four instances hold a start) the map is active
(``MAP_VALID``, ``ACTIVE``) within 8 ``core_clk`` cycles after the
``COMMIT`` write ends, and ``PENDING`` reads 0 within 6 ``hclk`` cycles
after that. Otherwise ``MAP_VALID``, the ``ACTIVE`` registers and the
release of ``PENDING`` follow the read side's load of the start tag.

6. Pipeline and latency
=======================

The lane-pin to slice-output latency is at most 28 core cycles with no lane
skew and no contention. It is measured from the ``lclk0`` edge that
captures the lane word holding the last bit of packed word 0 of an even
frame to the ``core_clk`` edge that presents ``slice0_start``. The budget is
given below.

==================================================  ===========
Stage                                               Core cycles
==================================================  ===========
Capture, FIFO write and pointer synchronizer        5
FIFO read, hunt and lock tags, alignment            3
Strip, gearbox, partition output register           3
Top input register, deskew write and read           3
Crossbar pipeline                                   3
Reassembly write and read, fill, output register    4
Total                                               21
==================================================  ===========

No other latency, within the partition or the top, is specified.

7. Memories and sizes
=====================

7.1 SRAMs
---------

All 16 memories are the kit's ``fakeregfile_128x64`` (8.36 um x 33.6 um,
one write and one read port, every signal pin on the west edge on M4), both
ports on ``core_clk``, each behind the wrapper ``fxr_sram_128x64``. The
project has its own simulation model of the macro, since the kit's model
lacks its pins. A read returns the word written before the read's cycle;
a read and a write of one address in one cycle never happen in this design,
and would return the old word. The Liberty view is typical only, so the
macros carry a 10% derate and every figure that rests on them is an
estimate.

========================  =====  ======================================
Instance                  Count  Role
========================  =====  ======================================
``u_deskew<i>.u_ram<j>``  8      deskew buffer of instance i, half j
``u_reasm<s>.u_ram<j>``   8      reassembly buffer of slice s, half j
========================  =====  ======================================

7.2 Deskew buffer depth
-----------------------

A deskew buffer holds 128 packed words. At 400G one instance delivers
0.828 words per core cycle, so 100 ns of lane skew needs 83 words. The
burst limit of section 2.5 adds at most 24 x 1.25 = 30 words at a sub-rate,
where the skew is fewer words (62 at 300G, 41 at 200G). The worst case is
92 words at 300G, which leaves 36 words for the pipeline.

7.3 Cell counts
---------------

The first estimate gave 24,000 cells for a partition and 17,000 for the
top's own logic, assuming a larger hunt and shifter than the pipelined
compare and two-stage shifter need. The first synthesis at the slow corner
gave the partition counts below, and ``FIFO_DEPTH`` was then set to 12,
the allowed depth nearest the estimate. No logic was added to reach a
size. The planned size of each level is its synthesized count at depth 12,
given in the table with the count at RTL freeze.

==========================  ========  ===============  ==============
Level                       Estimate  First synthesis  At RTL freeze
==========================  ========  ===============  ==============
``fxr_lane``, depth 6       24,000    9,160
``fxr_lane``, depth 8       24,000    9,627
``fxr_lane``, depth 12      24,000    10,645           10,623
``fxr_top``, own logic      17,000    about 10,000     13,915
==========================  ========  ===============  ==============

The planned sizes are therefore 10,623 cells for a partition and 13,915
for the top. Synthesis settings alone move a count by up to half, so the
size limits of sign-off (48,000 and 34,000 cells) stand at twice the
estimate and bound the size check rather than restate the plan.

The spare cells of section 8.1 are placed after synthesis and count apart
from these figures: 300 in each partition and 450 at the top, 1,650 in the
whole design. They are not in the synthesized netlists that the size check
and the starting utilization read.

8. Floorplan
============

The top is a rectangle of about 1.7:1 and a partition about 4:1. Both
outlines are derived from the synthesized cell area, each flop counted as
the scan flop that replaces it: 59% starting utilization in the partition
and 53% at the top, where the SRAMs and the partition outlines count with
the standard cells. At depth 12 the partition is 119.3 um x 31.9 um and
the top core 266.3 um x 157.1 um.

1. The four partitions stack along the west edge, ``u_lane0`` at the
   north, with plain channels of 8.1 um (whole rows) between them and no
   cells in the channels. Top lane pins lie directly west of their
   partition's pins, with two columns of matched port buffers between.
2. Inside a partition the lane-clock strip holds the 161 capture flops in
   two columns at the west edge and each FIFO entry in a pair of columns
   east of them, with the FIFO read multiplexer between the entry pairs.
   The core logic follows eastward: read side, hunt, lock, align and pack.
3. Each deskew pair sits east of its partition at the same height, the two
   macros mirrored so that their pins face a shared 10 um channel. The
   distributor and its crossbar fill the central column, and each
   reassembly pair sits near the east edge in its slice's band, slice 0 at
   the north.
4. Slice outputs are on the east edge. The AHB-Lite pins, ``core_clk``,
   ``core_rst_n`` and the scan ports are on the north edge east of the
   partition column.

The partitions route signals on M1 to M6 and the top on M1 to M7. The
partition grid has M1 and M2 rails and M5 and M6 straps, its supply pins
being the M6 straps. The top grid is a mesh on M8 and M9, joined to the
partitions' M6 pins through M7 and to the SRAMs' M4 supply pins by M5
stripes, and fed at its M9 straps. The 3% static IR drop is shared as 1.0%
in the partition and 2.0% at the top, with 3 mW for each SRAM.

8.1 Spare cells
---------------

Both levels carry spare cells, so that a later functional change can be
made in the metal layers alone. Their mix follows from the changes that
this design can be expected to take, listed below with the cells that each
needs.

=========================  ================================================
Change                     Cells
=========================  ================================================
Register-map bit           flop with its reset term and an inverter on
                           its output, 2:1 mux for the write hold,
                           two-input gate for the address decode
Added counter term         XOR for the sum bit, AND for the carry, AND-OR
                           to merge the new enable
Changed enable             two-input gate and inverter in the load or
                           gate enable, clock gate for a newly gated group
                           with an OR of its enable and the domain's reset
Retimed control bit        flop with its reset term and an inverter on
                           its output, buffer for the longer wire
=========================  ================================================

One cluster holds each kind once, with two general inverters and a tie
cell of its own. The kit has no 2:1 mux, so the mux is an AO22 with its
select inverter, wired as a mux. The design's flops are scan flops without
a reset pin and take their reset synchronously, through a gate ahead of D,
so the spare flop comes with an AND gate on its D pin as its reset term.
The kit's scan flop ``SDFHx1`` has a single output, QN, the inverse of the
value taken at D. A flop used for a bit therefore takes the first inverter
on QN, and the second is left for a polarity of the change. A cluster is
15 cells and 1.69 um2, as the following table gives.

===============  ======================  =====  ==========
Kind             Cell                    Count  Area um2
===============  ======================  =====  ==========
Two-input gates  NAND2x1, NOR2x1,        5      0.510
                 AND2x2, OR2x2, XOR2x2
Inverters        INVx1                   2      0.087
Buffer           BUFx2                   1      0.073
AND-OR           AO21x1                  1      0.087
2:1 mux          AO22x1 and INVx1        2      0.175
Flop and reset   SDFHx1 and AND2x2       2      0.452
Clock gate       ICGx1                   1      0.262
Tie              TIELOx1                 1      0.044
Cluster                                  15     1.691
===============  ======================  =====  ==========

Clusters stand on a grid over the core, one a grid cell. A grid point on a
macro, a partition or a placement blockage moves to the nearest free point
within half a pitch, or is dropped where another cluster already covers
that area, so the port strip west of the partitions gets a column of its
own. The pitch sets the count at about 1.5% of each level's placed
standard-cell area, and the distance from any point of the standard-cell
area to a cell of each kind, measured along x plus y, is held by the
floorplan check to the limit below. The share and reach given are those
of the placed layouts of both levels.

===========  =============  ========  ===========  ========  =====  ========  ========
Level        Grid pitch um  Clusters  Spare cells  Area um2  Share  Reach um  Limit um
===========  =============  ========  ===========  ========  =====  ========  ========
fxr_lane     11.71 x 14.85  20        300          33.8      1.53%  15.9      18
fxr_top      29.59 x 31.43  30        450          50.7      1.66%  35.9      40
===========  =============  ========  ===========  ========  =====  ========  ========

In a partition the clock pins of the spare flop and the spare clock gate
connect to the clock port of the nearest design register: the 8 clusters
in the lane-clock strip take ``lclk`` and the other 12 ``core_clk``. With
no gate in front of them, the tree builder puts them on ungated leaves. On
the core side those are the leaves of the control flops around them (FIFO
read side, hunt, lock, align and pack, 7 to 39 design flops a leaf), so a
change there needs no clock wire of its own and the new flop is balanced
with its neighbours. In the lane-clock strip 65 of the 70 ``lclk`` leaves that
reach flops are gated, and the strip's spares take the other five. Two of
these drive only spares (4 each), one drives 5 spares and the valid
capture flop, and two drive the FIFO's pointer and synchronizer flops.
Such leaves run with the clock in idle, and the leaf buffers that the
spares added draw the 50.7 uW a copy given below.

At the top the clock pins are tied low with the other inputs, and a change
connects such a pin to the nearest ungated leaf of the clock that it
needs, a net that drives register clock pins and reaches the clock port
through buffers and inverters only. A leaf behind a clock gate is never
used. A status flop there misses the events of the cycles in which its
gate is shut, and a flop that makes a gate's enable would hold that gate
shut. Section 10 keeps control flops on ungated branches for the same
reason. Of the top's leaves 196 of 221 on ``core_clk`` and 12 of 16 on
``hclk`` are gated, and for 29 of the 30 clusters the nearest
``core_clk`` leaf is a gated one. The floorplan check lists, for each
cluster and each of ``core_clk`` and ``hclk``, the nearest ungated leaf
and its distance along x plus y from the spare flop's clock pin to a pin
of that leaf. The ranges on the routed top of commit f506a2b are given
below.

==========================  ================  ================
Clusters                    ``core_clk`` um   ``hclk`` um
==========================  ================  ================
25 east of the partitions   1.1 to 62.2       14.6 to 208.2
5 in the port strip         141.2 to 155.0    174.4 to 299.4
==========================  ================  ================

The largest distances are 155.0 um for ``core_clk`` and 299.4 um for
``hclk``, both from ``spare_17``. Within the top's reach limit of 40 um,
24 clusters have an ungated ``core_clk`` leaf and 2 (those beside the
register block) an ungated ``hclk`` leaf. A change far from one takes the
flop of a cluster near an ungated leaf and runs the data wire instead.

Both ways of wiring the top's clock pins were built on the same sources
and measured, with the results below. The top core sink skew moves by a
few picoseconds with any change of placement (the same sources without
spares gave 43.0 ps, and tied pins at both levels 47.3 ps). Its budget
stays the 20 ps of section 9, which the layouts miss. That is an open item
of the project, and a release must be no worse than Release 1.1's 41.3 ps.
After any connection to a leaf, the ``core_clock`` and ``clock_slew``
checks (``make check-core_clock``, ``make check-clock_slew``) and sign-off
timing are run again on the changed layout. The change stands if the top
core sink skew is at most 41.3 ps, every clock pin within the 65 ps of
section 9.1 and timing met.

====================================  ==============  ==============
Figure at SS                          Top pins tied   Top pins on
                                                      the tree
====================================  ==============  ==============
Top spare cells, idle power           0.7 uW          36.9 uW
Top standard cells, idle power        1.170 mW        1.331 mW
Top core sink skew                    40.6 ps         44.3 ps
Top core insertion                    253.5 ps        292.2 ps
====================================  ==============  ==============

Idle power at SS rises by 0.383 mW with the spares, from 2.590 mW for the
same sources without them to 2.973 mW, 10.6% of full load. The
partition's spares on the tree cost 72.5 uW in each copy, 21.8 uW in the
spare cells and 50.7 uW in the leaf buffers added for them, so 0.29 mW
over the four. The top's standard cells draw 94 uW more (1.170 mW against
1.076 mW) with their clock pins tied. Its spare cells take 0.7 uW of this.
The rest comes from the top's clock tree, built anew on the changed
placement, which draws about 0.107 mW more while the other cells draw a
little less.

The spare flop's reset term, the AND gate on its D pin, is tied low with
the rest, which holds D at 0 and QN at 1. A change connects one input of
the AND gate to the inverse of the reset of the logic that the flop joins,
low in reset, and the other to the new logic. A bit that reads 0 in reset
then comes from the inverter on QN. In a partition's core side
that reset is ``core_rst``, the synchronized core reset, which the lock
and pack units and the FIFO's read side take. The core-clock view of the
lane reset, ``lane_rst_core`` (section 3.2), goes only to the FIFO. At
the top it is the core reset or the bus reset of the flop's
domain.

A change that uses the clock gate connects its test pin SE to
``scan_en`` and its enable to the OR of the new enable and the domain's
reset (high in reset), taking the cluster's OR gate, as section 10 asks of
every gate in front of registers. Every other input is tied low through
the cluster's tie cell. The cells and their nets are marked so that repair
and resizing leave them alone, the flops only after the clock tree stage,
since the tree builder cannot connect a held cell. No spare output reaches
a design cell, the flops stay out of the scan chains and are not counted
in the cell counts of section 7.3.

9. Clocks and budgets
=====================

Each tree is built to the budgets below at the slow corner (SS, 0.63 V,
100 C) with 5% OCV. Insertion is the late-derated arrival at the latest
sink; skew is the largest late arrival minus the smallest early arrival,
with the common path's pessimism removed and without uncertainty.

=================================================  ========================
Tree                                               Budget
=================================================  ========================
``core_clk``, top pin to every core sink           595 ps, skew 100 ps
Top ``core_clk``, pin to latest partition pin      235 ps
Partition ``core_clk``, pin to latest flop         300 ps, skew 30 ps
Top ``core_clk`` sinks among themselves            skew 20 ps
``lclk<i>``, top pin to capture flops              350 ps (partition 260),
                                                   skew 80 ps
Lane capture spread, top pin to capture flops      120 ps over 161 inputs
                                                   (partition 45 nominal,
                                                   top mismatch 15, derate
                                                   about 45)
=================================================  ========================

The split leaves margin for the derate: 235 + 300 = 535 ps, and 5% of it
is 27 ps, within the 595 ps cap. The idle clock gates sit at the end of a
common trunk, so that the derate falls on short branches.

The lane inputs are timed against the forwarded clock at the pin, with
input delays of 1,056 ps (max) and 450 ps (min) at the top. At the
partition pins the window is narrowed by 30 ps on each side: 15 ps for the
top's nominal mismatch and 15 ps for 5% OCV on about 150 ps of top path.
The partition's outputs get 500 ps of output delay from the mean clock
arrival, which keeps 80 ps for the top's wire and input buffer, 30 ps for
its setup, 100 ps for skew between the levels and 290 ps of margin. The
integration notes (Dombay-FXR integration notes, section 4)
give the derivation in full. Slice outputs have 450 ps of output delay and
AHB-Lite ports 1,250 ps of input and output delay, both against the mean
clock arrival. Every crossing is bounded by one period of the faster clock
with ``set_max_delay -ignore_clock_latency`` and has no hold check.

9.1 Clock transition
--------------------

Every pin of every tree, from the clock port through buffers, clock gates
and muxes to the register and SRAM clock pins, is held to one clock-path
transition limit (10% to 90%). Three bounds set it, and the table below
gives each.

==========================================  ===========================
Bound                                       Transition at the pin
==========================================  ===========================
Characterized range of the flops and gates  5 to 320 ps (table points
                                            at 40, 80 and 160 ps)
Characterized range of the SRAM clock pins  9 to 227 ps
Duty cycle at 1.0 GHz                       at most 80 ps
Sign-off at register clock pins, TT         60 ps, that is 66 ps at SS
==========================================  ===========================

Both ranges take in any usable edge, but the tables step from 80 to
160 ps, so a pin kept at or below 80 ps stays where the tables are dense.
At 1.0 GHz each phase lasts 500 ps. The scan flop's minimum pulse width
at SS is 58 ps with a 40 ps clock edge and 81 ps with an 80 ps edge, and
rises with the edge beyond that, while the rise and fall delays of a tree
part further as its edges slow. Edges of at most 80 ps keep the shorter
phase several times the pulse width with 10% of duty-cycle distortion
over the tree. The bus clock's 2.5 ns period would allow far more.
Sign-off holds the register clock pins to 60 ps at the typical corner. At
the same pin the slow corner's transition is 1.11 times the typical one
on the core tree, 1.19 times on the lane trees and 1.47 times on the bus
tree (Release 1.1 layouts), so the smallest ratio turns 60 ps at TT into
66 ps at SS.

The limit is therefore 65 ps on every clock (``core_clk``, ``lclk<i>``
and the partition's ``lclk``, ``hclk``) in both modes and at every corner,
with SS binding. The 1.25 GHz grade tightens the limit to 64 ps (section
13.6). The shift mode keeps it because the trees are the same.
The bus clock takes the same value, since its registers share sign-off's
bound. The tree stage reads the limit from the constraints and aims its
leaves below it, and the ``clock_slew`` check judges every tree pin at SS,
TT and FF in both modes, in the partition alone, in the top with the
partition's timing view and flat across both levels. A metal-only change
that adds a sink to a leaf slows that leaf's edge, so the check is run
again on the changed layout (section 8.1).

10. Power and test
==================

Idle power (all clocks running, no valid data, bus quiet) must be at most
15% of full load in standard-cell power, at the slow and the typical
corner. The 160 capture data flops are gated by the lane valid, each FIFO
entry by its write enable, the partition datapath by a root gate at its
core clock pin, the partition's packed-word output register by a gate that
opens only in a cycle after one that could move its word, and the top's
datapath, map copies, addresses, counters and bus holding registers by
their own load conditions. Each SRAM port's clock is gated by that port's
enable, since the register file does nothing on an edge without it. Valid
bits, pointers, synchronizers, lock timers, status and every control flop
that drives a port or another unit stay on ungated branches. Every gate in
front of registers has its enable forced on while its domain is in reset
(the packed-word gate from the second reset edge, as its register has no
reset); the SRAM port gates open only with their enables, since the
register file has no reset. Every gate takes ``scan_en`` on its test
pin. SLVT cells are used only where timing needs them, at most 35% of
cells.

Each clock domain has its own scan chains of at most 1,600 flops, so no
lockup latch is needed. A partition has four chains (two lane, two core),
and the top brings the sixteen partition chains to its ports and adds three
core chains and one bus chain.

11. Verification
================

The reference model (``model/``) turns lane streams into slice output
words and writes the expected files in ``tests/cases/``. The top bench runs
a sustained 400G workload without skew, which prints
``FIGURE slice_words_per_1000`` and ``FIGURE pin_to_slice_cycles``, and
runs for sub-rates with bursts at the limit and 100 ns of skew, map
changes, lock loss and recovery, each reset alone and at its minimum
length, bus resets and errors, and an idle run. From Release 1.5 the
mapsweep run also sweeps a commit across the filling of lane 0's buffer
with lane 0 80 ns ahead, after skew beyond the buffer, and the core_reset
run sweeps a core reset across the answer to an ``ACTIVE0`` read in 100 ps
steps (section 15). The partition has its own
bench for capture, hunt, lock and the FIFO, and the FIFO pointer code is
proved for every depth from 6 to 12.

11.1 Surviving mutants
----------------------

Sign-off's mutation check draws 30 mutants from each level's RTL and 20
more from its control logic, with its default seed, and runs the bench on
each. The top bench's ``lane_reset`` run ends with two additions. The first
resets each lane against a failing AM check. The second resets lane 0 twice
with ``scan_mode`` high and ``scan_en`` low, the release placed just after
a core edge and an AM in the third or the sixth lane word captured after
it. The reset then reaches the flip-flops directly (section 3.1), so the
write side raises its acknowledge at the first ``lclk`` edge, and the clear
of section 4.3 needs two synchronizer stages and a flip-flop in each clock
before a word can be written. No word captured before the fourth ``lclk``
edge can be kept, and the word of the sixth must be. The AM in the third
word must be lost and the one in the sixth found, which ``STATUS.LOCK``
shows by the AM that lane 0 locks on.

The scores of the runs are given below.

======================================  ===========  ==============  ========
Run                                     All mutants  Control logic   Level
======================================  ===========  ==============  ========
Whole run at 283c346                    29 of 30     20 of 20        lane
Bench and mutants, bench unchanged      29 of 30     20 of 20        lane
Whole run at 283c346                    27 of 30     18 of 20        top
Bench and mutants at 7060404, with      28 of 30     18 of 20        top
the resets against a failing AM
Bench and mutants with the scan-mode    29 of 30     18 of 20        top
resets added
Bench and mutants with the Release 1.1  27 of 30     20 of 20        lane
clock gates (bench unchanged)
Bench and mutants with the Release 1.1  29 of 30     18 of 20        top
clock gates (bench unchanged)
======================================  ===========  ==============  ========

The mutants that still survive are listed below with the run that left
them and the reason. None is changed in the design.

=====  ==============================  ==========  ==============================================
Level  Mutant                          Run         Reason it survives
=====  ==============================  ==========  ==============================================
lane   FIFO read valid not masked by   All lane    By analysis, not by a run: it adds one read
       ``lane_down`` (rd_valid)        runs        when a lane reset follows a lone word, which
                                                   changes ``pk_data`` only while ``pk_valid``
                                                   is low. The interface defines ``pk_data``
                                                   only with ``pk_valid``.
lane   Packer output gate: the         Release     The gate then opens on every edge. Its
       datapath enable at the          1.1 gates   register holds the same word in every cycle
       packer's ``data_load`` held                 either way, so no functional test can see
       at 1                                        it; only power does. The packer proof's
                                                   ``idle`` task refuses a gate that never
                                                   shuts with the packer off (``make
                                                   formal-pack-open``), and the idle power
                                                   check measures the gate shut.
lane   Packer output gate:             Release     The gate then misses the fill level's return
       ``~enable`` inverted in its     1.1 gates   to its start when a lane stops, so
       enable term                                 ``pk_data`` keeps the old word until the
                                                   next input word opens the gate. That is
                                                   only while ``pk_valid`` is low, which the
                                                   bench does not compare. The packer proof's
                                                   ``prove`` task compares every cycle and
                                                   refuses it (copy ``offterm`` of ``make
                                                   formal-pack-open``).
top    Counter 4 (``AM_ERROR0``)       Scan-mode   The counter then stops at 0xF7FF, after
       saturation compare, bit 11      resets      63,488 AM errors of lane 0. An AM error comes
       held at 1                       added       at most once a frame (6.19 us at 400G), and
                                                   three in a row lose the lock in Release 1.2,
                                                   so at most two frames in three can carry
                                                   one. That is 0.59 s of simulated time, about
                                                   six hours at the bench's 29 us a second. In
                                                   Release 1.3 four in a row lose it, so three
                                                   frames in four can carry one and the count
                                                   takes 0.52 s, about five hours. The bench
                                                   drives only the top's ports, because the same
                                                   runs also check the netlists, so the counter
                                                   can't be preloaded.
top    Counter 14 (``ALIGN_ERR``),     Scan-mode   Needs 512 alignment errors, and by analysis
       live bit 9 held at 0            resets      no input makes one. While every lane is in
                                       added       service and no buffer overflows, each
                                                   instance delivers exactly 10,260 words from
                                                   one even-frame start to the next, both set by
                                                   the lane's own frame counter, so every head is
                                                   a start when a multiframe begins. A loss of
                                                   lock or an overflow stops the output first
                                                   and is counted under its own cause. Even at
                                                   one a multiframe (12.4 us), 512 would take
                                                   6.3 ms, about four minutes of bench time.
top    Reassembly write address        Scan-mode   Redundant: the clock gate also opens in
       loaded on every enabled edge,   resets      reset, and ``write_enable`` follows
       not only on ``accept``          added       ``accept`` by one cycle, so every SRAM write
                                                   uses an address loaded on an accepted word.
=====  ==============================  ==========  ==============================================

12. Release 1.3 change in metal
===============================

Release 1.3 makes the three changes of sections 4.4 and 5.3 of the
interface document on the routed layouts of Release 1.2. No cell is added,
removed, moved or resized. Cells are rewired, spare cells of section 8.1
take the new logic, and only the nets whose pins change are routed again.
The base layers of 1.2 stay as they are.

12.1 Logic
----------

Synthesis of the 1.3 RTL gives the logic below, which the change
reproduces with the cells at hand. Registers keep their 1.2 names. The
new register ``u_regs.lock_lost_seen`` is the spare flop ``spare_14_flop``.

==================  ========================================  ========================================
Change              1.3 synthesis                             Made from
==================  ========================================  ========================================
Loss at the fourth  The loss term is an AND4 of the marker    The same AND4 of 1.2 (``_17529_``) and
error               check, the error and both count bits      the OA331 of the lock state
                    true (``errors_q == 3``)                  (``_17516_``), each with one pin moved
                                                              to the other polarity of
                                                              ``errors_q[0]``
``STATUS.LOST``     A flop whose D is ``~core_rst`` and the   A NOR2 of ``st_lock_lost`` for lanes 0
                    OR4 of the lanes' ``st_lock_lost``, or    and 1 and one for lanes 2 and 3, a NAND2
                    ``~core_rst``, ``~snapshot`` and the      of both (any loss), an AO21 of the flop
                    flop itself                               (through the cluster's inverter),
                                                              ``~snapshot`` and any loss, into the
                                                              flop's reset AND with ``~core_rst``
``STATUS`` read,    The register's QN enters the read         A NOR2 of the flop's QN and the
bit 19              multiplexer of ``core_read_data[19]``     inverted STATUS word decode, then an
                    for the STATUS word                       AO21 of that, ``~core_rst`` and 1.2's
                                                              D of ``core_read_data[19]``
``ID`` revision     The ID constant folds into the bus read   1.2's D of ``response_data[1]`` ORed
0x02                multiplexer of bits 0 and 1: bit 0 loses  with the ID read select, 1.2's D of
                    the ID read term, bit 1 gains it          ``response_data[0]`` masked by the
                                                              cluster's mux (AO22 and its select
                                                              inverter) with the same select
==================  ========================================  ========================================

The ID read select is 1.2's net ``_08636_``, the AND of the ID decode and
the bus read load, which already ORs the ID's 1 bits into their response
bits. ``~core_rst`` is taken from the reset buffer tree beside each
cluster, ``~snapshot`` from the QN of ``snapshot_pulse`` and the inverted
STATUS decode from net ``_08676_``. ``~core_rst`` is the core reset
after its synchronizer (section 3.2), the reset of every core-side
register, and ``snapshot_pulse`` is the strobe on which the counters take
their snapshot. The flop samples any loss in the cycle of its
``st_lock_lost`` pulse, so ``LOST`` reads 1 from the next core cycle. In
the snapshot's cycle the held value is dropped and that cycle's loss
kept, as the counters' live values do.

``core_read_data`` is clocked behind the gate ``u_core_read_gate``, open
only in reset and in the cycle that takes a register request. The read
term of bit 19 therefore reaches the register only in that cycle, and the
read word stays as taken while the acknowledge crosses to ``hclk``, as
it did in Release 1.2.

12.2 Partition
--------------

The partition needs no spare cell. Synthesis of 1.2 compares the error
count with 2 in two places: the AND4 of the loss term (``_17529_``), which
takes ``errors_q[0]`` inverted (the flop's QN, net ``_03304_``) and
``errors_q[1]`` true, and an OA331 (``_17516_``) in the lock state's next
value, whose first OR takes ``errors_q[0]`` true (net ``_07946_``, the
output of the inverter ``_14981_`` beside both) and ``errors_q[1]``
inverted and is false only at 2. Both compares move to 3 by swapping the
low bit's polarity: the AND4's D pin moves to ``_07946_`` and the OA331's
A2 pin to ``_03304_``. Each net loses one pin and gains one. The count is
two bits wide in both releases and reaches 3 after the third error of a
run. It counts up at each marker error while locked, returns to 0 at a
good marker, and is held at 0 while unlocked, so a lane that relocks after
a timeout, a lane reset or a loss starts from 0. The lock state, the skip
of the marker word and the status outputs take the loss from these two
gates only, which sign-off's equivalence check of the changed netlist
against the 1.3 synthesis shows register by register. Both nets are routed
again on M2 and M3.

12.3 Top
--------

The top takes 12 cells of four clusters, each the nearest cluster to the
nets that it joins. Lanes 0 and 1 end at the partitions' east edge at
y = 140 and 100 um and lanes 2 and 3 at y = 60 and 20 um, so their NOR
gates sit in the two clusters beside that edge. The register, its read
gates and the ID gates sit in the two clusters next to the register
block. The cells are listed below with the nets that their pins leave
and join. Every spare input leaves the cluster's tie net.

=======  =======================  =======  ====================================  ========================
Cluster  Instance                 Cell     Inputs joined                         Output
=======  =======================  =======  ====================================  ========================
25       ``spare_25_nor``         NOR2x1   ``st_lock_lost`` of lanes 0 and 1     ``eco_lost_01_n``
21       ``spare_21_nor``         NOR2x1   ``st_lock_lost`` of lanes 2 and 3     ``eco_lost_23_n``
25       ``spare_25_nand``        NAND2x1  ``eco_lost_01_n``, ``eco_lost_23_n``  ``eco_any``
14       ``spare_14_flop``        SDFHx1   D from its reset AND, CLK on          QN ``eco_lost_n``
                                           ``clknet_leaf_36_core_clk``
14       ``spare_14_inverter``    INVx1    ``eco_lost_n``                        ``eco_lost``
14       ``spare_14_and_or``      AO21x1   ``eco_lost``, ``~snapshot``,          ``eco_lost_next``
                                           ``eco_any``
14       ``spare_14_flop_reset``  AND2x2   ``eco_lost_next``, ``~core_rst``      the flop's D
15       ``spare_15_nor``         NOR2x1   ``eco_lost_n``, STATUS decode         ``eco_status_lost``
                                           inverted
15       ``spare_15_and_or``      AO21x1   ``eco_status_lost``, ``~core_rst``,   ``core_read_data[19]`` D
                                           1.2's D of ``core_read_data[19]``
15       ``spare_15_or``          OR2x2    1.2's D of ``response_data[1]``,      ``response_data[1]`` D
                                           ID read select
15       ``spare_15_mux_select``  INVx1    ID read select                        the mux's select
15       ``spare_15_mux``         AO22x1   1.2's D of ``response_data[0]``       ``response_data[0]`` D
=======  =======================  =======  ====================================  ========================

The pins follow the cells' views: the AO21 gives A1 and A2 ANDed, ORed
with B, and the AO22 gives A1 and A2 ANDed, ORed with B1 and B2 ANDed. The
mux's B1 comes from its select inverter, so the mux gives 1.2's D of
``response_data[0]`` (on B2) while the ID read select is low. The
flop's SE and SI stay on the cluster's tie net, which is low, and so do
the mux's A1 and A2. The flop's D net and the mux's select net come wired
within the cluster and keep their wires. The cells used are held from repair again after the
change. Clusters 14, 15, 21 and 25 keep their other cells, 11, 10, 14 and
13 of 15, and the floorplan check measures the reach of the remaining
spares without the used ones.

12.4 The new register in clock, reset and test
----------------------------------------------

The flop takes ``clknet_leaf_36_core_clk``, an ungated ``core_clk`` leaf
of the register block whose buffer stands 13.2 um from the flop and
drives the core side's request synchronizers and ``core_ready``. The
nearest ungated leaf, ``clknet_leaf_35_core_clk`` at 3.3 um, has its
wires up to M7, and a branch from it added a via on M6. Leaf 36 lies on
M2 to M4, so its branch leaves M6 and above as they are. A status flop on
a gated leaf would miss losses in the cycles that the gate is shut, as
section 8.1 says. The reset is the core reset, synchronous like every
core-side register, through the flop's AND gate.

The flop stays off the scan chains. Its SE is tied low, so in shift it
keeps taking its functional D, and the chains, their lengths and the
chain descriptions of Release 1.2 are unchanged. Stitching it at a
chain's end would change a chain's length, its scan-out wire and the chain
description that the chip's test program holds, for one register. Test
patterns are not kept, however. Values that flops capture change with the
logic (the partition's loss term, ``response_data[0]`` and ``[1]``,
``core_read_data[19]``), so patterns are generated again from the 1.3
netlists, with the new flop as a source of unknown values. Its state
after shift is whatever the functional logic left. ``core_read_data[19]``
captures that unknown value whenever the STATUS decode and ``~core_rst``
are high, and patterns mask it there. Scan covers no stuck-at fault of
the flop, its inverter, its reset AND, the AO21 ahead of it, the NOR and
NAND of the lanes' losses and their wires, or the flop's input of the
NOR2 in the read path. The tests of the bench cover their function
(section 11).

The added clock pin is one SDFHx1 on a leaf of 10 sinks, 11 with it. Its
transition is 48.7 ps at SS in the layout tool's extraction, within the
65 ps of section 9.1, which ``clock_slew`` checks at every tree pin, the
new one included. The register toggles only
with a loss of lock or a snapshot, so idle power gains the clock pin
(0.45 fF) and the 12.0 um of wire that leaf 36 gains (about 1.7 fF), about
1 uW at 1.0 GHz.

12.5 Wires and layers
---------------------

The nets routed again and the length of wire on each, from the routed
databases of both releases, are given below. The ten new nets (``eco_*``) and the nets that lose
a pin lie on M2 and M3. A net that gains a pin keeps its wires and gains a
branch no higher than its own wires reach, so that no net is routed anew
above M3.

================================  ============  ============  ==============
Nets                              1.2 um        1.3 um        Layers allowed
================================  ============  ============  ==============
``eco_any``, ``eco_lost_23_n``    new           65.7, 64.4    M2 to M3
``eco_lost_n``                    new           29.9          M2 to M3
Other new nets (7)                new           0.6 to 17.9   M2 to M3
``st_lock_lost`` of lanes 0 to 3  15.5 to 22.3  26.8 to 50.8  as before
ID read select                    36.5          47.1          M2 to M4
STATUS decode inverted            20.9          39.7          M2 to M5
``~core_rst`` (2), ``~snapshot``  1.2 to 25.5   24.2 to 31.5  M2-M4, M2-M3
Clock leaf 36                     20.9          32.9          M2 to M4
1.2 flop D nets (3)               0.2 to 0.9    9.3 to 17.5   M2 to M3
Tie nets of the four clusters     6.6 to 7.6    5.5 to 7.7    M2 to M3
================================  ============  ============  ==============

The longest new wires, from the NOR gate of lanes 2 and 3 to the NAND of
cluster 25 and from there to the flop, are 64 to 66 um on M2 and M3. They
carry the partitions' registered status outputs, which the top may spend
500 ps of the core cycle on (section 9).

The partition changes M1, V1, M2, V2 and M3. The top changes M1 to M5 and
V1 to V4, since the branches of the lanes' ``st_lock_lost`` nets, which
run up to M6, join them on M4 and M5. M6 to M9 and V5 to V9 stay those of
Release 1.2 at both levels.

13. Release 1.4: the 1.25 GHz grade
===================================

Release 1.4 adds a speed grade that runs ``core_clk`` at 1.25 GHz
(0.8 ns). The lane clocks (664 MHz, 1.506 ns), ``hclk`` (400 MHz, 2.5 ns),
the 100 MHz scan shift on every root, the uncertainties, the lane windows,
the slice output delay of 450 ps, the AHB-Lite delays of 1,250 ps, the tree
budgets of section 9, the idle ratio, the SLVT share, the IR-drop limits,
the utilization and the outline stay those of the 1.0 GHz grade. The
constraints take the core period from ``FXR_CORE_PERIOD`` (1000 or 800 ps)
and derive every core budget and crossing bound from it. The budgets
below are set ahead of the grade's own layouts, and their timing figures
come from the Release 1.3 layouts timed again at 0.8 ns.

13.1 Cycle budget
-----------------

The register figures below are read from the kit's SS Liberty views
(0.63 V, 100 C) at the grade's clock-transition limit of 64 ps (section
13.6) on both the clock and the data pin, and at a load of 2.0 fF,
interpolated between the table points. Clock-to-Q is the larger of the
rise and fall arcs, and setup the largest of the data pin's arcs. For the
clock gate they are the clock-to-GCLK delay and the enable setup. At a
40 ps edge every figure is lower (``SDFHx1`` RVT 97.6 ps and 33.2 ps). The
SRAM has a typical view only (0.7 V, 25 C), so its figures are estimates,
and the constraints derate its arcs by 10% instead of 5%.

======================  =========  =====================  =========
Cell                    VT         Clock-to-Q             Setup
======================  =========  =====================  =========
``SDFHx1``              RVT        104.1 ps               34.5 ps
``SDFHx1``              LVT        75.1 ps                26.1 ps
``SDFHx1``              SLVT       59.6 ps                22.4 ps
``SDFHx2``              RVT        110.6 ps               32.7 ps
``SDFHx2``              LVT        77.8 ps                24.8 ps
``SDFHx2``              SLVT       60.1 ps                22.2 ps
``DFFHQNx1``            RVT        101.0 ps               18.2 ps
``DFFHQNx1``            LVT        73.4 ps                12.1 ps
``DFFHQNx1``            SLVT       58.2 ps                9.6 ps
``ICGx1``               RVT        39.7 ps                80.2 ps
``ICGx1``               LVT        30.4 ps                60.5 ps
``ICGx1``               SLVT       25.8 ps                49.6 ps
``fakeregfile_128x64``  typical    218 ps (240 derated)   50 ps
======================  =========  =====================  =========

A register-to-register path between two RVT scan flops keeps the time
below for its logic and wire. The skew budget of section 9 is taken whole,
100 ps at the top, where a path can run from a partition's flop to the
top's, and 30 ps in the partition. The 5% late derate falls on
clock-to-Q, logic and wire, so the last row is the nominal delay that
fits. The 1.0 GHz column takes the same cell figures for comparison.

==========================================  ==========  ==========  ==========
Item                                        1.0 GHz,    1.25 GHz,   1.25 GHz,
                                            top         top         partition
==========================================  ==========  ==========  ==========
Period                                      1,000 ps    800 ps      800 ps
Setup uncertainty                           30 ps       30 ps       30 ps
Skew budget (section 9)                     100 ps      100 ps      30 ps
Clock-to-Q, ``SDFHx1`` RVT, derated         109.3 ps    109.3 ps    109.3 ps
Setup, ``SDFHx1`` RVT                       34.5 ps     34.5 ps     34.5 ps
Derate on logic and wire                    34.6 ps     25.1 ps     28.4 ps
Nominal logic and wire                      691.6 ps    501.1 ps    567.8 ps
==========================================  ==========  ==========  ==========

The grade therefore takes 190 ps of nominal logic from every core path.
LVT flops at both ends give back about 37 ps and SLVT flops about 56 ps.
The other kinds of path keep the nominal logic and wire below, found the
same way with the figures of the first table. A clock-gate enable loses in
addition the gate's earlier clock, since the gate stands above its flops
in the tree.

==============================================  ==========  ==========
Path at 1.25 GHz, nominal logic and wire        Top         Partition
==============================================  ==========  ==========
``SDFHx1`` RVT to ``SDFHx1`` RVT                501 ps      568 ps
SRAM to ``SDFHx1`` RVT                          377 ps      none
``SDFHx1`` RVT to SRAM                          486 ps      none
``SDFHx1`` RVT to an ``ICGx1`` RVT enable       458 ps      524 ps
==============================================  ==========  ==========

Paths of the Release 1.3 layouts that take more than this (section 13.2)
pass because their trees' skew is smaller than the budget. Such a path is
judged by sign-off timing on the grade's layouts, not by this table.

The SRAM's arcs at SS are not characterized. The design assumes that they
scale from the typical view as the kit's own flops do, by about 1.46
(``SDFHx1`` RVT clock-to-Q 66.7 ps at TT and 97.6 ps at SS, 40 ps edge,
2.0 fF). On that scale the SRAM has about 318 ps of clock-to-Q (334 ps with
the 5% derate) and 73 ps of setup, and a path from an SRAM keeps 287 ps of
nominal logic at the top and one into an SRAM 465 ps. The constraints keep
the 10% derate, which is what sign-off times, and the scale is checked by a
separate run, timed with OpenSTA on the grade's first routed top, flow
extraction, SS. It derates the SRAM's cell arcs late by 1.46 x 1.05 =
1.533 instead of 1.10. OpenSTA does not scale a setup check with a cell
derate, so the further 23 ps of setup (73 ps against 50 ps) is taken off
the SRAM inputs' slack by hand. The worst paths are given below.

=================  ==============================================  ==========  ==========
Class              Worst path, start to end                        SRAM        SRAM
                                                                   derate      derate
                                                                   1.10        1.533
=================  ==============================================  ==========  ==========
SRAM read          ``u_deskew3.u_ram0`` to ``read_data[35]``       428.7 ps    334.3 ps
SRAM inputs        ``u_deskew1.input_data[75]`` to                 388.3 ps    365.3 ps
                   ``u_deskew1.u_ram1`` (``wdata_in[11]``)
=================  ==============================================  ==========  ==========

The SRAM's clock-to-Q is 239.8 ps in the first run and 334.2 ps in the
second. The top's worst ``core_clk`` endpoint is off the SRAMs and keeps
32.6 ps in both. At the assumed scale every SRAM path keeps more than
330 ps, so the grade needs no change for them. The run is repeated once
an SS view of the macro exists.

13.2 Release 1.3 layouts at 0.8 ns
----------------------------------

The Release 1.3 sign-off netlists and SS parasitics of both levels were
timed with OpenSTA at 0.8 ns, with the SS libraries of all three
threshold flavors and the functional constraints (``FXR_CORE_PERIOD``
800). The top was timed with the partition's slow timing view and the
SRAM's typical view. Every endpoint was reported once with its worst path,
and the paths were sorted into the classes below. The same runs at 1.0 ns
give the first slack column.

No endpoint fails at 0.8 ns at either level. At the top 134 ``core_clk``
endpoints have less than 100 ps of slack and 47 less than 50 ps. In the
partition 7 endpoints have less than 100 ps. The worst path of each class
is given below.

=============================  ===========  ==========================================  ========  ========
Class                          Unit         Worst path, start to end                    1.0 ns    0.8 ns
=============================  ===========  ==========================================  ========  ========
Reassembly read loop           u_reasm1     ``read_pointer[3]`` to ``ready``            221.6 ps  21.6 ps
Partition status to deskew     u_deskew2    ``u_lane2/st_instance[0]`` to               230.9 ps  30.9 ps
                                            ``read_pointer[7]``
Distributor loop               u_expand     ``column[1]`` to ``distributor_map[22]``    242.5 ps  42.5 ps
Clock-gate enables             u_expand     ``u_reasm2.ring_current`` to                249.7 ps  49.7 ps
                                            ``u_active_gate``
Deskew read-pointer compare    u_deskew1    ``u_deskew3.write_pointer[1]`` to           256.4 ps  56.4 ps
                                            ``read_pointer[4]``
Core reset fan-out             u_stats      ``u_core_reset`` synchronizer to            272.5 ps  72.5 ps
                                            ``g_counter[4].live[13]``
Slice outputs (450 ps)         u_reasm3     ``slice_valid`` to ``slice3_valid``         285.6 ps  85.6 ps
Crossing, ``hclk`` to core     u_regs       ``request_word[0]`` to                      328.6 ps  128.6 ps
                                            ``core_read_data[12]``
Crossbar, 512 bits             u_expand     ``select_data[7]`` to                       338.0 ps  138.0 ps
                                            ``g_slice[3].word[97]``
SRAM inputs (estimate)         u_reasm2     ``read_address[1]`` to ``u_ram0``           595.3 ps  395.3 ps
SRAM read (estimate)           u_deskew3    ``u_ram0`` to ``read_data[50]``             626.8 ps  426.8 ps
Partition FIFO read mux        u_fifo       ``rd_select_q[0]`` to ``rd_data_q[11]``     290.0 ps  90.0 ps
Partition hunt                 u_hunt       ``prev_q[43]`` to ``match_q[32]``           320.7 ps  120.7 ps
Partition align                u_align      ``shift_q[6]`` to ``coarse_q[171]``         342.5 ps  142.5 ps
Partition pack                 u_pack       ``fill_q[6]`` to ``residue_q[119]``         354.3 ps  154.3 ps
Partition lock                 u_lock       ``idle_q[0]`` to ``idle_q[8]``              356.2 ps  156.2 ps
Partition pk_* and st_*        u_lock       ``st_instance_q[0]`` to ``st_instance[0]``  289.6 ps  189.6 ps
Partition clock-gate enables   u_fifo       ``rd_gray_q[2]`` to ``u_rd_gate``           414.6 ps  214.6 ps
Partition crossing, lane       u_fifo       ``g_entry[11].word_q[72]`` to               605.1 ps  405.1 ps
to core                                     ``rd_data_q[72]``
=============================  ===========  ==========================================  ========  ========

The 200 worst ``core_clk`` endpoints of the top (21.6 to 112.3 ps) are 134
in the distributor loop, 28 in the deskew read pointers, 17 behind the
partitions' status outputs, 7 clock-gate enables, 7 slice outputs, 5 in
the reassembly read loop and 2 on the reset fan-out. Those of the
partition (90.0 to 176.2 ps) are 137 in the FIFO read, 30 in the hunt, 15
in the lock, 14 in the align and 4 in the pack. Every stage of the 512-bit
path from the deskew macros to the reassembly macros keeps at least
138 ps.

The split of each worst path is given below. Clock-to-Q of the status
path is the partition view's arc from its ``core_clk`` pin, and that of
the SRAM read includes the 10% derate.

=============================  ==========  ========  =======  ==============
Class                          Clock-to-Q  Logic     Wire     Setup or
                                                              output delay
=============================  ==========  ========  =======  ==============
Reassembly read loop           99.6 ps     609.1 ps  2.2 ps   17.7 ps
Partition status to deskew     314.2 ps    508.8 ps  5.3 ps   32.8 ps
Distributor loop               88.3 ps     578.7 ps  5.6 ps   35.1 ps
Clock-gate enables             72.1 ps     482.8 ps  8.8 ps   68.4 ps
Deskew read-pointer compare    111.5 ps    548.1 ps  9.2 ps   23.2 ps
Core reset fan-out             53.2 ps     575.7 ps  22.2 ps  30.7 ps
Slice outputs                  103.5 ps    132.5 ps  3.1 ps   450 ps
Crossing, ``hclk`` to core     86.3 ps     545.7 ps  8.1 ps   31.4 ps
Crossbar, 512 bits             85.4 ps     474.1 ps  13.0 ps  36.4 ps
SRAM inputs (estimate)         90.8 ps     202.4 ps  2.2 ps   50.0 ps
SRAM read (estimate)           239.8 ps    56.9 ps   5.9 ps   28.1 ps
Partition FIFO read mux        95.5 ps     498.5 ps  40.6 ps  27.4 ps
Partition hunt                 145.6 ps    453.3 ps  4.6 ps   34.6 ps
Partition pk_* and st_*        98.4 ps     79.0 ps   5.4 ps   400 ps
=============================  ==========  ========  =======  ==============

The 1.3 layouts were built and repaired at 1.0 ns, and the grade's own
layouts are built at 0.8 ns, so their figures will differ. Hold,
minimum pulse width and minimum period were not timed again at 0.8 ns.
The grade's LVT and SLVT swaps and upsizing shorten the short paths, so
hold at FF and the pulse widths are judged by sign-off timing on the
grade's own layouts. The SRAM view carries no pulse-width data.
A flat run of the top with all four partitions' netlists and parasitics
at 0.8 ns gave the same worst ``core_clk`` path (21.6 ps), 32.3 ps on the
status path and 133 ``core_clk`` endpoints below 100 ps. That run did not
load the partition's own crossing exceptions, so its 688 failing lane
crossings inside the partitions were timed as synchronous paths and are
left out. The partition run above times them against their bounds. The
project's ``flat_timing`` check, which signs off the grade across both
levels, loads them (section 13.4).

13.3 Fixes, threshold voltage and power
---------------------------------------

The 1.3 layouts already meet 0.8 ns, so the grade needs no change of
architecture or latency. The flow runs at 0.8 ns, and its repair then
treats the classes below as critical instead of leaving them at 200 ps of
slack. Each class has a first measure, and a restructuring in the RTL
only if the grade's layout still misses.

=============================  =============================================================
Class                          Measure at 0.8 ns
=============================  =============================================================
Reassembly read loop           Keep each slice's pointers, ring and ``ready`` in one region
                               beside its macros, size the pointer compare and move its flops
                               to LVT. Restructuring compares the pointers' next values from
                               registered increments.
Partition status to deskew     Place the deskew start logic at the partitions' east edge and
                               size it. Restructuring registers ``st_*`` at the top's input,
                               as ``pk_*`` already is, which delays only the start decision.
Distributor loop               Buffer the map's load enable to its 80 flops with a tree placed
                               among them, and use LVT on the column and count logic.
Clock-gate enables             Place each gate beside its enable logic and use an LVT gate,
                               whose enable setup is 60.5 ps instead of 80.2 ps.
Deskew read-pointer compare    Place the four deskew controls' start logic together in the
                               central column and size it.
Core reset fan-out             Replicate the synchronized reset by region, so that no branch
                               drives the whole counter block.
Partition FIFO read mux        Replicate the read select per group of bits instead of
                               buffering one select to all 160 bits.
Slice outputs, crossbar, SRAM  No measure, since more than 85 ps remains.
=============================  =============================================================

RVT stays the default. LVT is used first, because an SLVT cell leaks
about six times as much as its LVT twin and about 45 times as much as
its RVT twin. The leakage below is the mean of the Liberty views'
state-dependent leakage at SS.

===========  ========  ========  =========
Cell         RVT       LVT       SLVT
===========  ========  ========  =========
``NAND2x1``  1.0 nW    7.2 nW    46.3 nW
``INVx1``    0.7 nW    4.8 nW    30.7 nW
``AO22x1``   1.5 nW    10.3 nW   65.6 nW
``SDFHx1``   3.7 nW    25.3 nW   161.6 nW
``ICGx1``    4.5 nW    30.5 nW   194.9 nW
===========  ========  ========  =========

Release 1.3 holds 1,825 SLVT cells of 77,714 in the whole design (2.35%,
with 1.30% in the partition and 4.67% at the top), against the 27,200
cells that 35% allows. The idle ratio binds well before that. Release 1.3
measured 2.979 mW idle and 27.931 mW at full load at SS, a ratio of
10.7%. At 1.25 GHz the dynamic part of both rises by about 25%, to at
most 3.724 mW and 34.914 mW, and the ratio stays at or below 10.7%
because leakage does not scale with frequency. Staying within 12.5%
allows at most (0.125 x 34.914 - 3.724) / 0.875 = 0.73 mW of added
leakage, which is about 16,000 logic cells or 4,600 flops moved from RVT
to SLVT. The grade's SLVT use is therefore a leakage budget. The cells
moved to SLVT may add at most 0.73 mW at SS, which the idle and full-load
power analysis at SS on the grade's netlist checks. A count of cells does
not bound it, because the added leakage depends on the cell. The 5,946
cells that a 10% share would add to the 1,825 of Release 1.3 add 0.94 mW
as ``SDFHx1`` (157.9 nW each) and 0.71 mW as ``INVx4`` (120 nW each). The 35% share stays the limit on the count. These power
figures are projections from the 1.3 measurement and the Liberty leakage,
not measurements.

The full-load current rises with the dynamic power by about 25%, from
44.3 mA to 55.4 mA at 0.63 V, on the same outline, utilization and grid.
The static drop rises in proportion. The layouts of Release 1.2, whose
cells and grid Release 1.3 keeps, measured 0.36% in the partition and
1.24% at the top, so the grade is projected at about 0.45% and 1.55%,
within the shares of 1.0% and 2.0% (section 8). Sign-off's static IR check
at 0.8 ns measures the drop on the grade's layouts. The ASAP7 kit gives no
current-density limits (its technology LEF has no ``DCCURRENTDENSITY``
rule), so electromigration is not checked at either grade.

13.4 Port budgets
-----------------

The partition's ``pk_*`` outputs get half the cycle, 400 ps, of output
delay from the mean clock arrival, as at 1.0 GHz. Its ``st_*`` outputs
get 560 ps, because the top passes them through its deskew start logic
before a register. That share is the status path of the 1.3 layouts at
0.8 ns (logic 508.8 ps, wire 5.3 ps and setup 32.8 ps, 546.9 ps in all),
rounded up. The 1.0 GHz grade keeps 500 ps on both, so its released
layouts are unchanged. The top's part of the cycle is given below.

======================================================  =========  =========  =========
Top's part of the path                                  1.0 GHz,   1.25 GHz,  1.25 GHz,
                                                        both       ``pk_*``   ``st_*``
======================================================  =========  =========  =========
Wire from the partition pin, input buffer (50 um)       80 ps      80 ps      none
Deskew start logic and its wire                         none       none       514.1 ps
Input register setup at the slow corner                 30 ps      35 ps      32.8 ps
Skew between the partition's flops and the top's        100 ps     100 ps     none
Margin for the top's placement                          290 ps     185 ps     13.1 ps
Output delay given to the partition                     500 ps     400 ps     560 ps
======================================================  =========  =========  =========

The setup of the grade's ``pk_*`` column is that of ``SDFHx1`` RVT at the
64 ps limit (section 13.1). The partition keeps 800 - 30 - 400 = 370 ps
from its mean clock arrival to its ``pk_*`` pins and 800 - 30 - 560 =
210 ps to its ``st_*`` pins. On the grade's first layout its ``st_*``
outputs arrive 144 to 165 ps after the mean arrival, and the partition's
sign-off timing at SS gives the worst of them 45.5 ps of slack against
560 ps (205.5 ps against 400 ps). The grade's sign-off configuration of
the partition lists ``st_*`` at 0.560 ns.

The ``st_*`` share holds no skew between the levels, so the status paths
are judged on the layouts of both levels together. On the grade's first
routed top (flow extraction) the paths from the partitions' ``st_*`` to
the deskew read pointers keep 91 to 218 ps of slack. Three checks cover
the split: the partition's sign-off with its per-port output delays, the
top's sign-off with the partition's timing view, and the project's
``flat_timing`` check across both levels. The flat check links every
copy of the partition into the top's netlist, reads each level's
parasitics and the top's constraints, and applies inside every copy the
partition's own exceptions between its cells and pins, crossing bounds
included. An exception that names a port or a clock is left to the top's
constraints.

In the functional mode the scan ports get 30% of their chain's clock,
240 ps on ``core_clk`` chains (300 ps at 1.0 GHz) and 452 ps on ``lclk``
chains. At 0.8 ns the partition's core scan ports keep 358.0 ps (input)
and 386.7 ps (output), and the top's 171.3 ps and 146.6 ps. Apart from
``scan_in``, ``scan_en``, ``scan_mode`` and ``core_rst_n``, the partition
has no input on the core side (Dombay-FXR integration notes, section
2.2), so no other core input budget is needed. Crossing and reset bounds
are one core period, 800 ps. The bound from ``hresetn`` to the core's
synchronizer is the port's 1,250 ps input delay plus one core period,
2,050 ps at 0.8 ns and 2,250 ps at 1.0 ns. Every crossing path of the 1.3
layouts fits, as listed below.

=================================================  ===============
Bound                                              Slack at 0.8 ns
=================================================  ===============
``hclk`` to ``core_clk``, top                      128.6 ps
``core_clk`` to ``hclk``, top                      425.2 ps
``hresetn`` to the core synchronizer (2,050 ps)    611.9 ps
``core_rst_n`` to the partitions, top              516.9 ps
``lrst<i>_n`` to the partitions, top               735.8 ps
``lclk`` to ``core_clk``, partition                405.1 ps
``core_clk`` to ``lclk``, partition                613.3 ps
``lrst_n``, partition                              667.1 ps
=================================================  ===============

13.5 Synchronizers
------------------

Every two-stage synchronizer into ``core_clk`` (the FIFO write pointer,
the FIFO clear acknowledge, the lane and core reset synchronizers, the
bus request and the core's copy of ``hresetn``) is timed as a flop pair.
Its resolution time is the period less clock-to-Q, setup and the pair's
skew, which is the pair's setup slack with the 30 ps uncertainty added
back. The shortest pairs of the 1.3 layouts are given below.

============================================  =========  =========
Pair                                          1.0 ns     0.8 ns
============================================  =========  =========
``u_regs.u_request_core_sync`` (top)          843 ps     643 ps
``u_regs.u_hresetn_core_sync`` (top)          857 ps     657 ps
``u_core_reset.u_sync`` (top)                 868 ps     668 ps
``u_fifo.u_wr_gray_sync`` (partition)         850 ps     650 ps
``u_fifo.u_ack_sync`` (partition)             853 ps     653 ps
``u_reset.u_lane_core_sync`` (partition)      863 ps     663 ps
============================================  =========  =========

The grade takes 200 ps from every pair. The MTBF of a synchronizer grows
exponentially with its resolution time over the flop's time constant tau
and falls in proportion to the clock rate. The kit does not characterize
tau for its flops. With an assumed tau of 10 ps the MTBF falls by a
factor of e^20 (about 5 x 10^8) and by a further 1.25 for the faster
clock, while the exponent at 0.8 ns is still about 64. At tau = 20 ps the
exponent is 32 at 0.8 ns, against 42 at 1.0 ns. The synchronizers stay
two-stage, and no pair may spend more of its cycle on logic or wire in
the grade's layouts.

The synchronizers that take ``core_clk`` data into another clock are
listed below. Their resolution time follows the destination clock's
period, which does not change, but their data can change up to 1.25
times as often, which lowers their MTBF by at most that factor.

============================================  ===========  ===================
Synchronizer                                  Clock        Period
============================================  ===========  ===================
``u_fifo.u_rd_gray_sync`` (partition)         ``lclk``     1,506 ps
``u_fifo.u_req_sync`` (partition)             ``lclk``     1,506 ps
``u_regs.u_core_status_sync`` (top)           ``hclk``     2,500 ps
============================================  ===========  ===================

The minimum reset lengths of section 3.3 are counted in cycles, so at
0.8 ns the 16 ``core_clk`` cycles last 12.8 ns instead of 16 ns. The FIFO's
two-sided clear (section 4.3) needs no time of its own. Each side holds
the FIFO empty until the other side reports, through a synchronizer, that
it has cleared on its own clock, so the handshake counts cycles of each
side, and the lane reset's 16 ``lclk`` cycles are unchanged.

13.6 Clock transition
---------------------

At 1.25 GHz each phase lasts 400 ps. The duty-cycle bound of section 9.1
scales with the period to 8% of it, 64 ps, which is below the other
bounds (the cells' ranges and sign-off's 66 ps at SS). The limit is
therefore 64 ps on every clock in both modes and at every corner, and the
constraints compute it as the smaller of 65 ps and 8% of the core period.
The worst tree pin of the 1.3 layouts was 56.5 ps in the ``clock_slew``
check.

The scan flop's minimum pulse width at SS (``SDFHx1`` RVT, high pulse) is
58 ps with a 40 ps clock edge, 72 ps with a 64 ps edge (interpolated
between the 40 and 80 ps table points) and 81 ps with an 80 ps edge. The
400 ps phase is 5.6 times the width at the 64 ps limit, and 360 ps, left
after 10% of duty-cycle distortion over the tree, is 5.0 times. At
1.0 GHz the ratio was 500 / 72 = 6.9.

13.7 Lane side
--------------

The lane side does not change. The lane clocks, their windows and input
delays, the capture flops, their delay units and the FIFO write side are
those of the 1.0 GHz grade. The lane inputs keep 107.0 ps of slack at the
top and 84.4 ps at the partition's capture flops at both periods, and only
the FIFO's read side and its crossing bounds follow the core period.

14. Release 2.0: the column outline
===================================

Release 2.0 places the 1.25 GHz grade of section 13 (the Release 1.3
function at a ``core_clk`` period of 0.8 ns) in the slot of a second DSP,
where the oFEC decoder lies south of the block, the OTN framer north of it
and the fabric east of it. Because the slot is a column, both levels are
laid out anew in upright outlines. The rules below replace items 1 to 4 of
section 8 and its outline figures for this derivative. Every other rule of
this specification stands, including the utilizations, the 10 um limit on
plain channels, the routing layers (M6 in the partition, M7 at the top, M8
and M9 for supply), the grids of section 8 and the clock budgets of
section 9.

Figures named as measured on the derivative's first layouts come from the
floorplan reports and routed layouts of its first build. Figures named as
measured on Release 1.4 come from the Release 1.4 layouts. All others were
derived before layout, from the synthesized areas, the kit's views and the
Release 1.4 layouts, and are marked as derived where a table gives them.

The sketch below gives the top to scale in y (um from the die's south
edge), as laid out. The flow runs from south to north.

::

       slice0       slice1       slice2       slice3      north: slice pins, M5
   +--------------------------------------------------+  265.95
   |  output registers                                |  253.92
   |  [reasm0]     [reasm1]     [reasm2]     [reasm3] |  220.32
   |  distributor, crossbar, output control      regs |  east: AHB-Lite, M4
   |  [deskew0]    [deskew1]    [deskew2]    [deskew3]|  129.07
   core_clk trunk, west pin at y = 126.36             |  123.66
   |   | lane0 |    | lane1 |    | lane2 |    | lane3 ||
   |   |       |    |       |    |       |    |       ||    3.51
   |  port buffers                                    |    1.08
   +--------------------------------------------------+    0
         lane0        lane1        lane2        lane3     south: lane pins, M3

14.1 Outlines
-------------

The partition keeps the grade's synthesized cells, 2,052.3 um2 with each
flop counted as its scan flop. At 59% and a core four times as tall as
wide, the core is 437 rows by 546 sites. Its pins stand on the north and
south edges, where the pin escapes take 1.08 um below and above the core,
and the sides take 0.54 um for end caps only.

The top takes 2,495.7 um2 of standard cells, with each flop counted as its
scan flop. This is the synthesis of the same sources at 0.8 ns against the
derivative partition's own timing view. With 16 SRAMs of 280.9 um2 and
four partitions of 3,672.3 um2 (19,183.4 um2) the total is 21,679.1 um2.
At 53% this needs a core of 40,904 um2, which at 1.7:1 is 977 rows
(263.790 um) by 2,872 sites (155.088 um). Both outlines are given below,
as measured on the derivative's first layouts.

===========================  ====================  =====================
Figure                       ``fxr_lane``          ``fxr_top``
===========================  ====================  =====================
Core, width x height         29.484 x 117.990 um   155.088 x 263.790 um
Die, width x height          30.564 x 120.150 um   157.248 x 265.950 um
Die area                     3,672.3 um2           41,820.1 um2
Die-area goal                3,799 um2             42,762 um2
Starting utilization         59.0%                 53.0%
Height over width, core      4.00                  1.70
Height over width, die       3.93                  1.69
===========================  ====================  =====================

Release 1.4's top outline turned upright (a die of 159.300 um x
268.380 um on whole rows) would also meet the goal, but with the smaller
partitions its starting utilization would be 51.8%, more than the point
that rounding to rows and sites may leave below 53%. The outline above is
therefore the smaller one.

The top's core is used as follows from south to north.

=====================================  ====================  ============
Band                                   y um                  Height um
=====================================  ====================  ============
Port strip, lane port buffers          1.08 to 3.51          2.43
Partitions, ``u_lane0`` at the west    3.51 to 123.66        120.15
Gap, core clock trunk                  123.66 to 129.07      5.41
Deskew pairs                           129.07 to 162.67      33.60
Distributor, crossbar, registers       162.67 to 220.32      57.65
Reassembly pairs                       220.32 to 253.92      33.60
Output strip, slice registers          253.92 to 264.87      10.95
=====================================  ====================  ============

The port strip holds the three rows of lane port buffers in nine rows
(2.43 um). It was first derived at 5.4 um, and at that height the middle
band's global route was one track short on six gcell edges. The SRAM rows
stand on the macro placement grid, which moves the deskew row 0.012 um
above the 5.4 um gap.

The partitions stand unturned (R0) at x = 7.992, 45.792, 83.592 and
121.392 um, with 7.236 um channels between them. Their pitch of 37.8 um
is a whole number of the top's 5.4 um M5 strap pitch, for the reason given
in section 14.7, and every position is a multiple of 0.108 um, the common
step of the sites and the M3 tracks, which puts every partition pin on a
top M3 track. The channels are plain. The strips west of ``u_lane0``
(6.912 um) and east of ``u_lane3`` (4.212 um) keep their rows for top
cells.

14.2 Pins
---------

A pin on a north or south edge needs an upright layer and one on an east
or west edge a layer that runs across. The pins of both levels are given
below. Pins are listed from west to east or from south to north.

=========  =====  =======================================  =====  =====  ==========
Level      Edge   Ports                                    Count  Layer  Pitch um
=========  =====  =======================================  =====  =====  ==========
Partition  South  ``lane_data[0..79]``, ``lane_valid``,    163    M3     0.144 to
                  ``lclk``, ``lrst_n``,                                  0.180
                  ``lane_data[80..159]``
Partition  North  ``pk_data[0..63]``, ``pk_valid``,        148    M3     0.180 to
                  ``pk_sof``, ``pk_odd``, ``st_*``,                      0.216
                  ``core_clk``, ``core_rst_n``, scan,
                  ``pk_data[64..127]``
Top        South  the four lanes, each pin under the       652    M3     0.144 to
                  partition pin that it feeds                            0.180
Top        North  ``slice<s>_*``, slice 0 at the west,     524    M5     0.240
                  bits in order
Top        East   AHB-Lite with ``hclk`` and ``hresetn``   88     M4     0.617
Top        West   ``scan_in[0..19]``, ``scan_en``,         44     M4     0.576
                  ``scan_mode``, ``core_clk``,
                  ``core_rst_n``, ``scan_out[0..19]``
=========  =====  =======================================  =====  =====  ==========

The lane pins take M3 at both levels because it is the lowest upright
signal layer and carries no strap at either level, so each lane wire stays
on one track from die pin to partition pin. Its 819 tracks across the
partition give each of the 163 south pins four or five tracks, and the
148 north pins five or six.

The 131 pins of a slice at 0.240 um span 31.2 um, centred in the slice's
38.8 um quarter of the north edge. M5 fits them at five tracks a pin,
where M7 would need 41.6 um at the same five tracks. The pins lie in the
die's margin, north of the ends of the M5 straps. A strap pair blocks 9 or
10 of every 112 M5 tracks, and the router leads a wire aside where its pin
lies over one.

The bus pins spread evenly along the east edge from 2 um above the deskew
row to 2 um below the reassembly row (y = 164.65 to 218.32 um), beside the
register block. The west pins stand around ``core_clk`` at y = 113.68 to
138.44 um, and section 14.6 gives their place.

14.3 Partition routing across the flow
--------------------------------------

In the column the data flow runs north, and the buses that cross a cut
of the partition run on the upright layers below M6, M3 and M5. In the
specification's outline they ran east on M2, M4 and M6. The tracks across
a cut of each outline are counted below from the kit's pitches, less those
under the supply straps (six pairs in each, M5 pairs of 0.12 um wires
0.072 um apart, M6 pairs of 0.288 um wires 0.096 um apart, both every
5.4 um). A 0.024 um wire must keep 0.072 um from a wire wider than
0.025 um on M5 or 0.033 um on M6, so an M5 pair blocks 9 or 10 tracks and
an M6 pair 13 or 14. M2 gives six tracks a row, the seventh lying on the
rail.

======================  ================================  ===========================
Layer                   Column, across 29.484 um          Release 1.4, across 29.7 um
======================  ================================  ===========================
M2                      runs along the cut                660
M3                      819                               runs along the cut
M4                      runs along the cut                619
M5                      554 to 560 (614 less 54 to 60)    runs along the cut
M6                      runs along the cut                380 to 386 (464 less 78 to 84)
Tracks across a cut     1,373 to 1,379                    1,659 to 1,665
======================  ================================  ===========================

The flow's global route keeps every track of a layer (a capacity
adjustment of 0.0), so it judges a cut against the whole supply above.
The kit's default removes 25% of each layer, which would leave 1,030 to
1,034 tracks.

The demand below was counted on the derivative's routed partition, as the
routed wires that cross each cut, measured on the derivative's first
layouts. Distances run from the partition's south edge.

===================================================  ======  ======================
Cut (distance from the lane edge)                    Wires   Share of 1,373 tracks
===================================================  ======  ======================
Lane data at the capture groups (7.1 um)             198     14%
Busiest cut, inside the lane-clock strip (48.6 um)   746     54%
Strip edge, FIFO read word to the core (52.7 um)     668     49%
Busiest cut of the core logic (81.3 um)              623     45%
Packer to the ``pk_*`` and status pins (119.1 um)    147     11%
===================================================  ======  ======================

The busiest cut lies inside the lane-clock strip, where each captured bit
runs to its FIFO entries and the read multiplexer gathers them. The FIFO
entries and the read multiplexer are left to the placer inside the strip.
Even with the kit's 25% removed, the busiest cut would use 72% of what
remains. The first global route of the partition had no overflow, with
the usage of each layer given below, and detailed routing ended with no
violation.

======  =========================================
Layer   Usage of every track, first global route
======  =========================================
M2      14.5%
M3      32.5%
M4      22.8%
M5      30.8%
M6      11.1%
======  =========================================

14.4 Lane capture
-----------------

The forwarded clock enters between bits 79 and 80, 15.273 um from the
partition's west edge. The farthest data pin lies 14.26 um from it
(14.35 um in Release 1.4). The 161 capture groups (port buffer, the eight
cells of the two shift-hold delay units and the capture flop, 3.56 um of
row) stand against the south edge in 7 slot columns 4.158 um apart over
23 rows (6.21 um). Each group stands at most 3.22 um across from its pin,
as measured on the derivative's first layouts. No input wire is then
longer than about 10 um, and the shortest is about 1.5 um. The 8.5 um
between them is 1.3 fF on M3, which the top's ``BUFx4`` port buffer turns
into about 2.7 ps at SS, and with the wire's own delay about 3 ps of
arrival difference. The capture flops spread over 29.5 um of width, as
they spread over 29.7 um of height in Release 1.4. The lane tree keeps its
reach, and the partition keeps its 45 ps share of the spread. The
partition's capture spread is 13.5 ps nominal as measured on the
derivative's first layouts, against 30.6 ps in Release 1.4's check.

Each top lane pin lies on the M3 track of its partition pin, 3.51 um south
of it. All 162 clock, valid and data wires of a lane are then straight and
of equal length. Their ``BUFx4`` port buffers are 0.378 um wide against a
pin pitch of 0.144 to 0.180 um. Two rows hold only 150 of them under the
28.5 um of a lane, and the port strip therefore has three rows of buffers,
at 0.27, 0.54 and 0.81 um above the core's south edge. The inputs of a
lane take the rows in turn, each buffer centred under its pin, or on the
nearest free sites where a tap stands there. ``lclk<i>`` passes a buffer
of the same kind in the first row, under its pin. The top's mismatch then
comes only from where the buffer sits along equal wires, well within its
15 ps.

14.5 SRAM pairs and the 512-bit path
------------------------------------

The macro's abstract allows a quarter turn (``SYMMETRY X Y R90``), but the
SRAMs stay unturned, so that their M4 pin shapes still run across the
macro's edge, as the drawn macro expects. Every pair keeps the orientation
of Release 1.4, the west macro mirrored (MY) and the east one as drawn,
with the pins of both facing the 10 um channel between them. The pair's
logic stands in that channel, which now runs north along the flow. A pair
is 26.72 um wide (two macros of 8.36 um and the channel), and the macro
placement grid widens the channel by at most 0.08 um. Each deskew pair
stands 5.4 um north of its partition, centred on it, so that the
partition's ``pk_*`` and ``st_*`` pins face the channel's south end. The
reassembly pairs stand in a row below the output strip, each centred on
its slice's quarter of the width, with the slice's output registers in the
strip above. The distributor and its crossbar fill the band between the
two rows. The crossbar keeps its registers at both SRAM rows and one in
the middle of the band.

The path runs from the deskew macros' read-data pins (0.05 to 9.14 um
above their south edge) to the reassembly macros' write-data pins (9.60 to
18.70 um above theirs), 100.8 um apart in y. Its lengths on the
derivative's placement are given below, pin to pin along the channels.

==============================  ==================  ====================
Figure                          Column              Release 1.4
==============================  ==================  ====================
Same instance and slice         100.9 to 103.6 um   99.0 to 99.8 um
Farthest (instance 0, slice 3)  214.3 um            217.8 um
Longest crossbar stage          about 107 um        about 109 um
Run along the path              M5, M7 (north)      M4, M6 (east)
Sideways moves                  M4, M6              M5, M7
==============================  ==================  ====================

The deskew pairs are not mirrored in X. That would bring their read data
about 12 um nearer the middle band, but would move their write-data pins
away from the partition. The farthest path is about 3.5 um shorter than in
Release 1.4, whose 109 um crossbar stage kept at least 138 ps at 0.8 ns
(section 13.2), so the margin absorbs the length and the path needs no
change. A cut across the middle band offers 4,308 M3 tracks, 2,941 to
2,970 M5 tracks (3,231 less 29 strap pairs) and 2,423 M7 tracks against
512 bits and their control. The supply's M7 stripes lie over the
partitions only and end at the first M8 strap north of them, so the band's
M7 tracks are all free.

14.6 Core clock
---------------

The partitions need the clock first, because each adds its own tree of
about 164 ps (163.7 ps measured on Release 1.4), and every top sink is
balanced to the partition flops. The partitions' clock pins lie on their
north edges at y = 123.66 um, and the top's ``core_clk`` pin stands on the
west edge at y = 126.36 um, halfway across the gap between those edges and
the deskew row. A trunk runs east along the gap to the middle of the
partitions' clock pins (about 80 um), and an H of about 57 um reaches the
four pins, about 136 um in all. A pin on the north edge would need about
199 um, and one on the south edge, through the middle channel, about
181 um. The east edge is free at the same height, and a pin there would
reach the partitions in the same length. The west edge is chosen because
``core_rst_n`` and the scan ports go with the clock and the east edge
holds the bus. The partitions' scan pins lie on their north edges at
y = 123.66 um, beside the west group, and the top's own chains end along
the same gap.

A second trunk leaves the first at the middle of the row and runs north
to the centre of the top's sinks (about y = 198 um). It carries every
delay that the top sinks need beyond the partition pins, in steps of at
most 5 ps, above their first split. Below that split about 100 ps of tree
remain, made of two H levels (about 45 ps), the root clock gate (about
25 ps) and one leaf level (about 30 ps). Release 1.4 had 160 to 180 ps
below its split and measured 34.7 ps among its top sinks. With at most
5 ps of nominal spread, the derate there took 16.5% to 18.6% of the tree
below the split, so 100 ps of unshared tree gives about 21 to 24 ps (21.5
to 23.6 ps), over the 20 ps budget. The budget needs about 80 ps or less
below the split. The stage delays are those of the designed tree in the
run record "Designed core clock structure of fxr_top", and the other
figures come from the Release 1.4 layouts.

=================================  =======  ==================  ============
Figure                             Budget   Column, derived     Release 1.4
=================================  =======  ==================  ============
Top pin to latest partition pin    235 ps   about 75 ps         111.8 ps
Partition pin to latest flop       300 ps   about 164 ps        163.7 ps
Top pin to every core sink         595 ps   about 245 ps        280.1 ps
Top sinks among themselves         20 ps    about 21 to 24 ps   34.7 ps
Skew across both levels            100 ps   about 40 ps         43.0 ps
Slice registers, mean arrival, SS  none     about 240 ps        262.5 ps
=================================  =======  ==================  ============

The top pin to partition figure scales the Release 1.4 tree, which reached
its partition pins 92 to 212 um from its pin at up to 111.8 ps, to the
136 um of the column. The OTN framer balances its own tree to the mean
arrival of ``core_clk`` at the 524 slice output registers. These are top
sinks, so their mean follows the partition flops and arrives earlier than
on Release 1.4 (Dombay-FXR integration notes, section 13.6). The framer
balances to the figure measured on the derivative's final layouts, with
both levels flat, and not to the estimate above.

14.7 Power grid and IR drop
---------------------------

Both grids keep the layers, widths and pitches of section 8. In the
partition the 22 pairs of M6 straps now run across the width. The M7
stripe pairs of the partitions' grid (2.0 to 3.408 um from a partition's
west edge, every 10.8 um) cross each partition three times and run north
past its edge to the next M8 strap. Each net has 66 joins from M6 to M7,
as in Release 1.4 (6 straps crossed 11 times). No cell lies farther from a
strap than before.

The top's M5 straps (1.35 um from the core's west edge, every 5.4 um,
0.312 um a pair) climb to M8 at the same M8 strap that the stripes reach.
A via stack within about 0.3 um of an M7 stripe breaks the M7 spacing
rule, and in the derivative's first top route it left three markers after
detailed routing beside the north edge of ``u_lane0``. Every partition
therefore stands 1.512 um past a strap pitch from the core's west edge,
which puts the straps midway between the stripe pairs.

At the top, M9 runs upright in 7 pairs of 266 um (about 1,860 um of strap
a net, against about 1,910 um), and M8 at 10.8 um crosses every SRAM three
times, as before. With the same cells, the same 3 mW for each SRAM and the
same grid spacing, the drop is projected at the Release 1.4 figures below.

==========  ======  ============================  ====================
Level       Share   Release 1.4, measured         Column, derived
==========  ======  ============================  ====================
fxr_lane    1.0%    0.43%                         about 0.43%
fxr_top     2.0%    1.26%                         about 1.3%
Together    3.0%    1.70%                         about 1.7%
==========  ======  ============================  ====================

14.8 Port budgets
-----------------

The partition's output budgets at 0.8 ns (section 13.4) rest on the top's
wire from the partition pin. The table below gives the top's nets on
those pins as routed on Release 1.4 and as derived for the column.

===========  ===================  ==================================  ========
Outputs      Release 1.4 wire     Column                              Budget
===========  ===================  ==================================  ========
``pk_*``     1.3 to 36.9 um       at most about 20 um to the deskew   400 ps
                                  channel
``st_*``     15.4 to 49.4 um      four lanes' pins 113 um apart       560 ps
                                  (120 um in 1.4), farthest 57 um
                                  from their centre (60 um)
===========  ===================  ==================================  ========

The ``pk_*`` wire stays within the 50 um that the top's 80 ps allowance
assumes, and the status path to the deskew start logic is about 3 um
shorter. Neither budget changes. The partition keeps ``pk_*`` at
0.400 ns and ``st_*`` at 0.560 ns of output delay from the mean clock
arrival, and the top's margin for its placement stays 185 ps on
``pk_*``.

14.9 Spare cells
----------------

Spare clusters follow section 8.1. Their grids are given below, as
measured on the derivative's first layouts.

==========  ======  ==============  ========  =================  ========
Level       Grid    Pitch um        Clusters  Half-pitch sum um  Limit um
==========  ======  ==============  ========  =================  ========
fxr_lane    3 x 8   9.83 x 14.75    24        12.29 (1.4 13.28)  18
fxr_top     5 x 8   31.02 x 32.97   34        32.00 (1.4 30.51)  40
==========  ======  ==============  ========  =================  ========

In the partition the 9 clusters in the lane-clock strip take ``lclk`` and
the other 15 take ``core_clk``. A cluster takes its clock from registers
of its own region, because its cells join the region that holds it. The
clusters just north of the strip would otherwise take ``lclk`` from the
nearest strip register. Every point of the partition's cell area lies
within 16.3 um of a spare of each kind. At the top, clusters stand in the
port strip, in the side strips beside the partition row, in the gap above
the partitions and in the rows above. The top's spare clock pins stay
tied low.

15. Release 1.5: deskew start and read answer
=============================================

Release 1.5 is the 1.25 GHz grade of section 13 with two faults of the
Release 1.3 function mended. The partition's RTL does not change, and its
layout is that of Release 1.4. The top is laid out anew by the flow of
section 13, in the outline of section 8.

15.1 A start taken while stopped
--------------------------------

While the output is stopped, a deskew buffer that fills lets go of its
start (section 5.2). In the releases before 1.5 any buffer that filled in
Sync was a skew overflow. When one buffer had let go of its start while
the output was stopped, the starts that the other buffers held had no
partner in it that any skew could bring, so they filled in Sync and
stopped the output again with a count in ``SKEW_OVF``. With lane 0 sent
80 ns ahead of the others, this follows every commit made between lane 0's
buffer filling and the others' (the first commit after power-up or after
a core reset), and the return to service after a lane reset.

Each deskew buffer records, with its start, whether the output was in
Sync when it took it (one flop, cleared with the buffer). In Sync, before
the distributor starts, a buffer that fills holding a start taken while
the output was stopped lets it go, uncounted, and keeps no words until its
next even-frame start. A buffer that fills holding a start taken in Sync,
or any buffer that fills once the distributor has started, overflows.
Skew beyond the buffer is therefore still counted: the leading lane's
next start is taken in Sync and fills its buffer before the other lanes'
starts arrive. The mend adds four flops and their gates to the top.

15.2 The read answer and a core reset
-------------------------------------

The core's answer to a register read (``core_read_data``, 20 bits) crosses
to ``hclk`` as held data, qualified by the acknowledge. The bus side copies
it one ``hclk`` edge after the acknowledge has passed its synchronizer.
Before Release 1.5 the answer was cleared by the core reset, so a core
reset that reached the register block after the answer and before the copy
cleared the word under the copy: the read ended OKAY with zero, and on
silicon the response flops could sample a word changing asynchronously to
``hclk``.

The answer now loads only when the core takes a request and has no reset;
its clock gate opens for that load alone. It is held from the take until
the next take, which comes only after the bus side has seen the
acknowledge fall, and so after the copy. A read ends OKAY with the value
that the core read, or ERROR when the bus side sees the core in reset
before the acknowledge (Dombay-FXR interface and registers, section 5.2).

Every other crossing whose held data a reset of its source domain can
change was examined for the same cause, and none has it:

================================  ================================================
Crossing                          Why the other side never copies it while it
                                  changes
================================  ================================================
Shadow map, request word and      A bus reset clears them at least 5 ns after
write flag, ``hclk`` to the core  ``hresetn`` falls, and the core takes no request
                                  from 3 ns after the fall at either grade
                                  (Dombay-FXR interface and registers, section
                                  5.2)
Lane FIFO entries, ``lclk`` to    A lane reset loads every entry from the third
the core                          ``lclk`` edge after ``lrst<i>_n`` falls; the
                                  core reads no entry after the second or third
                                  core edge, and the word read at that edge is
                                  dropped with ``lane_down`` (section 4.3)
FIFO pointers                     Cleared by the two-sided clear, not by either
                                  reset (section 4.3)
Request, acknowledge and status   Single levels, each through a two-stage
levels                            synchronizer
================================  ================================================
