=====================================================
First clock trees of fxr_lane
=====================================================

1. Run
======

Clock trees were built on the placed partition with ``make lane-cts``, at
``FIFO_DEPTH`` 12, followed by setup and hold repair at the slow corner.
Clock wires are estimated on M5. Figures come from
``reports/clocks_6_cts.txt``. Insertion is the late arrival at the latest
register, and skew the latest late arrival less the earliest early one,
both with the 5% derates and without removing the common path's
pessimism, so skew reads high.

2. Cause and fix
================

The first tree gave the lane clock 270 to 339 ps of nominal latency and
reached the capture flops 347 ps late, over the partition's share of
260 ps. Placement had laid the FIFO entries out bit by bit, so each
entry's clock gate drove 160 flops scattered over the whole strip, and each
gate was the RTL's ``ICGx1``, which drove its subtree slowly::

  63.28 1672.03 ^ u_capture.u_data_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
  69.90 1741.93 ^ clkbuf_0__03620_/Y (BUFx8_ASAP7_75t_R)

The floorplan now places every FIFO entry in a pair of columns of its own,
each flop in the row of the capture flop that feeds it, so that each gate
drives one compact column and each captured bit runs straight east. The
layout takes every clock gate at ``ICGx5``. The table below compares the
two trees.

========================================  ==========  ==========
Figure                                    Before      After
========================================  ==========  ==========
lclk insertion at the capture flops       347 ps      258 ps
lclk skew, derated                        114 ps      76 ps
lclk tree wire                            6,312 um    3,644 um
core_clk insertion, root gate included    234 ps      192 ps
========================================  ==========  ==========

3. Results
==========

Both trees keep within the partition's insertion budgets (300 ps for
``core_clk``, 260 ps for ``lclk``). The figures are given below.

==========  =====  ============  ============  ========
Clock       Sinks  Earliest ps   Insertion ps  Skew ps
==========  =====  ============  ============  ========
core_clk    1,499  156.3         192.3         36.0
lclk        2,106  182.3         258.2         75.9
==========  =====  ============  ============  ========

Slack after repair is 272 ps (setup) and 14 ps (hold) on ``core_clk``, and
381 ps and 37 ps on ``lclk``. Hold repair added two buffers.

The 160 capture data bits arrive within 9 ps of each other against their
clock. The valid bit misses the partition's spread of 45 ps by design::

  u_capture.data_q[53]$_DFF_P_    data 1113.4  clock 258.2  less 855.2
  u_capture.valid_q$_SDFF_PP0_    data 1229.0  clock 222.4  less 1006.5

Its synchronous reset puts a gate in front of the flop, and it sits on the
ungated branch, which arrives 36 ps earlier than the gated data flops. The
spread over all 161 inputs is therefore 151 ps. The RTL can capture
``lane_valid`` in a flop without reset, as the data bits are, since the
FIFO's write enable already masks it with the lane reset. That would leave
about 45 ps, which the tree can balance further.

The core skew of 36 ps exceeds the partition's 30 ps as measured here,
with the common path's pessimism still in it. A measurement that removes
it is open.

4. Not checked
==============

Hold was repaired and timed at the slow corner only, with estimated wires.
The fast corner, routing and extraction were not run, so all figures here
are estimates.
