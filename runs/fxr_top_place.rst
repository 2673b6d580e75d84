=====================================================
First placement of fxr_top
=====================================================

1. Run
======

The top was placed from its synthesized netlist with ``make top-timing``.
The four partitions are their abstract and slow-corner timing view, written
from the placed partition, so their arcs rest on estimated wires and ideal
clocks. The SRAMs have a typical view only and carry the 10% derate. Every
slack below is therefore an estimate, taken at the slow corner with placed
wires and ideal clocks.

The floorplan came out as planned. The core is 255.0 um x 150.1 um (1.70:1),
sized from 53.0% of cells, SRAMs and partition outlines. The partitions are
112.1 um x 29.7 um, which is smaller than the plan's first estimate, so the
die is narrower than the 306 um that the plan derived. The channels between
partitions are 8.1 um, since the partitions stand on whole rows.

2. Results
==========

Slack by capturing clock after detailed placement is given below
(``reports/timing_5_place.txt``).

==========  ============  ============  ===========
Clock       Setup WNS ps  Setup TNS ps  Hold WNS ps
==========  ============  ============  ===========
core_clk    143.0         0.0           33.8
hclk        323.3         0.0           36.8
lclk0..3    200.3         0.0           135.1
==========  ============  ============  ===========

The worst core path is the read pointer of a deskew buffer, through the
comparison that starts the reads, with 143 ps to spare::

  Startpoint: u_deskew1.read_pointer[7]$_DFFE_PP_
  Endpoint: u_deskew1.read_pointer[6]$_DFFE_PP_
     3    2.2   22.3   43.7  631.3 v _21066_/Y (OR2x2_ASAP7_75t_R)
                             796.9   data arrival time
                             939.9   data required time

The placed top holds 20,287 standard cells (3,026 um2) and reaches 54.4%
utilization with the macros. The four top chains hold 1,492, 1,492 and
1,491 core flops and 162 bus flops. ``make top-scan`` shifts all twenty
chains, the partitions' sixteen through the top's ports, in the simulator
on the placed netlists, and ``make top-check`` passes every floorplan and
scan item.

3. Tie cells
============

Every SRAM's write mask is tied high on all 64 bits, and synthesis drives
all 1,024 bits from one tie cell. Design repair then built a tree of 1,023
buffers behind it. The placement now gives each constant load its own tie
cell next to it before repair, which the table below compares.

=====================================  ======  =====
Figure                                 Before  After
=====================================  ======  =====
Buffers behind tie cells               1,023   0
Tie cells                              2       1,028
=====================================  ======  =====

4. Not checked
==============

A trial global route of this placement on M2 to M7 used 9.2% of the
tracks and left one gcell edge one track over, near the third deskew pair::

  [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
  [INFO GRT-9011] Tightest area (124.3, 52.4) (126.5, 54.7) um: 92% of what detailed routing can fill

No clock tree was built, so hold slack, the lane capture spread and the
port budgets against the mean clock arrival are not yet meaningful. Routing,
extraction and the fast corner were not run. Sign-off's early checks pass
on this DEF (PARTIAL, nothing failing) and its crossings check passes on
the placed netlist.
