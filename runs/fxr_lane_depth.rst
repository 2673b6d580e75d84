=====================================================
FIFO depth of fxr_lane
=====================================================

1. Run
======

The partition was synthesized at the slow corner at every allowed FIFO
depth with ``make lane-synth FIFO_DEPTH=N``, from the same RTL and
constraints. The statement of work asks for the depth that brings the
partition nearest its planned 24,000 cells.

2. Results
==========

The counts of each depth are given below. Every netlist meets the 1,000 ps
clock by synthesis's estimate, with SLVT at 0.2% of cells or less.

=====  ======  =========  ===========
Depth  Cells   Registers  Area um2
=====  ======  =========  ===========
6      9,160   2,631      1,439
7      9,479   2,792      1,499
8      9,627   2,953      1,557
9      10,010  3,122      1,621
10     10,170  3,283      1,679
11     10,505  3,444      1,740
12     10,645  3,605      1,790
=====  ======  =========  ===========

Each entry adds 161 registers and about 60 um2, so no allowed depth comes
near 24,000 cells. Depth 12 comes nearest and was taken as the RTL's
default. The partition is about 44% of its planned size, and its outline
follows the real area (section 1 of the integration notes), so the top
shrinks with it. No logic was added to reach a size.

3. Consequences
===============

At depth 12 the lane-clock strip is 44.0 um wide, and each lane chain
holds 1,053 flops, within the 1,600 of a chain. The partition's cell
count stays far under the 1.5 x 48,000 that sign-off's size check allows.
