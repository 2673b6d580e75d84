=====================================================
Shift-mode hold at the top's lane inputs
=====================================================

1. Cause
========

The top's last whole run was open on one item, the shift-mode hold of the
644 lane inputs::

  fail hold/shift/SS: -0.11082 ns (at least 0), lane2_data[159] to
  u_lane2/lane_data[159]; 644 of 11278 endpoints miss

In the shift mode a lane input has an input delay of 0 to 3 ns against
``lclk<i>``, counted from the mean arrival of that clock at the level's
registers. At the top no register is clocked by ``lclk<i>``, so the count
starts at the pin, while the partition's view carries its lane tree of
about 190 ps (SS) into the hold arc of every lane pin. The partition itself
counted the same inputs from its mean ``lclk`` arrival and had put only an
``HB2xp67`` and an ``HB1xp67`` before each capture flop. Judged from the
pin, the partition's inputs missed hold by 97.7 ps at SS and 73.1 ps at FF
with those cells, and by 186 ps without them.

2. Fix
======

The partition's constraints now count the shift-mode lane inputs from the
``lclk`` pin as well, so the partition's own sign-off judges the hold that
the top sees. Its configuration names these ports ``against = "pin"`` in
the shift mode.

Every capture flop gets the same two delay units, inserted with the scan
flops and placed in the flop's row between its port buffer and the flop.
A unit is two delay cells of one kind, each followed by an ``INVx1``:

==================================================  ======  ======  =====
Unit                                                FF      SS      Cells
==================================================  ======  ======  =====
``HB4xp67``, ``INVx1``, ``HB4xp67``, ``INVx1``      88 ps   189 ps  644
``HB2xp67``, ``INVx1``, ``HB2xp67``, ``INVx1``      49 ps   104 ps  644
==================================================  ======  ======  =====

The delays are each unit's gain in hold slack before its cells were
legalized.

The delay cells fall 7 to 25 ps slower than they rise. With an inverter
after each, every cell passes one rising and one falling edge on each
path, so the chain adds no rise-fall difference to the capture spread.
Without the inverters the four delay cells' rise-fall differences, some
67 ps at SS in the Liberty tables, would have added to it.
The tree and ECO stages judge the hold from the pin at SS and FF and would
add an ``HB1xp67`` unit to every input if the worst fell short of 25 ps;
neither needed it.

Two first trials put the units in after placement, beside the flops. At
the ECO stage (four units, 1,932 cells) the legalizer moved 1,464 cells by
up to 12.8 um and the router left 401 markers. At the clock-tree stage
(three units) the scattered chains' wires took the slow-corner setup to
-166 ps. Placing the units in the capture rows before global placement
avoids both.

3. Partition clock tree
=======================

With the delay units in the capture rows the placement moved, and the
partition's core tree skew, with the shared path removed, grew from 29.9
to 33.1 ps against its 30 ps budget (own check ``core_clock``). Its tree
has about 170 ps below the first split, where the check's early arrivals
run some 13% below the late ones. The tree builder's skew bound did not
help (40 and 30 ps gave the same tree, 25 ps a deeper one with 40.6 ps
before the shared path is removed), and neither did the layout tool's
routed-tree repair (39.3 ps). SLVT clock buffers take about a fifth off
the tree's delay:

==============================  ============  ============
Partition figure                RVT tree      SLVT tree
==============================  ============  ============
``core_clk`` insertion          203.9 ps      160.4 ps
``core_clk`` skew               33.1 ps       21.9 ps
``lclk`` capture insertion      187.0 ps      142.2 ps
Shift-mode hold from the pin    31.7 ps       41.6 ps
Setup, worst (ECO stage)        132.9 ps      92.2 ps
==============================  ============  ============

The setup figure falls because the capture flops are clocked about 45 ps
earlier against the same functional window. The same buffers at the top
gave 36.8 ps of top sink skew against 32.4 ps with its RVT tree (trial
builds on the new partition, the flow's own extraction), so the top keeps
its tree.

4. Results
==========

Hold counted from the pin at the partition's lane inputs (a timing
session on the final layout with the flow's own extraction), the own
checks and the whole runs:

================================  ===================  ===================
Figure                            Before               After
================================  ===================  ===================
Partition, lane input hold, SS    -97.7 ps             166.5 ps
Partition, lane input hold, FF    -73.1 ps             45.7 ps
Partition capture spread          33.3 ps nominal      30.9 ps nominal
Capture spread, end to end        91.8 ps              80.1 ps
Top hold, worst mode and corner   -110.8 ps            10.1 ps
Partition cells (placed)          12,171               13,022
Partition sign-off                SIGNOFF PASS         SIGNOFF PASS
Top sign-off                      fail (hold/shift)    SIGNOFF PASS
================================  ===================  ===================

The partition's whole run (commit 388faef) passes with setup 88.2 ps and
hold 18.8 ps, 2,247 um2 of cells. The top's whole run on it (same commit)
passes every check, with setup 112.0 ps and hold 10.1 ps, the latter on a
scan path at FF. The spreads above come from the own check
``lane_capture_skew`` on these layouts, and flat timing across both levels
passes in both modes at SS and FF (hold 10.1 ps, setup 41.6 ps on a reset
bound in the shift mode).

5. Not checked
==============

The delay units' cells are barred from repair by the kit's settings and
were put in by name, so their sizes were chosen from the Liberty tables
and the measured slacks, not by the repair tools.

6. Report lines
===============

From the whole runs of both levels::

  PASS  slack        30 of 30 items passed          (fxr_lane)
  SIGNOFF PASS fxr_lane: 26 passed; not applicable: frozen, macros,
  antenna, rebuilt, levels, goals, faults, record
  PASS  slack        36 of 36 items passed          (fxr_top)
  hold/func/FF 0.010054 ns (at least 0)
  SIGNOFF PASS fxr_top: 29 passed; not applicable: frozen, antenna,
  rebuilt, faults, record

From the own checks on the same layouts::

  CHECK flat_timing PASS wns_ps=41.6 tns_ps=0.0 hold_ps=10.1 hold_tns_ps=0.0
    sessions=4
  CHECK lane_capture_skew PASS spread_ps=80.1 insertion_ps=180.1 skew_ps=18.2
    partition_nominal_spread_ps=30.9 partition_insertion_ps=143.9
  CHECK core_clock FAIL insertion_ps=251.9 skew_ps=40.8 top_to_partition_ps=94.5
    top_skew_ps=33.1 partition_insertion_ps=160.5 partition_skew_ps=21.2
  CHECK idle_power PASS ratio_SS_pct=14.0 idle_SS_mw=3.980 load_SS_mw=28.409
    ratio_TT_pct=12.1 idle_TT_mw=4.245 load_TT_mw=34.979
  CHECK scan_shift PASS chains=20
  CHECK reset PASS runs=6
