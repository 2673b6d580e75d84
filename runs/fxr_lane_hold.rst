=====================================================
Shift-mode hold at the fxr_lane lane inputs
=====================================================

1. Cause
========

The last sign-off of the routed partition was open on two items, both
from one line of the constraints. In the shift mode the 161 lane inputs
had 0 and 3,000 ps of input delay against ``lclk`` at the pin, while
sign-off counts every shift-mode port from the mean clock arrival::

  fail input_delay/shift: lane_data[0], lane_data[100], lane_data[101] and
  158 more: [-0.1772, 2.823] ns against the mean clock arrival at SS
  fail hold/shift/SS: -0.18261 ns (at least 0), lane_data[36] to
  u_capture.data_q[36]$_DFF_P_/D; 161 of 7210 endpoints miss

2. Fix
======

The shift-mode lane inputs now count from ``[at_mean_arrival lclk]``, as
the scan ports do. That closes the constraint check, and hold then misses
by 15.7 to 22.6 ps at SS and 16.0 to 20.9 ps at FF on all 161 capture
flops, because they are clocked 16 ps after the tree's mean arrival and
the data path is a single port buffer.

The ECO stage now reads the shift-mode constraints after its functional
repair and puts a chain of delay cells before every capture flop with
less than 10 ps of shift-mode hold at either corner. The delay cells fall
slower than they rise, and that difference adds straight to the capture
spread, so the chain was chosen on the routed layout by swapping cells
and measuring both figures:

==================  ===========  ===========  ==================
Chain               Hold, SS     Hold, FF     Nominal spread
==================  ===========  ===========  ==================
``HB2xp67``         28.4 ps      1.3 ps       23.0 ps
``HB3xp67``         51.2 ps      12.1 ps      49.1 ps
``HB4xp67``         68.2 ps      23.9 ps      58.7 ps
``BUFx4``           14.2 ps      -4.9 ps      13.9 ps
``HB2`` + ``HB1``   50.9 ps      10.2 ps      33.3 ps
==================  ===========  ===========  ==================

The single cells either leave too little hold at FF or take the spread
over its 45 ps, so ``HB2xp67`` and ``HB1xp67`` in a row were taken (322
cells, against about 450 buffers that a general hold repair had needed).
The functional setup slack at the lane inputs stays at 383 ps or more at
SS. The flow's port tracing (``fxr::port_flops``) follows any chain of
buffers, inverters and delay cells, so that the clock report and the
floorplan check still find the capture flops. On the final layout it
found all 161, and the earlier version failed on a port behind four
repeaters.

3. Results
==========

``make lane-signoff`` rebuilt the partition from synthesis to GDS and ran
the whole sign-off into its own folder, about 11 minutes on four cores.
Every check passed but ``record``, whose hold figure had moved from the
recorded -183.0 ps to 9.9 ps, so the run was repeated with ``--record``.
That run ends as follows::

  SIGNOFF PASS fxr_lane: 26 passed; not applicable: frozen, macros,
  antenna, rebuilt, levels, goals, faults, record

The sign-off figures of the two layouts are compared below.

=====================================  ============  ============
Figure                                 Before        After
=====================================  ============  ============
Hold slack, shift, SS                  -183.0 ps     50.1 ps
Hold slack, shift, TT                  -137 ps       24.9 ps
Hold slack, shift, FF                  -111 ps       9.9 ps
Hold slack, func, FF                   19.5 ps       19.5 ps
Setup slack, func, SS                  229.7 ps      227.6 ps
Clock skew between related flops       7.9 ps        7.9 ps
Port skew                              2.5 ps        3.9 ps
Placed cells                           11,849        12,171
Utilization                            63.1%         63.7%
Signal wire                            97,962 um     98,854 um
Power, workload at SS                  6.17 mW       6.22 mW
Static IR drop                         0.27%         0.27%
=====================================  ============  ============

At the capture flops the flow's clock report reads data less clock 18.3
ps apart with 5% OCV, against 3.8 ps before. The nominal spread of 33.3 ps
compares with 14.8 ps in the project's own check of the earlier layout.

4. Not checked
==============

The capture spread was measured on the partition alone, with the same
method as the project's own check, which needs the routed top and was not
run. The top's shift-mode hold at its lane inputs counts from the pin and
stays the top's own item.
