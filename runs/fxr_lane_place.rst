=====================================================
First placement of fxr_lane
=====================================================

1. Run
======

The partition was synthesized at the slow corner and placed with
``make ci-flow`` at ``FIFO_DEPTH`` 12, the RTL's default. The flow
sized the outline from the synthesized area at 59% and 4:1, put the pins
in order on their edges, held the lane-clock registers in a strip along the
west edge, swapped every flop for its scan flop, placed the 161 capture
flops in two columns beside their pins and each FIFO entry in a column
pair of its own, stitched four chains by location
and legalized. Slacks are taken at SS with placed wires, ideal clocks, 5%
OCV and the specification's uncertainty.

2. Results
==========

Slack by capturing clock after detailed placement is given below
(``reports/timing_5_place.txt``).

==========  ============  ============  ===========
Clock       Setup WNS ps  Setup TNS ps  Hold WNS ps
==========  ============  ============  ===========
core_clk    256.1         0.0           18.1
lclk        179.4         0.0           61.7
==========  ============  ============  ===========

The outputs have 273 ps to spare against their 500 ps budget, and the
bounded crossings 641 ps. The worst lane path is the valid flop's reset
term, and every capture data bit arrives at the same time, since each flop
sits in the row of its pin::

  u_capture.valid_q$_SDFF_PP0_/D     1405.03 1225.62  179.41 (MET)
  u_capture.data_q[104]$_DFF_P_/D    1420.96 1114.39  306.57 (MET)
  u_capture.data_q[116]$_DFF_P_/D    1420.96 1114.39  306.57 (MET)

The placed partition holds 11,379 cells (2,119 um2, 99.8% RVT and no
SLVT) in a die of 119.3 um x 31.9 um at 61.3% utilization. The whole flow,
from synthesis to the equivalence proof, takes about 20 seconds. The floorplan
check passes every item, and the placed, stitched netlist is proved equal
to the RTL with ``scan_en`` held at 0.

3. Faults found on the way
==========================

The constraints were first read before the scan swap. The swap rebuilds
every flop under its own name, so the timer dropped each crossing
exception as its registers went, and the crossings were timed as
synchronous paths. The scan stage now reads the constraints after the
swap.

The first placement let repair use the kit's smallest cells, which
synthesis bars (``HB1xp67`` on the scan outputs). Layout now bars the same
cells and any plain flop.

The scan inputs had no port buffer, because they drove nothing when the
ports were buffered, and the first flop of each chain then sat on the pin.
Stitching now puts a buffer on each scan input as on each scan output. The
table below compares the two placements, both at depth 8.

=====================================  ==========  ==========
Figure                                 Before      After
=====================================  ==========  ==========
core_clk hold WNS, ideal clocks        -9.1 ps     18.4 ps
Hold endpoints failing                 2           0
Cells from barred masters              4           0
=====================================  ==========  ==========

Synthesis maps the scan bypass multiplexer of the lane reset as an
``OA222`` whose third term is the consensus of the other two. With
``scan_mode`` held at 0 that term still lets ``lrst_n`` reach the FIFO's
clock-gate enables and the write side, so sign-off's crossing check failed::

  fail reset/lrst_n: lrst_n reaches u_capture.u_data_gate.u_icg.ENA, which is no flip-flop

The scan stage now rebuilds each multiplexer selected by ``scan_mode`` as
the plain ``OA22`` or ``AO22`` and keeps it, and the equivalence proof
covers the change. The crossing check then passes 7 of 7 items.

4. Checks seen to fail
======================

Each check of the flow was run once on a bad input. The floorplan check
was given a copy of the DEF with ``lane_data[5]`` moved to the east edge,
and a DEF that does not exist::

  FAIL  pins_west              163 pins, north to south in order: yes; off the edge or layer: {lane_data[5]}
  FAIL  check                  could not run: ORD-0003

Its chain trace also failed on the real layout before it followed the
inverter pairs that repair puts into a chain, which showed that it does
not pass a chain it cannot follow. The equivalence check was given a copy
of the placed netlist with ``pk_data[0]`` and ``pk_data[1]`` swapped, and
ended without a proof (exit 2), which fails ``make lane-eq``. It did not
find the counterexample itself, even with the resets named.

5. Not checked
==============

No clock tree was built, so hold slack, the capture spread, insertion and
skew, and the port budgets against the mean clock arrival are not yet
meaningful. Routing, extraction and the fast corner were not run, so the
timing views given to the top are estimates. On this DEF sign-off's early
checks pass (PARTIAL, nothing failing), and so do its lock, design, bench,
size, structure, equiv, rtl and crossings checks.
