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
die is narrower than the 306 um that the plan derived.

2. Results
==========

Slack by capturing clock after detailed placement is given below
(``reports/timing_5_place.txt``).

==========  ============  ============  ===========
Clock       Setup WNS ps  Setup TNS ps  Hold WNS ps
==========  ============  ============  ===========
core_clk    156.2         0.0           39.3
hclk        336.1         0.0           35.7
lclk0..3    200.3         0.0           135.5
==========  ============  ============  ===========

The worst core path is a saturating error counter in ``fxr_stats``, which
has 156 ps to spare::

  Startpoint: u_stats.g_counter[4].live[1]$_DFFE_PP_
  Endpoint: u_stats.g_counter[4].live[13]$_DFFE_PP_
     3    1.6   18.9   41.1  562.5 v _19160_/Y (OR2x2_ASAP7_75t_R)
                             781.6   data arrival time
                             937.8   data required time

The placed top holds 20,959 standard cells (3,112 um2) and reaches 54.7%
utilization with the macros. The four top chains hold 1,492, 1,492 and
1,491 core flops and 162 bus flops.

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
