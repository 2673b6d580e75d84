=====================================================
Dombay-FXR integration notes
=====================================================

1. Design
=========

1.1 Top
-------

``fxr_top`` is the block that chip integration places. It takes the four
decoded lanes of the oFEC decoder on its west edge and drives the four
OTUC slices to the OTN framer on its east edge. The AHB-Lite slave, the
core clock and reset and the scan ports are on the north edge, and the
south edge has no pins. The four copies of the lane partition ``fxr_lane``
stack along the west edge, ``u_lane0`` at the north, with 8.1 um plain
channels between them and a 5.4 um strip of port buffers between them and
the die edge. Each deskew SRAM pair stands east of its partition at the
same height, the distributor fills the central column, and each
reassembly pair stands near the east edge in its slice's band of pins.

The top's outline follows its synthesized cells, the 16 SRAMs and the four
partition outlines at 53% starting utilization and an aspect of 1.7:1, as
given in the table below. Signals route on M2 to M7 and clocks on M4 to
M7. M8 and M9 carry the supply mesh (section 7).

====================================  ===========================
Item                                  Value
====================================  ===========================
Die (width x height)                  268.43 x 159.30 um
Core (width x height)                 266.27 x 157.14 um
Standard cells, scan flops counted    2,490 um2 at synthesis
SRAMs and partition outlines          19,689 um2
Starting utilization                  53.0%
Standard cells after routing          24,190 cells, 3,391 um2
====================================  ===========================

The figures come from the layouts of Release 1.2 (commit 6a32fd5), and
the cells after routing are sign-off's placement figures on the routed top.

1.2 Partition
-------------

``fxr_lane`` is hardened once and placed four times in ``fxr_top`` as
``u_lane0`` to ``u_lane3``. It is a rectangle of about 4:1, with the lane
pins on its west edge and the core side on its east edge, so that a lane
enters from the decoder side and its packed words leave towards the deskew
buffers at the same height. Signals route on M2 to M6. The supply pins are
the M6 straps of its grid, which the top joins from M7.

The outline follows the synthesized netlist. Each flop is counted as the
scan flop that replaces it after the floorplan, the core is sized for 59%
utilization at 4:1, and the height is rounded up to whole rows (0.27 um)
and the width to whole sites (0.054 um). Four rows and twenty sites between
core and die hold the pin escapes. The figures at ``FIFO_DEPTH`` 12, the
RTL's default, on the layouts of Release 1.2 (commit 6a32fd5), are given
in the table below. The figures after routing are sign-off's.

=================================  ==================
Item                               Value
=================================  ==================
Cell area, scan flops counted      2,054 um2
Core (width x height)              117.07 x 29.70 um
Die (width x height)               119.23 x 31.86 um
Cells after routing                13,381
Utilization after routing          65.9%
Lane-clock strip width             51.2 um
=================================  ==================

The lane-clock strip holds every ``lclk`` register and clock gate (the 161
capture flops, the ``FIFO_DEPTH`` x 160 FIFO entries and the write side)
and the FIFO's read multiplexer, whose 960 cells select among the entries
and are placed beside them. Its width is the area of these cells
(897 um2) over 59% of the core height, so it grows with the depth. The 161
capture flops stand in two columns against the west edge, each in the row
of its own pin, with its port buffer and eight delay cells between pin and
flop for the shift mode's hold (section 4.5). Each FIFO entry
stands in a pair of columns east of them, each flop in the row of the
capture flop that feeds it, so that the entry's clock gate (taken at
``ICGx5``) drives one compact column and every captured bit runs straight
east along its row. The core logic
follows the data eastward (FIFO read side, hunt, lock and align, pack),
which placement reaches from the connections alone. No further guide was
needed.

2. Pins
=======

2.1 Top
-------

Every signal pin of the top is on M4 (west and east edges) or M5 (north
edge), and the supply pins are the M9 straps. The pins are placed as
listed below.

======  =====  ===============================================================
Edge    Layer  Pins
======  =====  ===============================================================
West    M4     four bands, lane 0 at the north. In each band, from north to
               south: ``lane<i>_data[0]`` to ``lane<i>_data[79]``,
               ``lane<i>_valid``, ``lclk<i>``, ``lrst<i>_n``,
               ``lane<i>_data[80]`` to ``lane<i>_data[159]``
East    M4     four bands, slice 0 at the north. In each band, from north to
               south: ``slice<s>_data[0]`` to ``slice<s>_data[127]``,
               ``slice<s>_valid``, ``slice<s>_start``, ``slice<s>_fill``
North   M5     from west to east: ``scan_in[0]`` to ``scan_in[19]``,
               ``scan_en``, ``scan_mode``, ``hclk``, ``hresetn``, ``hsel``,
               ``hready``, ``hwrite``, ``htrans``, ``hsize``, ``haddr``,
               ``hwdata``, ``core_clk``, ``core_rst_n``, ``hreadyout``,
               ``hresp``, ``hrdata``, ``scan_out[0]`` to ``scan_out[19]``,
               each bus in bit order from bit 0
South   none
======  =====  ===============================================================

Each lane pin lies exactly west of the partition pin that it feeds, so that
its port buffer and wires match the other pins of its lane. The slice pins
fill the middle of their band at a pitch of 0.240 um, which is the 0.288 um
aim brought down to fit 131 pins in a quarter of the core height. The
north pins are spread evenly from the east side of the deskew pairs to
2 um short of the reassembly pairs.

2.2 Partition
-------------

The partition's pins are on M4, spread evenly over the core height and
snapped to the M4 tracks, in the order below from north to south.

======  ====================================================================
Edge    Pins, north to south
======  ====================================================================
West    ``lane_data[0]`` to ``lane_data[79]``, ``lane_valid``, ``lclk``,
        ``lrst_n``, ``lane_data[80]`` to ``lane_data[159]``
East    ``pk_data[0]`` to ``pk_data[63]``, ``pk_valid``, ``pk_sof``,
        ``pk_odd``, ``st_lock``, ``st_instance[1:0]``, ``st_am_error``,
        ``st_lock_lost``, ``core_clk``, ``core_rst_n``, ``scan_en``,
        ``scan_mode``, ``scan_in[3:0]``, ``scan_out[3:0]``, ``pk_data[64]``
        to ``pk_data[127]``
======  ====================================================================

Both clocks enter at the middle of their edge. ``pk_data[63:0]`` faces
one macro of the deskew pair and ``pk_data[127:64]`` the other.

3. Clocks
=========

3.1 Roots and modes
-------------------

The block has six clock roots, all entering at the top, as listed below.
The three groups are asynchronous to each other, and so are the four lane
clocks.

===============  =============  ===================  ============  =========
Top port         Partition      Functional period    Shift period  Setup
                 port                                              margin
===============  =============  ===================  ============  =========
``core_clk``     ``core_clk``   1,000 ps             10 ns         30 ps
``lclk0..3``     ``lclk``       1,506 ps (664 MHz)   10 ns         45 ps
``hclk``         none           2,500 ps             10 ns         100 ps
===============  =============  ===================  ============  =========

Hold is checked with 8 ps of uncertainty on every clock. In the shift mode
``scan_en`` and ``scan_mode`` are both 1 and every root runs at 100 MHz.

3.2 Top trees
-------------

The tree builder builds the core, bus and lane trees of the top with a
skew bound of 20 ps. The SRAM clock pins hang on the core register tree,
and each lane clock passes a port buffer of the same cell as its lane's
data, in the data buffers' column, before it reaches its partition. The
core tree's insertion up to the partitions is matched to the partition's
own tree, so that both levels' flops see the clock together.

The budgets of the plan (section 9) and the measured figures are given
below, at SS with 5% OCV. Insertion is the latest late arrival, and skew
the largest late arrival less the smallest early one with the common
path's pessimism removed.

============================================  ==========  ===========
Figure                                        Budget      Measured
============================================  ==========  ===========
``core_clk``, top pin to every sink           595 ps      255.1 ps
``core_clk`` skew across both levels          100 ps      40.7 ps
Top tree, pin to the latest partition pin     235 ps      94.1 ps
Top core sinks among themselves               20 ps       40.7 ps
Partition tree, pin to the latest flop        300 ps      160.1 ps
Partition core skew                           30 ps       22.5 ps
============================================  ==========  ===========

The figures come from the project's ``core_clock`` check on the layouts of
Release 1.2 (commit 6a32fd5), with sign-off's extraction at both levels.
The skew among the top's own core sinks misses its 20 ps and is an open
item of the project. On the layouts of Release 1.1 (commit 93b054d) it was
41.3 ps, with 265.8 ps of insertion, 43.6 ps across both levels and
22.9 ps in the partition.

3.3 Core clock at the slice outputs
-----------------------------------

The OTN framer balances its own tree to the arrival of ``core_clk`` at the
registers that drive the slice outputs. There are 524 of them, one for
each of the 4 x 131 slice pins. Their arrival from the ``core_clk`` pin is
given below. The nominal figures have no derate, and the late figure is
the latest arrival with 5% OCV.

=======  ================  ===============  ================  ==============
Corner   Nominal earliest  Nominal mean     Nominal latest    Late, 5% OCV
=======  ================  ===============  ================  ==============
SS       230.3 ps          235.9 ps         237.9 ps          249.8 ps
TT       176.4 ps          177.9 ps         179.7 ps          188.7 ps
FF       144.7 ps          146.6 ps         151.2 ps          158.8 ps
=======  ================  ===============  ================  ==============

``make slice-clock`` measures these figures on the final layouts, with both
levels linked flat in the functional mode. The figures above come from
the layouts of Release 1.2 (commit 6a32fd5) with sign-off's extraction at
both levels (Release 1.1, commit 93b054d: mean 245.4 ps at SS, 181.5 ps at
TT and 146.7 ps at FF). The framer balances to the mean, so its tree must
follow the 1.2 figures.

3.4 Lane clocks and capture
---------------------------

Every lane input must reach its capture flop within a spread of 120 ps of
data-minus-clock arrival over its 161 inputs, and each lane clock must
arrive within 350 ps of its pin with at most 80 ps of skew among the
capture flops. The worst lane gives the figures below, at SS with 5% OCV,
on the layouts of Release 1.2 (commit 6a32fd5).

=========================================  =========  ===========
Figure                                     Limit      Measured
=========================================  =========  ===========
Capture spread, top pin to capture flop    120 ps     78.6 ps
Capture spread in the partition, nominal   45 ps      27.8 ps
``lclk<i>`` insertion, top pin             350 ps     176.2 ps
``lclk<i>`` skew at the capture flops      80 ps      19.8 ps
=========================================  =========  ===========

The lane capture skew report gives every lane at SS and FF, and the
partition alone. ``make lane-skew-report`` writes it from the final
layouts, and it names the commit and the files it was made from. The
report of Release 1.3 (``make lane-skew-report-1.3`` on the sign-off runs
of the 1.3 layouts) gives every figure of the table above unchanged, at
both corners and for the partition alone.

3.5 Partition trees
-------------------

