=====================================================
Dombay-FXR interface and registers
=====================================================

1. Top-level ports
==================

All outputs are driven from flip-flops. The ports of ``fxr_top`` are listed
below with the clock that times them and the die edge that holds them.

=============================  ===  =========  =====  =======================
Port                           Dir  Clock      Edge   Description
=============================  ===  =========  =====  =======================
``lclk<i>``                    in   own        west   forwarded lane clock i
``lrst<i>_n``                  in   async      west   lane i reset, active low
``lane<i>_data[159:0]``        in   lclk<i>    west   lane i word
``lane<i>_valid``              in   lclk<i>    west   lane i word is valid
``core_clk``                   in   own        north  core clock
``core_rst_n``                 in   async      north  core reset, active low
``slice<s>_data[127:0]``       out  core_clk   east   slice s word, zero for
                                                      fill and when not valid
``slice<s>_valid``             out  core_clk   east   an output cycle
``slice<s>_start``             out  core_clk   east   slot 0 of a multiframe
``slice<s>_fill``              out  core_clk   east   the slot is not in use
``hclk``                       in   own        north  AHB-Lite clock
``hresetn``                    in   hclk       north  bus reset, active low,
                                                      released synchronously
``hsel``                       in   hclk       north  slave select
``haddr[11:0]``                in   hclk       north  byte address
``htrans[1:0]``                in   hclk       north  transfer type
``hwrite``                     in   hclk       north  write transfer
``hsize[2:0]``                 in   hclk       north  transfer size
``hwdata[31:0]``               in   hclk       north  write data
``hready``                     in   hclk       north  previous transfer done
``hreadyout``                  out  hclk       north  transfer done
``hrdata[31:0]``               out  hclk       north  read data
``hresp``                      out  hclk       north  ERROR response
``scan_en``                    in   static     north  scan shift enable
``scan_mode``                  in   static     north  scan mode
``scan_in[19:0]``              in   per chain  north  scan chain inputs
``scan_out[19:0]``             out  per chain  north  scan chain outputs
=============================  ===  =========  =====  =======================

Scan chains 0 to 15 are the partitions' chains (lane ``i`` has chains
``4i`` to ``4i + 3``), chains 16 to 18 are top core-clock chains and chain
19 is the bus chain. In ``func`` mode ``scan_en`` and ``scan_mode`` are 0.

2. Partition ports
==================

The ports of ``fxr_lane`` are listed below. Every core-side output is a
flip-flop output on ``core_clk``.

=============================  ===  =========  =====  =======================
Port                           Dir  Clock      Edge   Description
=============================  ===  =========  =====  =======================
``lclk``                       in   own        west   forwarded lane clock
``lrst_n``                     in   async      west   lane reset, active low
``lane_data[159:0]``           in   lclk       west   lane word
``lane_valid``                 in   lclk       west   lane word is valid
``core_clk``                   in   own        east   core clock
``core_rst_n``                 in   async      east   core reset, active low
``pk_data[127:0]``             out  core_clk   east   packed payload word
``pk_valid``                   out  core_clk   east   ``pk_data`` is valid
``pk_sof``                     out  core_clk   east   first payload word of a
                                                      frame
``pk_odd``                     out  core_clk   east   the word is from an odd
                                                      frame
``st_lock``                    out  core_clk   east   the lane is locked
``st_instance[1:0]``           out  core_clk   east   locked instance number
``st_am_error``                out  core_clk   east   one-cycle pulse: an AM
                                                      error while locked
``st_lock_lost``               out  core_clk   east   one-cycle pulse: lock
                                                      lost
``scan_en``                    in   static     east   scan shift enable
``scan_mode``                  in   static     east   scan mode
``scan_in[3:0]``               in   per chain  east   chains 0 and 1 lane
                                                      clock, 2 and 3 core
``scan_out[3:0]``              out  per chain  east   scan chain outputs
=============================  ===  =========  =====  =======================

