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

The floorplan came out as planned. The core is 266.3 um x 157.1 um (1.69:1),
sized from 53.0% of cells, SRAMs and partition outlines. The partitions are
119.3 um x 31.9 um at a FIFO depth of 12, which is smaller than the plan's first estimate, so the
die is narrower than the 306 um that the plan derived. The channels between
partitions are 8.1 um, since the partitions stand on whole rows.

2. Results
==========

Slack by capturing clock after detailed placement is given below
(``reports/timing_5_place.txt``).

==========  ============  ============  ===========
Clock       Setup WNS ps  Setup TNS ps  Hold WNS ps
==========  ============  ============  ===========
core_clk    144.2         0.0           25.9
hclk        255.7         0.0           33.8
lclk0..3    170.9         0.0           131.5
==========  ============  ============  ===========

The worst core path is the read pointer of a deskew buffer, through the
comparison that starts the reads, with 144 ps to spare::

  Startpoint: u_deskew0.read_pointer[4]$_DFFE_PP_
  Endpoint: u_deskew0.read_pointer[7]$_DFFE_PP_
                             794.0   data arrival time
                             938.2   data required time

The placed top holds 21,153 standard cells (3,085 um2) and reaches 54.5%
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

A trial global route of this placement on M2 to M7 used 8.4% of the
tracks and ended with no overflow. Its tightest spot lies beside the third
deskew pair::

  [INFO GRT-9011] Tightest area (136.8, 52.4) (139.1, 54.7) um: 93% of what detailed routing can fill

No clock tree was built, so hold slack, the lane capture spread and the
port budgets against the mean clock arrival are not yet meaningful. Routing,
extraction and the fast corner were not run. Sign-off's early checks pass
on this DEF (PARTIAL, nothing failing) and its crossings check passes on
the placed netlist.