The partition's shares of the clock budgets are given below, at the slow
corner with 5% OCV. Insertion is the late-derated arrival at the latest
sink, counted from the partition pin.

=======================  ===================  ==========  =================
Clock                    Insertion at most    Skew        Other
=======================  ===================  ==========  =================
``core_clk``             300 ps, root gate    30 ps       period 1,000 ps,
                         included                         uncertainty 30 ps
``lclk``                 260 ps               80 ps       period 1,506 ps,
                                                          uncertainty 45 ps
=======================  ===================  ==========  =================

The routed trees reach the figures below in the flow's clock report on
the final layout of Release 1.2 with extracted wires (``make
lane-final-timing``, run by ``make signoff`` of the release). Skew here is
the latest late arrival less the earliest early one, without the common
path's pessimism removed, so it reads higher than the budget's measure.
The sinks include the spare flops and clock gates of section 11.

==========================  ============  ===========  ============
Clock                       Sinks         Insertion    Skew
==========================  ============  ===========  ============
``core_clk``                1,512         160.5 ps     29.7 ps
``lclk``                    2,114         141.2 ps     27.5 ps
``lclk``, capture flops     161           138.3 ps
==========================  ============  ===========  ============

The trees are built of SLVT buffers, which take about a fifth off their
delay and with it the part of the skew that the 5% derates make. On the
layouts of Release 1.2 (commit 6a32fd5) the capture spread at the capture
flops is 77.1 ps with 5% OCV and 30.0 ps nominal, against the partition's
45 ps, and the functional setup slack at the lane inputs is 84.4 ps at SS,
the partition's worst. Their hold was last measured when the delay units
went in (run record "Shift-mode hold at the top's lane inputs"), at least
466 ps at FF in the functional mode, and in the shift mode 45.7 ps at FF
and 166.5 ps at SS, counted from the pin.

The two clocks are asynchronous. Every path between them is bounded by one
core period (1,000 ps, the shorter clock) with
``set_max_delay -ignore_clock_latency`` and has no hold check. The
crossings are listed below.

===========================  =================  ===========================
From                         To                 Scheme
===========================  =================  ===========================
``u_fifo.wr_gray``           core_clk           cyclic Gray pointer into a
                                                two-stage synchronizer
``u_fifo.rd_gray_q``         lclk               the same, the other way
``u_fifo.req_q``             lclk               two-sided clear request
``u_fifo.wr_ack``            core_clk           two-sided clear acknowledge
``u_fifo.g_entry*.word_q``   ``rd_data_q``      words, read only after the
                                                pointer that announces them
                                                has been synchronized
``lrst_n``, ``core_rst_n``   both               reset synchronizers
===========================  =================  ===========================

3.6 Clock transition
--------------------

Both levels' constraints set a clock-path transition limit of 65 ps on
every clock in both modes, derived in the specification (Dombay-FXR 400G
FlexO-x-DSH receive frame parser, section 9.1). The tree builder reads
the limit and aims its leaves at 50 ps. The largest slew by kind of pin,
over both modes, is given below in ps for the partition alone, the top
with the partition's timing view and both levels flat. The figures come
from the project's ``clock_slew`` check on the layouts of Release 1.2
(commit 6a32fd5).

=========  ======  ====  ======  ====  ========  ====
Level      Corner  Port  Buffer  Gate  Register  SRAM
=========  ======  ====  ======  ====  ========  ====
Partition  SS      51.3  52.4    33.6  44.4      none
Partition  TT      34.0  35.8    25.6  34.5      none
Partition  FF      24.9  27.6    22.1  30.6      none
Top        SS      49.5  49.3    37.7  47.3      28.4
Top        TT      33.1  38.8    29.5  34.0      21.2
Top        FF      24.7  38.1    26.0  27.5      17.5
Flat       SS      31.4  56.5    37.7  47.3      28.4
Flat       TT      20.9  39.8    29.5  34.5      21.2
Flat       FF      15.5  38.1    26.0  30.6      17.5
=========  ======  ====  ======  ====  ========  ====

The worst pin is the input of a partition's ``lclk`` leaf buffer, 56.5 ps
at SS flat, and the register clock pins reach at most 34.5 ps at TT,
within sign-off's 60 ps. Any change to the trees, a metal-only change
included, must keep every pin within 65 ps, which
``make check-clock_slew`` judges.

4. Port timing
==============

4.1 Top, functional mode
------------------------

The top's port timing in the functional mode is given below. Every input
is driven by a ``BUFx4_ASAP7_75t_R`` and every output sees 5 fF. A delay
against the mean arrival counts from the mean arrival of its clock at the
top's registers, so that it follows the tree. The lane inputs count from
their clock's pin, because the window is defined there.

==============================  ===========  =============  ========  ========
Ports                           Clock        Reference      Max       Min
==============================  ===========  =============  ========  ========
``lane<i>_data``,               ``lclk<i>``  pin            1,056 ps  450 ps
``lane<i>_valid`` (input)
``slice<s>_*`` (output)         core_clk     mean arrival   450 ps    0 ps
``hresetn``, ``hsel``,          ``hclk``     mean arrival   1,250 ps  0 ps
``haddr``, ``htrans``,
``hwrite``, ``hsize``,
``hwdata``, ``hready`` (input)
``hreadyout``, ``hrdata``,      ``hclk``     mean arrival   1,250 ps  0 ps
``hresp`` (output)
``scan_in``, ``scan_out``       chain's      mean arrival   30% of    0 ps
                                clock                       period
==============================  ===========  =============  ========  ========

The lane window of 450 ps either side of the rising edge of ``lclk<i>``
gives the input delays of 1,506 - 450 = 1,056 ps and 450 ps. ``scan_en``
and ``scan_mode`` are held at 0. ``core_rst_n`` and ``lrst0_n`` to
``lrst3_n`` are asynchronous. They are bounded by 1,000 ps with
``set_max_delay -ignore_clock_latency`` and have no hold check.
``hresetn`` is timed as a bus input, and its path into the core clock,
through the core's own synchronizer, is bounded by 2,250 ps from the
``hclk`` edge.

4.2 Top, shift mode
-------------------

In the shift mode every port has 3,000 ps of maximum and 0 ps of minimum
input or output delay. The scan, slice and bus ports count from the mean
arrival of their clock at the top's registers.

The lane inputs count from the ``lclk<i>`` pin instead, because no register
of the top is on a lane clock. The tester must therefore change
``lane<i>_data`` and ``lane<i>_valid`` no earlier than the rising edge of
``lclk<i>`` at the pin, and have them settled 3,000 ps after it. The
partition judges the same inputs from its own ``lclk`` pin, and its delay
units (section 4.5) give the hold that this asks for.

4.3 Partition lane inputs
-------------------------

Between its pins and the partition's, the top carries data and clock
through matched port buffers and wires of about 150 ps. Their nominal
mismatch is at most 15 ps. Under 5% OCV the data path may be late by 5%
while the clock path is early by 5%, which adds 0.10 x 150 = 15 ps. The
window at the partition pins is therefore narrowed by 30 ps on each side.

==================  ==============  ==================  ===================
Port                Clock           Max input delay     Min input delay
==================  ==============  ==================  ===================
``lane_data[*]``,   ``lclk`` at     1,056 + 30 =        450 - 30 = 420 ps
``lane_valid``      the pin         1,086 ps
==================  ==============  ==================  ===================

The partition then has 1,506 - 1,086 - 45 = 375 ps, less the capture
flop's setup time, for the data path from pin to flop against the lane
clock's insertion, and 420 - 8 = 412 ps, less the hold time, the other
way. Its own share of the capture spread is 45 ps nominal.

4.4 Partition core side
-----------------------

Every core-side output is a flop on ``core_clk``, and the top captures
``pk_*`` and ``st_*`` in its input register in the same cycle. The budget
counts from the mean arrival of ``core_clk`` at the partition's registers.
The top's share of the 1,000 ps cycle is given below.

======================================================  =========
Top's part of the path                                  Budget
======================================================  =========
Wire from the partition pin, input buffer (50 um)       80 ps
Input register setup at the slow corner                 30 ps
Skew between the partition's flops and the top's        100 ps
Margin for the top's placement                          290 ps
Output delay given to the partition                     500 ps
======================================================  =========

The partition's own part is 1,000 - 500 - 30 (uncertainty) = 470 ps from
its mean clock arrival to its pin, for clock-to-output, the output buffer
and the wire to the east edge. The minimum output delay is 0.

4.5 Partition scan, resets and modes
------------------------------------

In the functional mode ``scan_en`` and ``scan_mode`` are held at 0, and the
scan ports get 30% of their chain's clock period (452 ps on ``lclk``,
300 ps on ``core_clk``), counted from the mean arrival of their chain's
clock. In the shift mode every clock runs at 10 ns, both scan controls are
1, and every port has 3 ns of input or output delay. The scan ports count
from the mean arrival of their chain's clock. The lane inputs count from
the ``lclk`` pin, because the top has no register of its own on
``lclk<i>`` and so reads them from its pin as well.

The capture flops stand some 140 ps down the ``lclk`` tree at the slow
corner and about 85 ps at the fast one, so with the port buffer alone the
lane inputs would miss shift-mode hold by more than 100 ps. Every capture flop therefore gets
the same two delay units, placed in its row between the port buffer and
the flop. A unit is two delay cells of one kind, each followed by an
inverter (``HB4xp67`` and ``INVx1`` twice, then ``HB2xp67`` and ``INVx1``
twice). These cells fall 7 to 25 ps slower than they rise, and the
inverters make every cell pass one rising and one falling edge on each
path, so the chain adds no rise-fall difference to the capture spread.
The units add about 140 ps at FF and 300 ps at SS. The clock-tree and ECO
stages judge the hold from the pin at SS and FF and would add a third,
``HB1xp67`` unit if it fell short of 25 ps, which leaves about 12 ps at the
top. The functional window moves by the same delay on every input and
keeps its margins (section 3.5).

``lrst_n`` and ``core_rst_n`` are asynchronous. They are bounded by 1,000 ps
with ``set_max_delay -ignore_clock_latency`` and have no hold check. Each
passes a two-stage synchronizer in every domain that it reaches.

5. Resets
=========

Every reset port is active low, and every functional flop takes its reset
synchronously. Each reset must be held low for the cycles below, counted
on running clocks, and acts alone as listed. The plan (section 3) gives
the full behaviour.

==============  ==============================  ==============================
Port            Minimum low time                Effect alone
==============  ==============================  ==============================
``core_rst_n``  16 ``core_clk`` cycles          clears the core domain, empties
                                                every lane FIFO and returns
                                                every lane to hunting, makes
                                                the active map invalid and
                                                stops the output until a new
                                                commit, cancels a pending
                                                commit, and answers core
                                                register accesses with ERROR
``lrst<i>_n``   16 ``lclk<i>`` cycles and       clears the lane's capture and
                16 ``core_clk`` cycles          write side, counts a loss of
                                                lock, stops the output and
                                                flushes the top's buffers;
                                                the other lanes keep lock.
                                                A lane reset of a lane that
                                                is not locked gives no
                                                ``st_lock_lost`` and counts
                                                nothing