``pk_sof`` and ``pk_odd`` are meaningful only with ``pk_valid``. ``pk_valid``
is never high unless ``st_lock`` is high. ``st_instance`` holds the last
locked instance and is meaningful only while ``st_lock`` is high.

A locked lane loses its lock at the fourth AM error in a row in Release 1.3
and at the third in Release 1.2, and a good AM clears the count.
``st_am_error`` pulses for the error that loses the lock and
``st_lock_lost`` pulses one cycle later, in the first cycle in which
``st_lock`` reads low. The idle timeout and the lane reset end the lock in
the same way in both releases (Dombay-FXR 400G FlexO-x-DSH receive frame
parser, section 4.4).

3. Lane timing
==============

``lane<i>_data`` and ``lane<i>_valid`` are stable from 450 ps before to
450 ps after the rising edge of ``lclk<i>`` at the pins, and are captured on
that edge. The valid pattern must keep to the burst limit of the plan's
section 2.5.

4. Slice output
===============

In each output cycle ``slice<s>_valid`` is high on all four slices together
for exactly one ``core_clk`` cycle, and the slices carry slot ``t`` of the
current slot cycle. A slice whose slot ``t`` is in use carries its next
compacted word with ``slice<s>_fill`` low. A slice whose slot is not in use
carries zero with ``slice<s>_fill`` high. ``slice<s>_start`` is high on all
four slices in the output cycle that carries slot 0 of the first slot cycle
of a multiframe. Outside output cycles every slice output is zero. At 400G
the output carries one word per slice on about 82.8 of every 100 core
cycles.

5. AHB-Lite slave
=================

5.1 Transfers
-------------

The slave takes a transfer in its address phase when ``hsel``, ``hready``
and ``htrans[1]`` are high. Only 32-bit transfers (``hsize`` = 2) at
word-aligned addresses are supported. Registers in the bus domain answer
with no wait state. Registers in the core domain are reached through a
request and acknowledge between the clocks and insert wait states until the
core answers. A transfer ends with a two-cycle ERROR response in the cases
below. Apart from a timed-out core-domain request (section 5.2), it changes
nothing.

=====================================================  ====================
Case                                                   Response
=====================================================  ====================
Address not in the register map                        ERROR
``hsize`` other than 2, or ``haddr[1:0]`` not zero     ERROR
Core-domain register while the core is in reset        ERROR
Core-domain register not answered in 64 ``hclk``       ERROR
``MAP<s>`` or ``COMMIT`` write while a commit is       ERROR
pending
``COMMIT`` write while the core is in reset            ERROR
=====================================================  ====================

Writes to read-only registers are ignored and end OKAY. IDLE and BUSY
transfers end OKAY with no wait state.

5.2 Commit and request handshakes
---------------------------------

The commit handshake uses levels only, so that no reset can read as a new
commit. The bus raises its request only while both core-side levels (busy
and acknowledge) read low, so a commit written after a bus reset that cut
short an offer stays ``PENDING`` until the core has finished the old one.
The shadow flip-flops clear at least 5 ns after ``hresetn`` falls, and the
core stops taking requests within 3 ns of it, so the core never copies a
map that a reset is changing. In Release 1.5 the core's answer to a read is
held from the cycle the core takes the request until its next request, and
a core reset leaves it alone, so a read ends OKAY with the value that the
core read, or ERROR when the bus sees the core in reset before the answer.
In earlier releases a core reset that reaches the register block after the
answer and before the bus copies it can end the read OKAY with zero.

A core-register request that timed out stays raised, with its address held,
until the core answers or is reset, so a late answer never completes a later
transfer. A timed-out request that was raised is still carried out when the
core answers it. An access made while an earlier timed-out request is still
raised is not passed to the core until the core has answered that request.
If the request is still raised at the access's own timeout, the access ends
with ERROR and changes nothing. Writes to read-only
core-domain registers pass through the handshake, take wait states and get
ERROR during a core reset. The window after a core reset and before
``CORE_READY`` rises counts as reset. Any ``COMMIT`` write, even one that
only clears status bits, gets ERROR while a commit is pending or the core
is in reset. ``hrdata`` is zero for writes and ERROR responses.

