=====================================================
Sign-off of the routed fxr_lane
=====================================================

1. Run
======

The whole sign-off of the partition was run on routed layouts with
``signoff run signoff/fxr_lane.toml``, each run in a folder of its own and
about 12 minutes on four cores. The first run judged the routed layout
without the core trunk or the ECO stage, the second the layout after both,
and the third, with the pending list in place and ``--record``, the layout
that ``make lane-handoff`` builds. ``make lane-signoff`` was then run in a
fresh clone with an empty build folder. It rebuilt the partition from its
sources to GDS in about 3 minutes and gave the same figures, with the
recorded ones matched. The last run judged the GDS of the flow's own merge
script, which writes no time stamps.

2. Results
==========

The last run ends as follows::

  SIGNOFF OPEN fxr_lane (not signed off): 25 passed; open: slack, sdc;
  not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Every check of the layout passes: placement, grid, routing (no router
marker), electrical, clocks, drc (no marker beyond the rules that stock
blocks break), lvs, equivalence, crossings, power, IR drop and the record
of the main figures. The
sign-off figures of the last run are given below.

==================================  ====================
Figure                              Value
==================================  ====================
Setup slack, func, SS               229.7 ps
Hold slack, func, FF                19.5 ps
Hold slack, func, SS                57.1 ps
Setup slack, shift, SS              336.6 ps
Hold slack, shift, SS               -183.0 ps
Clock skew between related flops    7.9 ps
Port skew                           2.5 ps
Clock slew at the registers         26.4 ps
Placed cells, cell area             11,849, 2,179.8 um2
Utilization                         63.1%
Signal wire                         97,962 um
Power, workload at SS               6.17 mW
Static IR drop                      0.27% (limit 1.0%)
==================================  ====================

3. Misses
=========

Both misses come from one line of the constraints. In shift mode the lane
inputs are given 0 and 3,000 ps of input delay against ``lclk`` at the
pin, while sign-off counts every shift-mode port from the mean clock
arrival::

  fail input_delay/shift: lane_data[0], lane_data[100], lane_data[101] and
  158 more: [-0.1772, 2.823] ns against the mean clock arrival at SS (min
  at most 0, max at least 3)
  fail hold/shift/SS: -0.18261 ns (at least 0), lane_data[36] to
  u_capture.data_q[36]$_DFF_P_/D; 161 of 7210 endpoints miss

The data reach the capture flop 27 ps after the edge at the pin, and the
flop's clock 194 ps after it. The flop takes SI while ``scan_en`` is 1, so
the race is not a fault of the layout. Padding the 161 inputs would cost
about 1,300 delay cells and move the functional capture window. The fix is
in the constraints, which should give the shift-mode lane inputs
``{*}$lane_mean`` as the scan ports have. Both items stand in
``signoff/pending`` until then.

4. ECO
======

The ECO stage repairs hold and setup on the routed layout's extracted wires
at both corners, routes the changed nets again and fills the rows. It
added 164 hold buffers and left no router marker. The table below
compares the first two runs.

==================================  ==========  ==========
Figure                              First run   Second run
==================================  ==========  ==========
Hold slack, func, FF                9.4 ps      19.4 ps
Setup slack, func, SS               225.2 ps    231.1 ps
Clock skew between related flops    9.0 ps      7.6 ps
Placed cells                        11,654      11,840
Power, workload at SS               6.13 mW     6.17 mW
==================================  ==========  ==========

5. Not checked
==============

The partition is timed alone. Flat timing with the top, the capture spread
end to end and the idle-power ratio are the project's own checks, which
need the routed top and were not run. The drc deck ran on 36 of the die's
48 windows.