``hresetn``     8 ``hclk`` cycles (20           returns the bus registers to
                ``core_clk`` cycles follow)     their reset values; traffic,
                                                active maps, lock and
                                                counters are untouched, and a
                                                pending commit completes or
                                                is cancelled whole
==============  ==============================  ==============================

``core_rst_n`` and the lane resets are asserted and released through
two-stage synchronizers in every clock that they reach. ``hresetn`` is
released synchronously to ``hclk`` by the fabric, and the slave serves a
transfer in the first ``hclk`` cycle after it rises. No port accepts a
transfer while the logic behind it is in reset. In the shift mode
``scan_mode`` bypasses the synchronizers.

6. Scan chains
==============

Every flop is a scan flop (ASAP7 ``SDFH``, which has only ``QN``, so each
stage inverts). Each chain runs on one clock, so no lockup latch is
needed, and none ends on a synchronizer's first stage. The top's 20
chains are listed below, from the routed top of Release 1.2 (commit
6a32fd5).

=============  ===================  ====================  ============
Chains         Clock                Flops a chain         Place
=============  ===================  ====================  ============
4i, 4i + 1     ``lclk<i>``          1,053                 ``u_lane<i>``
4i + 2         ``core_clk``         750                   ``u_lane<i>``
4i + 3         ``core_clk``         750                   ``u_lane<i>``
16, 17, 18     ``core_clk``         1,493                 top
19             ``hclk``             162                   top
=============  ===================  ====================  ============

Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``. Each chain inverts
as many times as it has flops, unless repair put inverter pairs into it,
which keep the count odd or even. A chain shifts in the shift mode at
100 MHz with ``scan_en`` and ``scan_mode`` at 1.

The partition's four chains are stitched by location after global
placement. Each runs west through its half of the domain and back east,
so that both of its ports are on the east edge. The lane chains hold about
93 + 80 x ``FIFO_DEPTH`` flops each, within the 1,600 of a chain at every
depth from 6 to 12. The top's own chains are stitched the same way.

7. Supply grid and static IR drop
=================================

The block has one supply, ``VDD`` and ``VSS``, fed at the top's M9 straps.
The grids of both levels are listed below.

=========  ======================================  =============================
Level      Layers                                  Joins
=========  ======================================  =============================
Top        M1 and M2 rails, M5 straps at 5.4 um,   partitions' M6 pins by M7
           M8 straps of 1.6 um at 10.8 um, M9      straps at 10.8 um; SRAMs' M4
           straps of 1.6 um at 21.6 um; pins on    pins by M5 stripes at
           M9                                      2.16 um, stacked up to M8
Partition  M1 and M2 rails, M5 and M6 straps       none below; its M6 straps are
           every 20 rows; pins on M6               its supply pins
=========  ======================================  =============================

The drops of the two levels add, so the specification's 3% of static IR
drop per rail is shared as 1.0% in the partition and 2.0% at the top, with
3 mW taken for each SRAM. The whole sign-off runs of both levels on the
layouts of Release 1.2 (commit 6a32fd5) measured 0.36% in the partition
and 1.24% at the top, 1.60% together (1.1: 0.31%, 1.24% and 1.55%).

8. Idle power
=============

With all clocks running, no valid lane data and the bus quiet, the
standard cells must draw at most 15% of their power at full load. The
ratio measured by the project's ``idle_power`` check is given below for
Release 1.2, with Release 1.1 for comparison (mW).

=======  ================  ================  =============
Corner   Full load         Idle              Ratio
         1.1 / 1.2         1.1 / 1.2         1.1 / 1.2
=======  ================  ================  =============
SS       27.813 / 27.929   2.719 / 2.977     9.8% / 10.7%
TT       34.224 / 34.444   2.687 / 2.991     7.9% / 8.7%
=======  ================  ================  =============

Power comes from sign-off's own power check on the final netlists with
extracted parasitics, with the activity of the top's testbench. Full load
is the whole ``workload`` run, a sustained 400G stream on all four lanes.
Idle is the quiet window of the ``idle`` run, 5,000 ns from 200 ns after
bring-up (802 to 5,802 ns), with the map loaded, every clock running and
neither lane data nor bus transfers. Standard-cell power is the total less
the SRAMs. The top's own cells are counted once, and the partition, run
under the top's testbench as ``u_lane0``, is counted four times. The 1.2
figures come from the check on the layouts of Release 1.2 (commit
6a32fd5), the 1.1 figures from those of commit 93b054d.