The bus-domain registers answer with no wait state. A core-domain access
takes three or four wait states when the handshake is idle. The handshake
must see the previous acknowledge fall before it raises a new request, so an
access whose address phase is taken in the last data-phase cycle of another
core-domain access takes 6 or 7 wait states with ``core_clk`` at 1.0 GHz and
5 to 7 at 1.25 GHz. At 1.0 GHz it takes 6 only where the phase between the
clocks lies at the sampling point of the request's or the acknowledge's
synchronizer. At 1.25 GHz it takes 5 in a zero-delay simulation and 7 once
the two crossing paths together take about 1.2 core periods or more. It
takes one fewer for each idle ``hclk`` cycle between the two accesses, down
to the idle figure of three or four.

5.3 Register map
----------------

The registers are listed below. Reset values are zero unless stated.

======  ==================  ====  ======  ==================================
Offset  Name                Type  Domain  Contents
======  ==================  ====  ======  ==================================
0x000   ``ID``              RO    bus     ``0x4658_5202`` (Release 1.2:
                                          ``0x4658_5201``), see below
0x004   ``COMMIT``          RW    bus     see below
0x010   ``MAP0``            RW    bus     [19:0] shadow in-use bits of
                                          slice 0, bit ``t`` for slot ``t``
0x014   ``MAP1``            RW    bus     the same for slice 1
0x018   ``MAP2``            RW    bus     the same for slice 2
0x01C   ``MAP3``            RW    bus     the same for slice 3
0x040   ``STATUS``          RO    core    see below
0x050   ``ACTIVE0``         RO    core    [19:0] active in-use bits of
                                          slice 0
0x054   ``ACTIVE1``         RO    core    the same for slice 1
0x058   ``ACTIVE2``         RO    core    the same for slice 2
0x05C   ``ACTIVE3``         RO    core    the same for slice 3
0x080   ``SNAPSHOT``        WO    core    any write takes a snapshot of the
                                          counters and clears them, and in
                                          Release 1.3 clears
                                          ``STATUS.LOST``; a read returns 0
                                          after the core wait states and
                                          takes no snapshot
0x0C0   ``LOCK_LOST<i>``    RO    core    at 0x0C0 + 4i: lock losses of
                                          lane i
0x0D0   ``AM_ERROR<i>``     RO    core    at 0x0D0 + 4i: AM errors of lane i
0x0E0   ``MISMATCH<i>``     RO    core    at 0x0E0 + 4i: counts each time
                                          lane i locks to another instance
                                          than i
0x0F0   ``SKEW_OVF``        RO    core    deskew buffer overflows
0x0F4   ``REASM_OVF``       RO    core    reassembly buffer overflows
0x0F8   ``ALIGN_ERR``       RO    core    alignment errors at a multiframe
                                          start
======  ==================  ====  ======  ==================================

Counters are 16 bits wide and stop at 0xFFFF. Bits 31:20 of ``MAP<s>`` and
``ACTIVE<s>`` read 0 and are ignored when written.

``ID`` is a constant. Its revision field tells the releases apart, as the
table below gives.

======  ==============  ============  ============  ========================
Bits    Field           Release 1.2   Release 1.3   Meaning
======  ==============  ============  ============  ========================
31:8    ``BLOCK``       ``0x465852``  ``0x465852``  "FXR" in ASCII
7:0     ``REVISION``    ``0x01``      ``0x02``      revision of the function
======  ==============  ============  ============  ========================

The fields of ``COMMIT`` are given below.

======  ==============  ====  ==============================================
Bits    Field           Type  Meaning
======  ==============  ====  ==============================================
0       ``PENDING``     RW    write 1 to commit the shadow maps; reads 1
                              until the map is loaded, with the times of
                              Dombay-FXR 400G FlexO-x-DSH receive frame
                              parser, section 5.5
