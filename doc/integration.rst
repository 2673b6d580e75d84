=====================================================
Dombay-FXR lane partition integration notes
=====================================================

1. Partition
============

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
RTL's default, are given in the table below.

=================================  ==================
Item                               Value
=================================  ==================
Cell area, scan flops counted      2,051 um2
Core (width x height)              117.07 x 29.70 um
Die (width x height)               119.23 x 31.86 um
Cells after placement              11,404
Utilization after placement        61.3%
Lane-clock strip width             51.2 um
=================================  ==================

The lane-clock strip holds every ``lclk`` register and clock gate (the 161
capture flops, the ``FIFO_DEPTH`` x 160 FIFO entries and the write side)
and the FIFO's read multiplexer, whose 960 cells select among the entries
and are placed beside them. Its width is the area of these cells
(897 um2) over 59% of the core height, so it grows with the depth. The 161
capture flops stand in two columns against the west edge, each in the row
of its own pin, with its port buffer and eight delay cells between pin and
flop for the shift mode's hold (section 3.3). Each FIFO entry
stands in a pair of columns east of them, each flop in the row of the
capture flop that feeds it, so that the entry's clock gate (taken at
``ICGx5``) drives one compact column and every captured bit runs straight
east along its row. The core logic
follows the data eastward (FIFO read side, hunt, lock and align, pack),
which placement reaches from the connections alone. No further guide was
needed.

2. Pins
=======

The pins are on M4, spread evenly over the core height and snapped to the
M4 tracks, in the order below from north to south.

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

3. Port budgets
===============

3.1 Lane inputs
---------------

At the top pins, ``lane<i>_data`` and ``lane<i>_valid`` are stable from
450 ps before to 450 ps after the rising edge of ``lclk<i>``. In a period
of 1,506 ps this is an input delay of 1,056 ps (max) and 450 ps (min)
against the clock at the pin.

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

3.2 Core side
-------------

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

3.3 Scan, resets and modes
--------------------------

In the functional mode ``scan_en`` and ``scan_mode`` are held at 0, and the
scan ports get 30% of their chain's clock period (452 ps on ``lclk``,
300 ps on ``core_clk``), counted from the mean arrival of their chain's
clock. In the shift mode every clock runs at 10 ns, both scan controls are
1, and every port has 3 ns of input or output delay. The scan ports count
from the mean arrival of their chain's clock. The lane inputs count from
the ``lclk`` pin, because the top has no register of its own on
``lclk<i>`` and so reads them from its pin as well.

The capture flops stand some 140 ps down the ``lclk`` tree at the slow
corner and about 90 ps at the fast one, so with the port buffer alone the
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
keeps its margins (section 4).

``lrst_n`` and ``core_rst_n`` are asynchronous. They are bounded by 1,000 ps
with ``set_max_delay -ignore_clock_latency`` and have no hold check. Each
passes a two-stage synchronizer in every domain that it reaches.

4. Clocking
===========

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

The routed trees reach the figures below, from the flow's clock report on
the final layout with extracted wires. Skew here is the latest late
arrival less the earliest early one, without the common path's pessimism
removed, so it reads higher than the budget's measure.

==========================  ============  ===========  ============
Clock                       Sinks         Insertion    Skew
==========================  ============  ===========  ============
``core_clk``                1,499         160 ps       29 ps
``lclk``                    2,106         144 ps       28 ps
``lclk``, capture flops     161           142 ps
==========================  ============  ===========  ============

The trees are built of SLVT buffers, which take about a fifth off their
delay and with it the part of the skew that the 5% derates make. At the
capture flops the capture spread is 78.4 ps with 5% OCV and
30.9 ps nominal, against the partition's 45 ps. The functional
setup slack at the lane inputs is 85 ps at SS, and their hold slack at
least 466 ps at FF. In the shift mode the lane inputs keep 45.7 ps of
hold at FF and 166.5 ps at SS, counted from the pin.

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

5. Scan
=======

Every flop is a scan flop (ASAP7 ``SDFH``, which has only ``QN``, so each
stage inverts). The four chains are stitched by location after global
placement, each on one clock, and none ends on a synchronizer's first
stage. Each chain runs west through its half of the domain and back east,
so that both of its ports are on the east edge. The chains at
``FIFO_DEPTH`` 12 are listed below.

==============  ===============  ============  =====  ==========
Scan input      Scan output      Clock         Flops  Inversions
==============  ===============  ============  =====  ==========
``scan_in[0]``  ``scan_out[0]``  ``lclk``      1,053  1,053
``scan_in[1]``  ``scan_out[1]``  ``lclk``      1,053  1,053
``scan_in[2]``  ``scan_out[2]``  ``core_clk``  750    750
``scan_in[3]``  ``scan_out[3]``  ``core_clk``  749    749
==============  ===============  ============  =====  ==========

The lane chains hold about 93 + 80 x ``FIFO_DEPTH`` flops each, within the
1,600 of a chain at every depth from 6 to 12. Repair may put inverter pairs
into a chain, which leave the count of inversions odd or even as listed.

6. Hand-off views
=================

The views below are built by ``make lane-views`` from the final, routed
layout (after the ECO stage) and its extracted parasitics, into
``build/fxr_lane/``. ``make lane-handoff`` gathers them with the GDS, the
final netlist and parasitics and each mode's constraints into
``build/handoff/fxr_lane/``. The top's flow reads them from there.

===============================  ==========================================
File                             Contents
===============================  ==========================================
``fxr_lane.lef``                 abstract: outline, pins, M1 to M6
                                 obstructions, supply pins on M6
``fxr_lane_slow.lib``            timing view at SS, 0.63 V, 100 C
``fxr_lane_typical.lib``         timing view at TT
``fxr_lane_fast.lib``            timing view at FF
``fxr_lane.gds``                 layout with the kit's cells merged
``fxr_lane.v``                   final netlist
``fxr_lane.spef``                its extracted parasitics
``fxr_lane_func.sdc``,           each mode's constraints as the final
``fxr_lane_shift.sdc``           layout reads them
``scan_chains.txt``              one line a chain: scan input, scan output,
                                 length, clock, inversions
===============================  ==========================================

Each timing view is written in a session of its own, from the constraints
without the input driver (``FXR_VIEW`` set), because the driver would
count into every arc. The lane inputs' hold arcs in the views include the
delay units.