Where the idle power goes (SS, 1.2, mW; ``make power-breakdown`` sorts the
check's per-instance power by part and clock domain):

=====================================================  ======  ==========
Part                                                   Idle    Full load
=====================================================  ======  ==========
Top core clock tree above the gates                    0.603   0.603
Top free registers (322 control registers)             0.302   0.334
Top rest (gated trees and registers, gates, logic)     0.269   7.237
Partition core and lane-clock trees above the gates    0.848   0.848
(four partitions)
Partition free registers (163 each, four partitions)   0.600   0.664
Partition rest (four partitions)                       0.356   18.244
Total                                                  2.977   27.929
=====================================================  ======  ==========

Every design register clocked in idle is control state, a pointer or a
synchronizer that must see the first word, the bus or the other clock in
its cycle. The 163 free registers of a partition include its 20 spare
flops, whose clock pins are on the tree (section 11). The 160 capture data
registers of each lane stand behind a gate whose enable is the lane valid
of the same edge, so they take the first word after idle on the edge that
brings it. Each SRAM port's clock runs only in cycles with its port
enable, so in idle the SRAMs draw some 2 mW against 88 mW in Release 1.0,
by their typical-only view. The run records "Power breakdown of Release
1.0" and "Power breakdown of Release 1.1" give the tables by clock domain,
by part and by threshold voltage for those releases.

9. Estimates
============

The SRAM's Liberty view is typical only. Its arcs carry a 10% derate at
every corner, and every timing figure on a path into or out of an SRAM is
an estimate, and so is the static IR drop, which takes 3 mW for each
SRAM. The idle-power ratio
leaves the SRAMs out. The top's own sign-off times the partitions by their
Liberty views, so figures across both levels come from the project's flat
checks (sections 3.2 to 3.4).

10. Hand-off views
==================

10.1 The hand-off set
---------------------

``make handoff`` builds the views of both levels from the final, routed
layouts and gathers them into ``build/handoff/fxr_lane/`` and
``build/handoff/fxr_top/``. ``make handoff-1.3`` builds the same set from
the layouts of Release 1.3 into ``build/release_1_3/handoff/`` (section
12.5). The files of each level are listed below,
with ``<level>`` standing for ``fxr_lane`` or ``fxr_top`` and ``<corner>``
for ``slow``, ``typical`` or ``fast``.

==========================================  ==========================================
File                                        Contents
==========================================  ==========================================
``<level>.gds``                             layout with the kit's cells merged, and at
                                            the top the partitions' layouts and an
                                            empty SRAM cell
``<level>.lef``                             abstract: outline, pins, obstructions,
                                            supply pins (M6 for the partition, M9 for
                                            the top)
``<level>_slow.lib``,                       functional-mode timing views at SS
``<level>_typical.lib``,                    (0.63 V, 100 C), TT and FF, each headed
``<level>_fast.lib``                        by its mode, corner and the ports by the
                                            arcs that they carry
``<level>_shift_slow.lib``,                 shift-mode timing views at SS, TT and FF,
``<level>_shift_typical.lib``,              headed alike and with what the mode holds
``<level>_shift_fast.lib``
``<level>_func_<corner>_ports.sdc``         the functional port budgets against the
                                            clock ports, for the functional timing
                                            view of that corner
``<level>_shift_<corner>_ports.sdc``        the shift-mode port budgets against the
                                            clock ports, for the shift-mode timing
                                            view of that corner
``<level>.v``                               final netlist
``<level>.spef``                            its parasitics as sign-off extracted them
``<level>_func.sdc``,                       each mode's constraints as the final
``<level>_shift.sdc``                       layout reads them
``scan_chains.txt``                         one line a chain: scan input, scan output,
                                            length, clock, inversions
==========================================  ==========================================

The kit has one set of extraction rules, so the one parasitics file of
each level serves the slow and the fast corner alike. The top's netlist
instantiates ``fxr_lane`` four times, so flat timing of the top reads the
partition's netlist and parasitics as well.

Each timing view is written in a session of its own, one mode and one
corner at a time, from the constraints without the input driver
(``FXR_VIEW`` set), because the driver would count into every arc. The
top's views rest on the partition's view of the same mode and corner and
are written on sign-off's parasitics; the partition's are written on the
flow's own extraction, on which the top's layout was built. A
functional view holds ``scan_en`` and ``scan_mode`` at 0, and a shift-mode
view holds both at 1, with every clock at 10 ns. Neither carries an arc
for those two ports, so neither times the change of ``scan_en`` between
shift and capture. The two modes' views agree within 0.5 ps at every port
but the resets and ``hresetn``, which in the shift mode reach the registers
past their synchronizers. The partition's ``core_rst_n`` setup at SS is -55.6 ps in
the functional view and 399.2 ps in the shift-mode view. The top's unused
inputs (``htrans[0]`` and ``hwdata[31:20]``) carry no arc in either mode.
The lane inputs' hold arcs in the partition's views include the delay
units. Arcs into and out of the SRAMs rest on their typical-only view with
a 10% derate, and are estimates (section 9).

The views leave out what a Liberty arc cannot hold. They carry no credit
for the clock path that a launching register shares with a budget's
reference pin (section 10.3). When it writes a view, the timer leaves out
path exceptions given with ``-to`` or ``-through``, so the bounds and hold
exceptions on the resets and on ``hresetn`` stand in the port-budget files
instead (section 10.2).

``make handoff`` ends with a check that every file of the set is present
and not empty, that no file sources or includes another, and that none
names an absolute path.

10.2 Port budgets for the timing views
--------------------------------------

The written constraints time most ports against the mean clock arrival at
the registers, which they name by a reference pin inside the level. A
Liberty view has no such pin, so ``make handoff`` moves each budget of
each mode to the clock port in a timing session of the corner on the
hand-off netlist and parasitics. An input's delay grows by the reference
pin's clock arrival, late for the maximum and early for the minimum, and
an output's shrinks by it, early for the maximum and late for the minimum.
The derates stay as written, and apply to the view's arcs as they do to
the cells of the netlist.

The resets, and ``hresetn`` into the core clock, are bounded with
``set_max_delay -ignore_clock_latency``. A view's setup arc already holds
the capture register's clock insertion, which such a bound leaves out, so
the bound as written reads the view optimistic by that insertion. Each
port's bound is therefore moved to the clock port as well: it shrinks by
the early clock arrival at the register, or partition pin, that ends the
port's worst path under it. At the top, at SS in the shift mode,
``hresetn``'s bound into the core clock falls from 4,000 to 3,781.1 ps,
``core_rst_n``'s from 1,000 to 915.5 ps and each ``lrst<i>_n``'s from 1,000
to about 959 ps.

10.3 Read-back
--------------

``make handoff-readback`` reads each level's Liberty view of each mode,
with the kit's views of the same corner, in a timing session of its own
around a board-level wrapper, under the port budgets of that mode and
corner. It compares each budgeted or bounded port's worst setup and hold
slack with the hand-off netlist's under the written constraints, and the
netlist's at the output ports with the sign-off run's timing of the same
mode and corner. The results on the layouts of Release 1.3, from ``make
handoff-1.3 handoff-readback-1.3`` on the sign-off runs ``fxr_lane_1_3``
and ``fxr_top_1_3`` (run record "Hand-off views of both levels and their
read-back", section 8), are given below (ps), with Release 1.2's in
brackets where they differ (commit 2225be2 on the layouts of commit
6a32fd5).

========  =====  =======  ==================  ==================  =================
Level     Mode   Corner   View above netlist  View below netlist  Netlist against
                                                                  sign-off
========  =====  =======  ==================  ==================  =================
fxr_lane  func   SS       3.8                 33.5                0.5
fxr_lane  func   TT       2.3                 23.3                0.6
fxr_lane  func   FF       1.3                 17.7                0.7
fxr_top   func   SS       1.7                 38.3 (37.5)         1.0 (1.1)
fxr_top   func   TT       3.9                 27.5 (26.8)         0.9 (1.8)
fxr_top   func   FF       2.9                 21.6 (21.1)         0.6 (2.4)
fxr_lane  shift  SS       3.8                 33.8                0.5
fxr_lane  shift  TT       2.3                 23.8                0.6
fxr_lane  shift  FF       1.3                 17.7                0.7
fxr_top   shift  SS       1.7                 38.3 (37.5)         1.0 (1.1)
fxr_top   shift  TT       3.9                 27.5 (26.8)         0.9 (1.8)
fxr_top   shift  FF       2.9 (2.8)           21.6 (21.1)         0.6 (2.4)
========  =====  =======  ==================  ==================  =================

The top's views of Release 1.3 read up to 38.3 ps below the netlist at SS,
at ``scan_out`` and the slice outputs, 1.7 ps inside the check's 40 ps.

The hand-off set carries sign-off's parasitics, and the top's views are
written on them. The flow's own extraction reads up to 10% less
capacitance on some nets of the 1.2 partition, which put the netlist
12.0 ps from sign-off at a scan output, and left views written on it a few
picoseconds optimistic. The partition's views are still written on the
flow's extraction, because the top's layout is built on them, and read at
most 3.8 ps above the netlist. A bound from a reset port is moved to the
clock port by the worst, over its capture registers, of slack plus early
clock insertion, which is where the view's single arc for the port ends.

The timing-model writer leaves out arcs that run from one output of a
cell to another, such as a full adder's carry output to its sum output,
so a view's arc through such a path is too short. Since Release 1.4.1 the
view step figures every setup, hold and clock-to-output arc of each view
with the timer of the same session, once with every arc and once with
those arcs turned off, and moves the arc's whole table by the difference
where it exceeds 0.1 ps; a report beside each view lists every arc moved.
Only setup arcs of ``hwdata`` inputs have moved: at the 1.0 GHz grade up
to 3.6 ps at SS, 4.4 ps at TT and 3.8 ps at FF (11, 27 and 27 arcs of each
top view of Release 1.3's layouts), which leaves the top's views at most
1.7 ps above the netlist at every corner; the hand-off sets that Releases
1.2 and 1.3 released at their commits carry the views as the writer wrote
them, with the figures of the table above.

Apart from the reset bound, the two modes read alike because their views
differ only at the resets, and a mode's budgets shift the netlist's and
the view's slacks by the same amount. A view reads low on
ports timed against a tree's mean arrival, because it carries no credit
for the clock path that the launching register shares with the reference
pin, and the derated early and late insertions differ by up to about
38 ps at SS (36 ps on the layouts of Release 1.0), near the check's 40 ps.
The check fails where a view reads more than 5 ps above the netlist, more
than 40 ps below it, or where the netlist and sign-off differ by more than
10 ps. It was seen to fail with the slow netlist set against the fast view
in each mode, with a functional view read under the shift-mode budgets,
and with the reset bounds left as written.

11. Spare cells
===============

Both levels carry clusters of spare cells for changes made in the metal
layers alone. The mix, the grid and the reach are derived in the
specification (Dombay-FXR 400G FlexO-x-DSH receive frame parser, section
8.1). The counts on the layouts of Release 1.2 are given below.

===========  ========  ===========  ========  =====================  =========
Level        Clusters  Spare cells  Area um2  Share of placed cells  Reach um
===========  ========  ===========  ========  =====================  =========
fxr_lane     20        300          33.8      1.53%                  15.9
fxr_top      30        450          50.7      1.66%                  35.9
===========  ========  ===========  ========  =====================  =========

Each cluster holds NAND2, NOR2, AND2, OR2 and XOR2 gates, two inverters, a
buffer, an AO21, an AO22 with its own select inverter wired as a 2:1 mux,
an ``SDFHx1`` with an AND2 on its D pin as its reset term, an ``ICGx1``
and a ``TIELOx1``. Cells are named ``spare_<cluster>_<kind>``, and each
level's build writes the cluster list, with each cluster's place and
clock, to ``reports/spares.txt``. Every input is tied low through the
cluster's own tie cell, no spare output reaches a design cell, and no
spare flop is on a scan chain, as the scan check reports.

In a partition the spare flop's and clock gate's clock pins are on the
tree, at the leaf of the nearest design register's clock (``lclk`` in the
lane-clock strip, ``core_clk`` elsewhere). At the top they are tied, and a
change connects them to the nearest ungated leaf net of the clock it
needs. The spare flop has only ``QN``, so a bit that must read 0 in reset
takes one of the cluster's inverters. A spare clock gate that is put to
use takes ``scan_en`` on its test pin and has its enable forced on during
its domain's reset, as every gate of the design does. After any change,
the clock slew, core clock and timing checks are run again on the new
layout.

The partitions' spares on the tree draw about 0.07 mW of idle power at SS
in each copy, most of it in the leaf buffers added for them. The top's tied
spares draw only leakage. Release 1.3 uses 12 of the top's spare cells
and none of the partition's (section 12.3).

12. Release 1.3 change in metal
===============================

12.1 Function
-------------

Release 1.3 is made on the routed layouts of Release 1.2 by a change of
the metal layers alone. No cell is added, removed, moved or resized at
either level. The specification (Dombay-FXR 400G FlexO-x-DSH receive frame
parser, section 12) derives the change. What the framer's software sees is
given below.

=====================  ==========================  ==============================
Item                   Release 1.2                 Release 1.3
=====================  ==========================  ==============================
Loss of lock on AM     at the third AM error in a  at the fourth AM error in a
errors                 row                         row
``STATUS.LOST``,       reads 0                     set by any loss of lock of any
bit 19                                             lane, held until a
                                                   ``SNAPSHOT``
``ID``                 ``0x4658_5201``, revision   ``0x4658_5202``, revision
                       ``0x01``                    ``0x02``
=====================  ==========================  ==============================

Software tells the releases apart by ``ID.REVISION`` (bits 7:0). A lane
that takes a third AM error in a row keeps its lock in Release 1.3 and
loses it at the fourth, so ``LOCK_LOST<i>`` counts the loss one error later
than in Release 1.2. ``AM_ERROR<i>`` counts AM errors as before. The idle
timeout and the lane reset end the lock as before. ``STATUS.LOST`` takes every loss of lock, whether on AM errors,
on the idle timeout or on a lane reset, and reads 1 from the core cycle
after the loss. A ``SNAPSHOT`` write clears it in the cycle in which the
counters take their snapshot, and a loss in that same cycle leaves it set.
A core reset clears it and a bus reset leaves it as it is. It is read
through the core-register request with the rest of ``STATUS``, so a read
takes the same wait states and ends with ERROR while the core is in reset.
The register map and the outcome when a read or a snapshot meets a loss are
specified in Dombay-FXR interface and registers, sections 5.3 and 6.

12.2 Cells and layers
---------------------

The partition keeps its cells and moves two pins. The AND4 of the loss
term (``_17529_``) moves its D pin from ``_03304_`` (``errors_q[0]``
inverted) to ``_07946_`` (``errors_q[0]`` true), and the OA331 of the lock
state (``_17516_``) moves its A2 pin the other way, so both compare the
error count with 3. It uses no spare cell. The top wires 12 spare cells
into the new register, its read path and the ``ID`` revision. The register
``u_regs.lock_lost_seen`` is the spare flop ``spare_14_flop``, clocked by
the ungated leaf ``clknet_leaf_36_core_clk`` of the register block.

The layers that each level changes are given below. A net that gains a pin
gains a branch no higher than its own wires reach.

=========  ===========================  ===========================
Level      Layers changed               Layers as in Release 1.2
=========  ===========================  ===========================
fxr_lane   M1, V1, M2, V2, M3           V3 to V9, M4 to M9
fxr_top    M1 to M5, V1 to V4           V5 to V9, M6 to M9
=========  ===========================  ===========================

At the top, M4 and M5 change only where a new branch joins a net whose
wires already reach them, such as the lanes' ``st_lock_lost`` nets, which
run up to M6. The partition's pins and its LEF abstract are those of
Release 1.2.

Sign-off's frozen check holds each changed level to the final DEF of
Release 1.2, and both whole runs (``fxr_lane_1_3`` and ``fxr_top_1_3``,
each SIGNOFF PASS) confirm the table. At neither level is a cell added,
removed, moved or resized, and the ports, pins, pin order, outline and
clock tree are unchanged, but for the one clock sink that the top adds
(``spare_14_flop``). The partition shows no change on V3 and the layers
above it, and the top none on V5 and above. The check counts 2 nets routed
again in the partition and 27 at the top.

12.3 Spare cells
----------------

The spare cells that the top uses are listed below by cluster, with the
cells each cluster keeps.

=======  =======================================  ====  ====
Cluster  Cells used                               Used  Left
=======  =======================================  ====  ====
14       ``SDFHx1``, its reset AND2, inverter,    4     11
         AO21
15       NOR2, AO21, OR2, AO22 mux and its        5     10
         select inverter
21       NOR2                                     1     14
25       NOR2, NAND2                              2     13
=======  =======================================  ====  ====

The top keeps 438 of its 450 spare cells and the partition all 300. The
floorplan checks of the changed layouts (``make eco-top-check`` and
``eco-lane-check`` on the DEFs of ``build/release_1_3``, SHA-1
``20b02f06fd64`` and ``cec24fa0347e``) measure the reach of the cells
left. In the partition every point of the standard-cell area
is still within 15.9 um, x plus y, of a spare of each kind. At the top the
unused spares reach every point within 61.3 um, and eight kinds are more
than the 40 um of the specification (section 8.1) from the north edge
above clusters 14 and 15, the AO21 farthest. A later change in the
register block takes those kinds from the clusters next to 14 and 15.

12.4 Scan
---------

The chains, their lengths and the chain descriptions are those of
Release 1.2 (section 6), and ``scan_chains.txt`` is unchanged. The new
register stays off the chains. Its scan input and enable are tied low, so
in the shift mode it keeps taking its functional D, and its state after
shift is whatever the function left. For test it is a source of unknown
values.

Test patterns of Release 1.2 must not be reused. The values that flops
capture change with the logic (the partition's loss term, the bus read
bits ``response_data[0]`` and ``[1]``, and ``core_read_data[19]``), so the
patterns must be generated again from the 1.3 netlists of both levels,
with ``u_regs.lock_lost_seen`` declared an unknown source.
``core_read_data[19]`` captures that unknown value whenever the ``STATUS``
decode and the core reset's inverse are high, and must be masked there.
Scan covers no stuck-at fault of the flop, its inverter, its reset AND,
the AO21 ahead of it, the NOR2 and NAND2 that gather the lanes' losses and
their wires, or the flop's input of the NOR2 in the read path. The
testbench covers their function.

12.5 Hand-off set
-----------------

``make handoff-1.3`` builds the hand-off set of section 10 from the
changed layouts and the sign-off runs of Release 1.3, and ``make
handoff-readback-1.3`` reads it back. Against the set of Release 1.2
(commit 2225be2), the files of each level compare as given below.

============================================  ==================  ==============================
File                                          fxr_lane            fxr_top
============================================  ==================  ==============================
``<level>.gds``, ``<level>.v``,               changed             changed
``<level>.spef``
``<level>.lef``                               the same            the same
Timing views, both modes, SS, TT and FF       within 0.01 ps      changed
``<level>_func.sdc``, ``<level>_shift.sdc``   the same            ``core_clk`` reference pin
Port budgets, both modes, SS, TT and FF       the same            within 0.5 ps at SS, 1.7 ps
                                                                  at FF
``scan_chains.txt``                           the same            the same
============================================  ==================  ==============================

The partition's views differ from those of Release 1.2 only in the last
digit of a few table values. The top's written constraints time the
ports on ``core_clk`` against the register whose clock arrival is
nearest the tree's mean, which is ``u_reasm3.read_word[10]`` on the 1.3
layout and was ``u_stats.g_counter[13].held[2]`` on the 1.2 layout. Every
view of the set passes its read-back (section 10.3).

12.6 Figures of these notes
---------------------------

Sections 3.4 and 10.3 and this section give figures of the Release 1.3
layouts. The other figures of these notes are those of the Release 1.2
layouts, as each names, and were not measured again on the 1.3 layouts.
The change adds no cell, so the cell counts, utilization and pins of
sections 1 and 2 stand as they are.

13. The 1.25 GHz grade
======================

13.1 Grade
----------

Release 1.4 is a speed grade of Release 1.3 that runs ``core_clk`` at
1.25 GHz. Its function, registers, pins and outlines are those of
Release 1.3. Both levels were synthesized and laid out anew from the 1.3
sources with a core period of 0.8 ns, by the same flow and into the same
outlines, macro places and pins. The specification (Dombay-FXR 400G
FlexO-x-DSH receive frame parser, section 13) derives the grade's budgets,
and the run record "Layouts of the 1.25 GHz grade" gives the builds that
led to the release layouts.

The figures of this section come from the release runs of Release 1.4
(commit ac2bf02), built from a clean checkout into an empty build folder
at eight threads. ``make layouts-1.4`` built both levels at commit
3d36973, and sign-off judged them with ``--record`` as ``fxr_lane_1_4``
and ``fxr_top_1_4``. At ac2bf02, which adds only the recorded figures,
``make signoff`` found the layouts up to date, ran sign-off on them again
and ran the project's own checks, and the ``--release`` runs of both
levels passed. The verdicts of the record runs are given below.

=============  ==============================  ==================================
Run            Verdict                         Not applicable
=============  ==============================  ==================================
fxr_lane_1_4   SIGNOFF PASS, 27 checks passed  frozen, macros, antenna, rebuilt,
                                               levels, faults, record
fxr_top_1_4    SIGNOFF PASS, 29 checks passed  frozen, antenna, rebuilt, faults,
                                               record
=============  ==============================  ==================================

The frozen check, which held Release 1.3 to the layouts of Release 1.2,
does not apply, because the grade's layouts are new.

13.2 Clocks
-----------

Only the functional period of ``core_clk`` changes. The roots are listed
below.

============  ===================  ===================  ============  =========
Top port      Release 1.3          Release 1.4          Shift period  Setup
                                                                      margin
============  ===================  ===================  ============  =========
``core_clk``  1,000 ps (1.0 GHz)   800 ps (1.25 GHz)    10 ns         30 ps
``lclk0..3``  1,506 ps (664 MHz)   1,506 ps (664 MHz)   10 ns         45 ps
``hclk``      2,500 ps (400 MHz)   2,500 ps (400 MHz)   10 ns         100 ps
============  ===================  ===================  ============  =========

Hold keeps 8 ps of uncertainty on every clock, and the shift mode runs
every root at 100 MHz as before. The clock-path transition limit is 8% of
the functional core period at the grade, so it falls from 65 ps to 64 ps
on every clock, in both modes and at every corner. The lane windows, the
capture flops and their delay units are those of Release 1.3 (sections
3.4 and 4.3).

13.3 Constraints and port budgets
---------------------------------

The written constraints of both modes (``<level>_func.sdc`` and
``<level>_shift.sdc``) carry the core period of 0.8 ns, and every core
budget and bound follows from it. The budgets of both levels are compared
below. A delay against the mean arrival counts from the mean arrival of
its clock at the level's registers, as in section 4.

=====================================  ===============  ===========  ===========
Ports or paths                         Reference        Release 1.3  Release 1.4
=====================================  ===============  ===========  ===========
``slice<s>_*``, output delay           ``core_clk``     450 ps       450 ps
                                       mean arrival
AHB-Lite, input and output delay       ``hclk`` mean    1,250 ps     1,250 ps
                                       arrival
``lane<i>_*``, input delay max / min   ``lclk<i>`` pin  1,056 /      1,056 /
                                                        450 ps       450 ps
Partition ``pk_*``, output delay       ``core_clk``     500 ps       400 ps
                                       mean arrival
Partition ``st_*``, output delay       ``core_clk``     500 ps       560 ps
                                       mean arrival
Scan ports on ``core_clk`` chains,     chain's clock    300 ps       240 ps
30% of the period                      mean arrival
Scan ports on ``lclk`` chains          chain's clock    452 ps       452 ps
                                       mean arrival
Crossings, ``core_rst_n``,             none             1,000 ps     800 ps
``lrst<i>_n`` (maximum delay)
``hresetn`` into the core clock        ``hclk`` edge    2,250 ps     2,050 ps
(maximum delay)
Clock-path transition                  every tree pin   65 ps        64 ps
=====================================  ===============  ===========  ===========

The slice outputs keep 450 ps for the framer's wire and capture, so the
framer's input budget is that of Release 1.3, while the block's own path
from the mean clock arrival to the pin shrinks from 520 ps to
800 - 450 - 30 = 320 ps. The crossings between the clock groups and the
asynchronous resets are bounded by one core period with
``set_max_delay -ignore_clock_latency`` in both modes and have no hold
check. The bound of ``hresetn`` into the core clock is its 1,250 ps input
delay plus one core period.

The ``pk_*`` and ``st_*`` budgets are internal to the block and reach
integration only through the partition's views. The top passes ``st_*``
through its deskew start logic before a register, so the grade gives the
top 560 ps of the cycle for them and the partition keeps 210 ps from its
mean clock arrival to those pins.

13.4 Latency and throughput
---------------------------

The grade keeps the pipeline of Release 1.3, so a latency counted in core
cycles at the testbench's clock phases is unchanged and lasts 0.8 times as
long. The lane rate does not change, so each slice carries the same words
per microsecond, spread over more core cycles. The figures below come from
the top testbench's sustained 400G run (``workload``) in the sign-off runs
of ``fxr_top_1_3`` and ``fxr_top_1_4``. The latency of 18 cycles is the
testbench's figure at its clock phases. At other phases of ``lclk0``
against ``core_clk`` the same measure reaches up to 20 cycles at 1.0 GHz and
about 21.5 at 1.25 GHz, figures of analysis within the limit of 28.

==================================  ===============  ===============  ===================
Figure                              Release 1.3      Release 1.4      Limit
==================================  ===============  ===============  ===================
Lane pin to slice output            18 cycles,       18 cycles,       28 cycles
                                    18.0 ns          14.4 ns
Slice words per 1,000 core cycles   828              662              820 at 1.0 GHz,
                                                                      656 at 1.25 GHz
Slice words per microsecond         828              827.5            820
==================================  ===============  ===============  ===================

At 400G a slice therefore carries a valid word on about 66 of every 100
core cycles instead of 83, and ``slice<s>_valid`` is low in more cycles.
Counts kept in core cycles last 0.8 times as long. The idle timeout of
8,192 core cycles, which ends a lane's lock, fires after 6.55 us instead
of 8.19 us. The minimum reset lengths of section 5 are counted in cycles,
so 16 ``core_clk`` cycles last 12.8 ns, and the 8 ``hclk`` cycles of
``hresetn`` span 25 core cycles instead of 20.

13.5 Timing margins
-------------------

Sign-off times each level in both modes at SS, TT and FF with extracted
parasitics and 5% OCV. The worst slacks of the record runs are given
below in ps. The top is timed with the partition's Liberty views.

==========  =====  ========  ========  ========  =======  =======  =======
Level       Mode   Setup SS  Setup TT  Setup FF  Hold SS  Hold TT  Hold FF
==========  =====  ========  ========  ========  =======  =======  =======
fxr_lane    func   85.7      138.0     154.2     44.5     27.5     17.7
fxr_lane    shift  133.4     358.1     483.0     44.5     27.5     17.7
fxr_top     func   79.3      186.7     221.2     18.3     10.7     6.7
fxr_top     shift  133.9     361.3     480.8     18.3     10.7     6.7
==========  =====  ========  ========  ========  =======  =======  =======

Release 1.3 kept 84.4 ps of setup and 18.9 ps of hold in the partition and
107.0 ps and 7.7 ps at the top. The grade's partition keeps 1.3 ps more
setup and 1.2 ps less hold, and its top keeps 27.7 ps less setup and
1.0 ps less hold. The top's 6.7 ps at FF is the smallest margin of the
grade.

Sign-off of the top reads the partition through its views, so the
project's ``flat_timing`` check links every copy of the partition into the
top and times both levels together. It is given below in ps from
``make signoff`` of the release.

=====  ============  =============  ===========  ===========
Mode   Setup, SS     Setup, FF      Hold, SS     Hold, FF
=====  ============  =============  ===========  ===========
func   79.3 (111.4)  219.4          18.3         6.7
shift  47.2 (138.1)  394.5          18.3         6.7
=====  ============  =============  ===========  ===========

The Release 1.3 figures are in brackets. The worst shift-mode path runs
from ``core_rst_n`` into ``u_lane3``, under the bound of one core period,
and the worst hold is a scan path at FF
(``u_deskew2.read_pointer[1]`` to ``read_pointer[0]``), 1.0 ps less than
in Release 1.3.

13.6 Clock trees
----------------

The trees keep the budgets of the plan (section 9) at the grade. The
figures below come from the project's ``core_clock``,
``lane_capture_skew`` and ``clock_slew`` checks in ``make signoff`` of the
release, at SS with 5% OCV and with sign-off's extraction at both levels,
beside those of Release 1.3. Insertion and skew are measured as in
section 3.2.

============================================  ==========  ===========  ===========
Figure                                        Budget      Release 1.3  Release 1.4
============================================  ==========  ===========  ===========
``core_clk``, top pin to every sink           595 ps      255.1 ps     280.1 ps
``core_clk`` skew across both levels          100 ps      39.6 ps      43.0 ps
Top tree, pin to the latest partition pin     235 ps      94.1 ps      111.8 ps
Top core sinks among themselves               20 ps       38.1 ps      34.7 ps
Partition tree, pin to the latest flop        300 ps      160.1 ps     163.7 ps
Partition core skew                           30 ps       22.5 ps      23.4 ps
Lane capture spread, top pin to capture flop  120 ps      78.6 ps      79.9 ps
Capture spread in the partition, nominal      45 ps       30.0 ps      30.6 ps
``lclk<i>`` insertion, top pin                350 ps      176.2 ps     177.9 ps
``lclk<i>`` skew at the capture flops         80 ps       19.8 ps      16.1 ps
Clock-path transition, worst tree pin         64 ps       56.5 ps      53.5 ps
============================================  ==========  ===========  ===========

The core tree reaches every sink about 25 ps later than in Release 1.3.
The top's tree lists SLVT buffers at the grade, because the tree builder
otherwise took deeper LVT trees at 0.8 ns (run record "Layouts of the
1.25 GHz grade", section 4). The skew among the top's own core sinks stays
above its 20 ps and is still an open item of the project. The worst
transition is at a top register's clock pin at SS with both levels flat.

The OTN framer balances its tree to the arrival of ``core_clk`` at the 524
registers that drive the slice outputs. Their arrival from the
``core_clk`` pin on the grade's layouts is given below, measured as in
section 3.3 by ``make slice-clock-1.4`` in the release runs.

=======  ================  ===============  ================  ==============
Corner   Nominal earliest  Nominal mean     Nominal latest    Late, 5% OCV
=======  ================  ===============  ================  ==============
SS       260.1 ps          262.5 ps         264.8 ps          278.0 ps
TT       197.0 ps          198.1 ps         200.1 ps          210.1 ps
FF       161.7 ps          163.5 ps         166.4 ps          174.7 ps
=======  ================  ===============  ================  ==============

The mean at SS is 26.6 ps later than on the layouts of Release 1.2, whose
tree Release 1.3 keeps (235.9 ps, section 3.3). The framer's tree for the
grade must follow these figures, not those of section 3.3.

13.7 Power and IR drop
----------------------

The project's ``idle_power`` check in ``make signoff`` of the release
measures standard-cell power as in section 8, with the top testbench's
``workload`` and ``idle`` runs at 0.8 ns. Idle is the quiet window of the
``idle`` run, 5,000 ns from 699 ns. The figures are given below beside
those of Release 1.3 (mW).

=======  ================  ================  =============
Corner   Full load         Idle              Ratio
         1.3 / 1.4         1.3 / 1.4         1.3 / 1.4
=======  ================  ================  =============
SS       27.931 / 31.216   2.979 / 3.786     10.7% / 12.1%
TT       not given /       not given /       8.7% / 10.2%
         38.496            3.927
=======  ================  ================  =============

At SS idle power rises by 27% and full load by 12%, so the ratio rises
from 10.7% to 12.1%, within the specification's 15%. Full load rises less
than the 25% that the specification assumed, because the testbench's
words still arrive at the lane rate. Idle power is 0.062 mW above the
specification's projection of 3.724 mW for the grade (section 13.3).
The SLVT share is 1.22% in the partition, 4.86% at the top and 2.37% of
the whole design (Release 1.3: 1.30%, 4.67% and 2.35%), from the
``slvt_share`` check.

Sign-off's own power check reports 6.958 mW for the partition under its
testbench and 136.2 mW for the top, of which 125.0 mW are the SRAMs on
their typical-only view (section 9).

Sign-off's static IR drop, with 3 mW taken for each SRAM, is given below.
The drops of the two levels add against the 3% of the specification.

=========  ======  ===========  ===========
Level      Share   Release 1.3  Release 1.4
=========  ======  ===========  ===========
fxr_lane   1.0%    0.36%        0.43%
fxr_top    2.0%    1.24%        1.26%
Together   3.0%    1.60%        1.70%
=========  ======  ===========  ===========

13.8 Scan
---------

The scan ports, the 20 chains, their clocks and the shift mode are those
of Release 1.3, and the partition's four chains keep their lengths (1,053
flops on each ``lclk`` chain and 750 on each ``core_clk`` chain). The
top's own core chains differ, as given below from the chain description of
the grade's routed top.

=========  ============  ===========  ===========
Chain      Clock         Release 1.3  Release 1.4
=========  ============  ===========  ===========
16         ``core_clk``  1,493        1,494
17         ``core_clk``  1,493        1,494
18         ``core_clk``  1,493        1,492
19         ``hclk``      162          162
=========  ============  ===========  ===========

The grade synthesizes the register ``u_regs.lock_lost_seen`` of Release
1.3 as an ordinary scan flop, and the top's stitching puts it on chain 16.
It is therefore no longer a source of unknown values, and the
declaration and mask of section 12.4 do not apply to the grade. Both levels' netlists are new, so test patterns must be
generated from the grade's netlists, and those of Release 1.3 must not be
reused. The project's ``scan_shift`` check shifts through all 20 chains of
the grade, and the four-state ``reset`` check passes its six runs.

13.9 Hand-off set
-----------------

``make handoff-1.4`` builds the hand-off set of section 10 from the
grade's layouts and its sign-off runs into
``build/release_1_4/handoff/fxr_lane/`` and
``build/release_1_4/handoff/fxr_top/``. It holds the same 38 files, 19 at
each level, and ``make handoff-readback-1.4`` reads it back with the
limits of section 10.3. Against the set of Release 1.3, the files compare
as given below.

============================================  ====================  ====================
File                                          fxr_lane              fxr_top
============================================  ====================  ====================
``<level>.gds``, ``<level>.v``,               new                   new
``<level>.spef``
``<level>.lef``                               the same              the same
Timing views, both modes, SS, TT and FF       new                   new
``<level>_func.sdc``, ``<level>_shift.sdc``   period 0.8 ns and     period 0.8 ns and
                                              the budgets of        the budgets of
                                              section 13.3          section 13.3
Port budgets, both modes, SS, TT and FF       new                   new
``scan_chains.txt``                           the same              chains 16 to 18
                                                                    changed
============================================  ====================  ====================

The LEF abstracts of both levels are the same files as those of Release
1.3. The top's views rest on the partition's views of the grade, so the
views of the two grades must not be mixed.

In the release runs ``make handoff-1.4`` built the 38 files and passed its
reference check. ``make handoff-readback-1.4`` passed the partition's six
views and failed the top's six, with the results below in ps.

========  =====  =======  ==================  ==================  =================
Level     Mode   Corner   View above netlist  View below netlist  Netlist against
                                                                  sign-off
========  =====  =======  ==================  ==================  =================
fxr_lane  func   SS       3.0                 29.9                0.5
fxr_lane  func   TT       2.1                 21.4                1.0
fxr_lane  func   FF       1.4                 16.6                1.5
fxr_top   func   SS       12.3                39.3                1.0
fxr_top   func   TT       9.4                 28.6                2.6
fxr_top   func   FF       7.7                 22.9                3.7
fxr_lane  shift  SS       3.0                 30.5                0.5
fxr_lane  shift  TT       2.1                 21.4                1.0
fxr_lane  shift  FF       1.4                 16.6                1.5
fxr_top   shift  SS       12.3                39.3                1.0
fxr_top   shift  TT       9.4                 28.6                2.6
fxr_top   shift  FF       7.7                 22.9                3.7
========  =====  =======  ==================  ==================  =================

In Release 1.4 every port of the top was within the limits but
``hwdata``, whose setup the top's views read up to 12.3 ps above the
netlist at SS, against the 5 ps that the read-back allows. The slice and
scan outputs read up to 39.3 ps low, for the reason that section 10.3
gives.

13.9.1 Release 1.4.1
~~~~~~~~~~~~~~~~~~~~

Release 1.4.1 replaces the top's six timing views of the grade, and
nothing else of the set. The timing-model writer of the layout tool
leaves out timing arcs that run from one output of a cell to another, and
the worst ``hwdata`` paths reach the sums of three full adders of the
shadow map's in-use count through their carry outputs. The view step now
figures each arc with the timer of the same session, with and without
such arcs, and moves the arc by the difference (section 10.3). In each top
view of the grade 33 to 35 setup arcs of ``hwdata`` inputs moved, by at
most 14.9 ps at SS, 11.5 ps at TT and 8.6 ps at FF; no hold or
clock-to-output arc moved, and the partition's views are those of Release
1.4 byte for byte.

The corrected ``hwdata`` setup arcs read the inputs' worst setup slack,
functional mode, as below (ps; both modes read alike).

======  =======  =============  ===================  =======================
Corner  Netlist  View, Release  View, Release 1.4.1  View against netlist,
                 1.4                                 each input, 1.4.1
======  =======  =============  ===================  =======================
SS      217.8    227.9          217.2                -0.9 to -0.1
TT      532.3    537.9          531.7                -0.8 to 0.0
FF      702.6    705.2          702.5                -0.3 to +0.2
======  =======  =============  ===================  =======================

The set read back twelve of twelve views in the release runs of Release
1.4.1, with the figures below (ps).

========  =====  =======  ==================  ==================  =================
Level     Mode   Corner   View above netlist  View below netlist  Netlist against
                                                                  sign-off
========  =====  =======  ==================  ==================  =================
fxr_lane  func   SS       3.0                 29.9                0.5
fxr_lane  func   TT       2.1                 21.4                1.0
fxr_lane  func   FF       1.4                 16.6                1.5
fxr_top   func   SS       1.5                 39.3                1.0
fxr_top   func   TT       1.5                 28.6                2.6
fxr_top   func   FF       1.4                 22.9                3.7
fxr_lane  shift  SS       3.0                 30.5                0.5
fxr_lane  shift  TT       2.1                 21.4                1.0
fxr_lane  shift  FF       1.4                 16.6                1.5
fxr_top   shift  SS       1.5                 39.3                1.0
fxr_top   shift  TT       1.5                 28.6                2.6
fxr_top   shift  FF       1.4                 22.9                3.7
========  =====  =======  ==================  ==================  =================

Chip integration can time ``hwdata`` on the top's views of Release 1.4.1.
The files of the set that differ from Release 1.4's are
``fxr_top_slow.lib``, ``fxr_top_typical.lib``, ``fxr_top_fast.lib``,
``fxr_top_shift_slow.lib``, ``fxr_top_shift_typical.lib`` and
``fxr_top_shift_fast.lib``. The parasitics files differ only in their
date line and the top's GDS only in its date records; the other 29 files,
the partition's views among them, are those of Release 1.4 byte for byte.

13.10 What stays
----------------

The grade keeps the following from Release 1.3:

* the pins of both levels, their layers, places and order (section 2),
  and the outlines (section 1), which the final layouts of both grades
  give alike,
* the LEF abstracts of both levels,
* the supply grids and supply pins (section 7),
* the scan ports, the 20 chains and the partition's chain lengths
  (section 13.8 gives the top's own chains),
* the reset behaviour and the minimum reset lengths in cycles (section 5),
* the register map and the function of Release 1.3, with ``ID`` reading
  ``0x4658_5202`` (revision ``0x02``).

Software cannot tell the grade from Release 1.3 by ``ID``.

13.11 Figures of this section
-----------------------------

The figures of section 13.9.1 and the text on the view correction in
section 10.3 come from the release runs of Release 1.4.1 (commit 9443da2:
``make signoff-1.3``, ``make handoff-1.3 handoff-readback-1.3``, ``make
signoff``, ``make handoff-1.4 handoff-readback-1.4``) and the read-back of
the views as written on the same build; the moves of the 1.0 GHz views on
the 1.2 layouts come from a working build (run record "Release 1.4.1
runs: the top's timing views corrected", section 3.3). Every other
figure of this section comes from the release runs of commit 3d36973
named with it: the sign-off runs ``fxr_lane_1_4`` and ``fxr_top_1_4``
with ``--record`` (slack, testbench figures, power and
IR drop), ``make signoff`` with the project's own checks (flat timing,
clock trees, idle power, SLVT share, scan shift and reset), ``make
slice-clock-1.4`` and ``make handoff-1.4 handoff-readback-1.4``. The chain
lengths come from the chain description of the grade's routed top, and the
comparison of pins, outlines and abstracts from the final layouts and
hand-off sets of both releases. The Release 1.3 figures are those of its
release runs (commit 213401e) or of the sections named beside them.

The per-lane capture skew report of the grade is not given here. Figures
on a path into or out of an SRAM, and the IR drop, rest on the SRAM's
typical-only view and are estimates (section 9). The other sections of
these notes keep the figures of the 1.0 GHz releases.

14. Release 2.0: the column outline
===================================

14.1 Outline
------------

Release 2.0 is the 1.25 GHz grade of section 13 (the Release 1.3
function with ``core_clk`` at 0.8 ns) laid out anew for a slot that is a
column: the oFEC decoder lies south of the block, the OTN framer north of
it and the fabric east of it. Its function, registers, ports, clocks,
constraints, port budgets and limits are those of Release 1.4.1. The
specification (Dombay-FXR 400G FlexO-x-DSH receive frame parser, section
14) derives the outlines, and the run record "Layouts of the column
outline" gives the builds that led to them.

The top stands 1.70 times as tall as it is wide. The four partitions
stand unturned side by side along its south edge, ``u_lane0`` at the
west, on a 2.43 um strip of lane port buffers, with plain channels of
7.236 um between them. Each deskew SRAM pair stands north of its
partition, the distributor and crossbar fill the middle band, and each
reassembly pair stands below the north edge in its slice's quarter of the
width. The partition stands 3.93 times as tall as it is wide, with its
lane pins on its south edge and its core side on its north edge, and its
lane-clock strip is a 51.57 um band along the south edge. The outlines
are given below.

==============================  ======================  ======================
Item                            ``fxr_top``             ``fxr_lane``
==============================  ======================  ======================
Die (width x height)            157.248 x 265.950 um    30.564 x 120.150 um
Die area                        41,820 um2              3,672 um2
Core (width x height)           155.088 x 263.790 um    29.484 x 117.990 um
Starting utilization            52.99%                  59.00%
Partition places (x, y), R0     ``u_lane0`` to          none
                                ``u_lane3`` at x =
                                7.992, 45.792, 83.592
                                and 121.392 um, y =
                                3.51 um
Routing layers                  M2 to M7                M2 to M6
Supply pins                     M9 straps               M6 straps
==============================  ======================  ======================

14.2 Pins by edge
-----------------

Every lane pin lies on the M3 track of the partition pin that it feeds,
3.51 um south of it, so that the 162 clock, valid and data wires of a
lane are straight and of equal length. The slice pins sit at 0.240 um in
the middle of their quarter of the north edge. The west group holds
``core_clk`` level with the partitions' own clock pins, with the scan and
reset pins beside it. The tables below give every signal pin by edge,
each run of a bus as one row, with coordinates along the edge from the
die's lower left corner. They are written by ``make pin-map-2.0`` from
the final DEFs.

=====  ==================  =====  =====  ========  =======  ========
Edge   Pins                Count  Layer  First um  Last um  Pitch um
=====  ==================  =====  =====  ========  =======  ========
south  lane0_data[0:79]    80     M3     9.045     22.905   0.175
south  lane0_valid         1      M3     23.085    23.085
south  lclk0               1      M3     23.265    23.265
south  lrst0_n             1      M3     23.445    23.445
south  lane0_data[80:159]  80     M3     23.625    37.521   0.176
south  lane1_data[0:79]    80     M3     46.845    60.705   0.175
south  lane1_valid         1      M3     60.885    60.885
south  lclk1               1      M3     61.065    61.065
south  lrst1_n             1      M3     61.245    61.245
south  lane1_data[80:159]  80     M3     61.425    75.321   0.176
south  lane2_data[0:79]    80     M3     84.645    98.505   0.175
south  lane2_valid         1      M3     98.685    98.685
south  lclk2               1      M3     98.865    98.865
south  lrst2_n             1      M3     99.045    99.045
south  lane2_data[80:159]  80     M3     99.225    113.121  0.176
south  lane3_data[0:79]    80     M3     122.445   136.305  0.175
south  lane3_valid         1      M3     136.485   136.485
south  lclk3               1      M3     136.665   136.665
south  lrst3_n             1      M3     136.845   136.845
south  lane3_data[80:159]  80     M3     137.025   150.921  0.176
north  slice0_data[0:127]  128    M5     4.860     35.340   0.240
north  slice0_valid        1      M5     35.580    35.580
north  slice0_start        1      M5     35.820    35.820
north  slice0_fill         1      M5     36.060    36.060
north  slice1_data[0:127]  128    M5     43.644    74.124   0.240
north  slice1_valid        1      M5     74.364    74.364
north  slice1_start        1      M5     74.604    74.604
north  slice1_fill         1      M5     74.844    74.844
north  slice2_data[0:127]  128    M5     82.428    112.908  0.240
north  slice2_valid        1      M5     113.148   113.148
north  slice2_start        1      M5     113.388   113.388
north  slice2_fill         1      M5     113.628   113.628
north  slice3_data[0:127]  128    M5     121.164   151.644  0.240
north  slice3_valid        1      M5     151.884   151.884
north  slice3_start        1      M5     152.124   152.124
north  slice3_fill         1      M5     152.364   152.364
west   scan_in[0:19]       20     M4     113.676   124.620  0.576
west   scan_en             1      M4     125.196   125.196
west   scan_mode           1      M4     125.772   125.772
west   core_clk            1      M4     126.348   126.348
west   core_rst_n          1      M4     126.924   126.924
west   scan_out[0:19]      20     M4     127.500   138.444  0.576
east   hrdata[31:0]        32     M4     164.652   183.804  0.618
east   hresp               1      M4     184.380   184.380
east   hreadyout           1      M4     185.004   185.004
east   hwdata[31:0]        32     M4     185.628   204.732  0.616
east   haddr[11:0]         12     M4     205.356   212.172  0.620
east   hsize[2:0]          3      M4     212.748   213.996  0.624
east   htrans[1:0]         2      M4     214.620   215.244  0.624
east   hwrite              1      M4     215.868   215.868
east   hready              1      M4     216.492   216.492
east   hsel                1      M4     217.068   217.068
east   hresetn             1      M4     217.692   217.692
east   hclk                1      M4     218.316   218.316
=====  ==================  =====  =====  ========  =======  ========

The partition's pins, from its own lower left corner, are given below.

=====  =================  =====  =====  ========  =======  ========
Edge   Pins               Count  Layer  First um  Last um  Pitch um
=====  =================  =====  =====  ========  =======  ========
south  lane_data[0:79]    80     M3     1.053     14.913   0.175
south  lane_valid         1      M3     15.093    15.093
south  lclk               1      M3     15.273    15.273
south  lrst_n             1      M3     15.453    15.453
south  lane_data[80:159]  80     M3     15.633    29.529   0.176
north  pk_data[0:63]      64     M3     1.053     13.257   0.194
north  pk_valid           1      M3     13.437    13.437
north  pk_sof             1      M3     13.617    13.617
north  pk_odd             1      M3     13.833    13.833
north  st_lock            1      M3     14.013    14.013
north  st_instance[0:1]   2      M3     14.229    14.409   0.180
north  st_am_error        1      M3     14.589    14.589
north  st_lock_lost       1      M3     14.805    14.805
north  core_clk           1      M3     14.985    14.985
north  core_rst_n         1      M3     15.201    15.201
north  scan_en            1      M3     15.381    15.381
north  scan_mode          1      M3     15.561    15.561
north  scan_in[0:3]       4      M3     15.777    16.353   0.192
north  scan_out[0:3]      4      M3     16.533    17.109   0.192
north  pk_data[64:127]    64     M3     17.325    29.529   0.194
=====  =================  =====  =====  ========  =======  ========

14.3 What the chip sees differently
-----------------------------------

The differences from Release 1.4.1 that chip integration sees are listed
below.

* The outlines, pin sides, pin layers and coordinates of both levels
  (sections 14.1 and 14.2), and the LEF abstracts with them. The top's
  lane pins are on M3 and its west and east pins on M4, where Release
  1.4.1 has M4 on the west and east edges and M5 on the north edge.
* The supply straps of the top: M9 runs upright in 7 straps a net over the
  265.95 um height, where Release 1.4.1 has 13 over its 159.3 um height. The
  top's static IR drop is 1.79% against 1.26% (share 2.0%), because
  fewer and longer straps reach the cells farthest from the pins.
* The timing views, netlists, parasitics and GDS of both levels, which
  are new layouts. The port budgets of section 13.3 are unchanged, and
  the views carry them as before.
* The core clock tree: the top's own core sinks hang from a trunk of four
  SLVT buffers from the ``core_clk`` pin, and the root clock gates are
  ICGx4 SLVT cells. The arrival at the slice output registers, to which
  the OTN framer balances its tree, is given in section 14.4.
* The scan chains of both levels are stitched anew by location; their
  ports and lengths are given in the hand-off set's chain description.

What stays: the function and register map of Release 1.3 (``ID`` reads
``0x4658_5202``), the clocks, modes and reset behaviour, every port name
and direction, the port budgets, the 20 scan chains and their clocks, the
grids' layers and pitches, and the hand-off set's kinds of files.

14.4 Figures
------------

The figures below come from the release runs of Release 2.0 (commit
6f69619) and are given beside Release 1.4.1's (section 13).

The figures below are those of ``make signoff-2.0`` in the release runs
(sign-off of both levels and the project's own checks at SS with 5% OCV,
hold also at FF), beside Release 1.4.1's. The limits are those of the
1.25 GHz grade.

============================================  ===========  ==================  ==================
Figure                                        Limit        Release 1.4.1       Release 2.0
============================================  ===========  ==================  ==================
Setup slack, partition                        0            +85.7 ps            +76.2 ps
Setup slack, top, functional / shift          0            +79.3 ps            +74.9 / +29.3 ps
Hold slack, partition / top                   0            +17.7 / +6.7 ps     +14.4 / +7.9 ps
Flat setup, worst of both modes / hold        0            +47.2 / +6.7 ps     +29.3 / +7.9 ps
``core_clk``, top pin to every sink           595 ps       280.1 ps            311.0 ps
``core_clk`` skew across both levels          100 ps       43.0 ps             53.4 ps
Top tree, pin to the latest partition pin     235 ps       111.8 ps            142.5 ps
Top core sinks among themselves               20 ps        34.7 ps             37.1 ps (open)
Partition tree, pin to the latest flop        300 ps       163.7 ps            168.2 ps
Partition core skew                           30 ps        23.4 ps             24.7 ps
Lane capture spread, top pin to capture flop  120 ps       79.9 ps             87.4 ps
``lclk<i>`` insertion / skew                  350 / 80 ps  177.9 / 16.1 ps     183.2 / 20.4 ps
Clock-path transition, worst tree pin         64 ps        53.5 ps             48.6 ps
Idle power, SS / TT                           none         3.786 / 3.927 mW    3.891 / 4.007 mW
Full-load power, SS / TT                      none         31.216 / 38.496 mW  31.144 / 38.359 mW
Idle over full load, SS / TT                  15%          12.1 / 10.2%        12.5 / 10.4%
SLVT share, partition / top                   35%          1.22 / 4.86%        1.10 / 3.65%
Static IR drop, partition / top               1.0 / 2.0%   0.43 / 1.26%        0.45 / 1.79%
============================================  ===========  ==================  ==================

The top's worst setup is the shift mode's raw core reset into the deskew
logic of ``u_deskew3``, bounded by one core period: the ``core_rst_n`` pin
stands on the west edge, and ``u_deskew3`` lies at the east end of the
deskew row. The core tree reaches the partition pins 30.7 ps later than
in Release 1.4.1, because the tree builder delays them to balance the top's
own sinks behind the held trunk, and the insertion and the skew across
both levels rise with it, well within their limits. The static IR drop of
the top rises with its fewer and longer M9 straps (section 14.3). The
other figures stay within a few picoseconds of Release 1.4.1's.

The OTN framer balances its tree to the arrival of ``core_clk`` at the 524
registers that drive the slice outputs, measured as in section 3.3 by
``make slice-clock-2.0``.

=======  ================  ===============  ================  ==============
Corner   Nominal earliest  Nominal mean     Nominal latest    Late, 5% OCV
=======  ================  ===============  ================  ==============
SS       283.1 ps          286.8 ps         289.3 ps          303.8 ps
TT       215.8 ps          217.9 ps         220.2 ps          231.2 ps
FF       177.9 ps          180.6 ps         183.6 ps          192.8 ps
=======  ================  ===============  ================  ==============

The mean at SS is 24.3 ps later than on Release 1.4.1's layouts
(262.5 ps, section 13.6). The framer's tree for the derivative must follow
these figures.

14.5 Hand-off set
-----------------

``make handoff-2.0`` builds the set of section 10 from the derivative's
layouts and sign-off runs into ``build/release_2_0/handoff/fxr_lane/`` and
``build/release_2_0/handoff/fxr_top/``, with the per-lane capture skew
report and the idle power ratio in ``build/release_2_0/handoff/reports/``.
The timing views carry the view correction of section 10.3. ``make
handoff-readback-2.0`` reads the set back with the limits of section 10.3,
with the results below in ps.

========  =====  =======  ==================  ==================  ========================  ======
Level     Mode   Corner   View above netlist  View below netlist  Netlist against sign-off  Result
========  =====  =======  ==================  ==================  ========================  ======
fxr_lane  func   slow     4.5                 37.5                1.2                       PASS
fxr_lane  func   typical  2.3                 25.3                1.6                       PASS
fxr_lane  func   fast     1.5                 19.6                1.6                       PASS
fxr_top   func   slow     0.8                 41.5                0.7                       FAIL
fxr_top   func   typical  0.8                 31.1                0.2                       PASS
fxr_top   func   fast     0.8                 25.0                1.0                       PASS
fxr_lane  shift  slow     4.5                 37.5                1.2                       PASS
fxr_lane  shift  typical  2.3                 25.3                1.6                       PASS
fxr_lane  shift  fast     1.5                 19.6                1.6                       PASS
fxr_top   shift  slow     0.8                 41.5                0.7                       FAIL
fxr_top   shift  typical  0.8                 31.1                0.2                       PASS
fxr_top   shift  fast     0.8                 25.0                1.0                       PASS
========  =====  =======  ==================  ==================  ========================  ======

Ten of the twelve views pass. The top's views at SS, in both modes, read
the slice and scan outputs up to 41.5 ps below the netlist, against the
40 ps that the read-back allows; every other port of those views is
within 18.5 ps. As section 10.3 gives, the views carry no credit for the
clock path that an output shares with its budget's reference pin, and the
derivative's core tree to the slice registers is deeper than Release
1.4.1's, whose views read 39.3 ps low there. The views are pessimistic
for these outputs, never optimistic; this miss is an open item of the
release (signoff/pending, ``handoff_readback``).

15. Release 1.5
===============

15.1 What the chip sees differently
-----------------------------------

Release 1.5 mends two faults of the Release 1.3 function at the 1.25 GHz
grade (Dombay-FXR 400G FlexO-x-DSH receive frame parser, section 15). The
differences from Release 1.4.1 that chip integration sees are listed
below.

* With the lanes skewed within the deskew buffers, the output no longer
  stops a second time, and ``SKEW_OVF`` no longer counts, when a buffer
  that took its start while the output was stopped fills in Sync: at the
  first commit after power-up or a core reset, or at the return to service
  after a lane reset. The output still starts at the next multiframe there.
* A core-domain read that a core reset meets ends OKAY with the register's
  value or with ERROR, never OKAY with zero (Dombay-FXR interface and
  registers, section 5.2).
* The top's netlist, layout, GDS, parasitics and timing views, which are a
  new layout of the same floorplan; the top adds four flip-flops to the
  deskew buffers. The partition's hand-off files are those of Release 1.4.
* The scan chains of the top are stitched anew by location; their ports
  and lengths are given in the hand-off set's chain description.

What stays: the pins, outlines and LEF abstracts of both levels, the
register map and ``ID`` (``0x4658_5202``, so software cannot tell Release
1.5 from 1.4.1 by it), the clocks, modes and reset behaviour, the port
budgets of section 13.3, the 20 scan chains and their clocks, the grids,
and the hand-off set's kinds of files.

15.2 Figures
------------

The figures below come from the release runs of Release 1.5 (record
``runs/fxr_release_1_5.rst``), beside Release 1.4.1's (section 13). The
limits are those of the 1.25 GHz grade.

============================================  ===========  ==================  ==================
Figure                                        Limit        Release 1.4.1       Release 1.5
============================================  ===========  ==================  ==================
Setup slack, partition / top                  0            +85.7 / +79.3 ps    +85.7 / +94.3 ps
Hold slack, partition / top                   0            +17.7 / +6.7 ps     +17.7 / +9.4 ps
Flat setup, worst of both modes / hold        0            +47.2 / +6.7 ps     +60.0 / +9.4 ps
``core_clk``, top pin to every sink           595 ps       280.1 ps            253.9 ps
``core_clk`` skew across both levels          100 ps       43.0 ps             45.3 ps
Top tree, pin to the latest partition pin     235 ps       111.8 ps            96.4 ps
Top core sinks among themselves               20 ps        34.7 ps (open)      40.2 ps (open)
Partition tree, pin to the latest flop        300 ps       163.7 ps            163.7 ps
Partition core skew                           30 ps        23.4 ps             23.4 ps
Lane capture spread, top pin to capture flop  120 ps       79.9 ps             79.9 ps
``lclk<i>`` insertion / skew                  350 / 80 ps  177.9 / 16.1 ps     177.9 / 16.1 ps
Clock-path transition, worst tree pin         64 ps        53.5 ps             47.1 ps
Idle power, SS / TT                           none         3.786 / 3.927 mW    3.758 / 3.904 mW
Full-load power, SS / TT                      none         31.216 / 38.496 mW  31.105 / 38.373 mW
Idle over full load, SS / TT                  15%          12.1 / 10.2%        12.1 / 10.2%
SLVT share, partition / top                   35%          1.22 / 4.86%        1.22 / 4.52%
Static IR drop, partition / top               1.0 / 2.0%   0.43 / 1.26%        0.43 / 1.26%
============================================  ===========  ==================  ==================

The OTN framer balances its tree to the arrival of ``core_clk`` at the 524
registers that drive the slice outputs, measured as in section 3.3 by
``make slice-clock-1.5``. The top's core tree is new, so these figures
replace those of section 13.6 for this release.

=======  ================  ===============  ================  ==============
Corner   Nominal earliest  Nominal mean     Nominal latest    Late, 5% OCV
=======  ================  ===============  ================  ==============
SS       224.7 ps          230.0 ps         233.7 ps          245.3 ps
TT       170.7 ps          173.2 ps         176.2 ps          185.0 ps
FF       140.2 ps          142.9 ps         145.6 ps          152.9 ps
=======  ================  ===============  ================  ==============

The mean at SS is 32.5 ps earlier than on Release 1.4.1's layouts
(262.5 ps).

15.3 Hand-off set
-----------------

``make handoff-1.5`` builds the set of section 10 from the release's
layouts and sign-off runs into ``build/release_1_5/handoff/``, and ``make
handoff-readback-1.5`` reads it back with the limits of section 10.3. All
twelve views pass: the partition's views read at most 3.0 ps above the
netlist (SS) and the top's at most 1.1 ps (SS), and the top's SS views
read the slice and scan outputs up to 36.7 ps below the netlist, against
the 40 ps allowed. ``make top-eq-1.5`` proves the top's final netlist
equivalent to the mended RTL, and sign-off's RTL check leaves 12 of the
top's 17,548 compare points to random runs, as ``make equiv-points-1.5``
lists (none of the partition's).