1       ``REFUSED``     W1C   set when a commit is refused, because its
                              in-use count does not divide 41,040, held
                              until written 1; a refused commit in the same
                              write leaves it set
2       ``CANCELLED``   W1C   a pending commit was cancelled by a core reset
3       ``CORE_READY``  RO    the core domain is out of reset and answers;
                              reads 1 within 10 ``hclk`` cycles after
                              ``core_rst_n`` rises
14:8    ``IN_USE``      RO    in-use count of the shadow maps
======  ==============  ====  ==============================================

The fields of ``STATUS`` are given below.

======  ===============  ==================================================
Bits    Field            Meaning
======  ===============  ==================================================
3:0     ``IN_SERVICE``   lane ``i`` locked to instance ``i``, one core cycle
                         after ``LOCK`` and ``INSTANCE``
7:4     ``LOCK``         ``st_lock`` of lane ``i``
15:8    ``INSTANCE``     ``st_instance`` of lane ``i`` at bits 8 + 2i
16      ``RUNNING``      the output is running
17      ``MAP_VALID``    an accepted map is active
18      ``COMMIT_WAIT``  the core holds a commit for the next multiframe
19      ``LOST``         a lane has lost its lock since the last
                         ``SNAPSHOT`` (Release 1.3, 0 in Release 1.2)
======  ===============  ==================================================

The other bits of ``STATUS`` read 0. ``LOST`` is set at the end of every
core cycle in which the ``st_lock_lost`` output of any lane is high, so it
takes every loss of lock, whether on AM errors, on the idle timeout or on a
lane reset. It holds until the core carries out a ``SNAPSHOT`` write, which
clears it in the core cycle in which the counters take their snapshot. A
loss in that same cycle leaves it set, because the loss belongs to the new
interval (section 6). A core reset clears it and gives no loss, and a bus
reset leaves it as it is. ``LOST`` is read through the core-register
request of section 5.2 with the rest of ``STATUS``, so a read takes the
same wait states, gets ERROR while the core is in reset, and shows a loss
from the core cycle after the ``st_lock_lost`` pulse.

6. Requests that meet
=====================

Where two requests can meet on one address or resource, the outcome is fixed
as below.

===============================================  ==========================
Requests                                         Outcome
===============================================  ==========================
``MAP<s>`` or ``COMMIT`` write against a         ERROR response, the
pending commit                                   shadow map and the pending
                                                 commit unchanged
Commit against a running multiframe              the map becomes active at
                                                 the next multiframe start
                                                 of both the distributor
                                                 and the read side
Counter read against its update                  the read returns the last
                                                 snapshot, which no event
                                                 changes
``SNAPSHOT`` against a counter update in the     the event is counted in
same core cycle                                  the new interval
``SNAPSHOT`` against a lock loss in the same     ``STATUS.LOST`` stays set
core cycle (Release 1.3)                         and ``LOCK_LOST<i>``
                                                 counts the loss in the new
                                                 interval
``STATUS`` read taken by the core in the cycle   the read returns ``LOCK``
of a lock loss                                   low with ``IN_SERVICE``
                                                 still set for that lane;
                                                 in Release 1.3 it returns
                                                 ``LOST`` as it stood
                                                 before the loss, and later
                                                 reads show the loss until
                                                 the next ``SNAPSHOT``
Bus reset against a pending commit               the core either completes
                                                 the commit whole or never
                                                 sees it; the active map is
                                                 the old or the new one
Bus reset against a ``SNAPSHOT``                 the snapshot, with the
                                                 clear of ``STATUS.LOST``
                                                 in Release 1.3, is taken
                                                 whole or not at all
Core reset against a pending commit              the commit is cancelled,
                                                 ``CANCELLED`` is set and
                                                 the map is invalid
Lane reset against a FIFO transfer               the FIFO is emptied by the
                                                 two-sided clear; no stale
                                                 word is read
SRAM read and write of one address in one cycle  never issued; the read
                                                 would return the old word
===============================================  ==========================
