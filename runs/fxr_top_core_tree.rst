=====================================================
Designed core clock structure of fxr_top
=====================================================

1. Structure
============

The third attempt at the top's core sink skew builds the core clock by
hand down to the root clock gates. A trunk of SLVT buffers runs from the
``core_clk`` pin to the centre of the top's 4,479 registers. A two-level
H-tree (four quadrant buffers, sixteen taps) carries it to the 61 root
gates and to twelve stand-in buffers, one for each group of ungated
registers and SRAM clock pins. The four partition pins have a feed of their
own from the pin. The tree builder adds only the trees below the gates and
stand-in buffers. Each branch then gets buffers ahead of its root, trimmed
in size and flavour until its middle arrival is nearest the median, and
late outliers move up to their quadrant net.

2. Results
==========

The figures below are from the tree stage (placed wires) and global
routing of the same placement, at SS with 5% derate. Top skew is measured
as the core clock check does (registers only, shared path removed), in a
timing session on the stage database. The "before" column gives the last
routed layout's check and sign-off figures, and the stock tree at the same
stages on the same placement.

=====================================  ===============  ==============  ===============
Figure                                 Final, stock     Stock tree      Designed tree
=====================================  ===============  ==============  ===============
Top sink skew, 6_cts                   n/a              31.3 ps         42.2 ps
Top sink skew, 7_grt                   n/a              34.7 ps         44.1 ps
Top sink skew, routed (check)          33.1 ps          n/a             not run
Registers, late arrival, 6_cts         n/a              261.7-268.4 ps  284.6-298.8 ps
Partition pin, late, 6_cts             94.5 ps          108.0 ps        147.1 ps
Setup, slow, 7_grt                     112.0 ps         145.1 ps        96.9 ps
Hold, slow / fast, 7_grt               10.1 ps          35.8 / 9.9 ps   41.2 / 13.1 ps
Clock cells, 6_cts                     n/a              322             554
Clock power (default activity), 6_cts  n/a              2.68 mW         3.66 mW
=====================================  ===============  ==============  ===============

3. Cause
========

The skew is set by the early and late arrivals below the first split. At
SS the early arrival of a clock cell runs some 15% below its late one (a
gate's CLK to GCLK arc gave 23.6 and 19.4 ps), more than the derate's
ratio, because the early slews are faster as well. The designed structure
has about 200 ps below its split (H-tree 44 ps, tap 25 ps, pads 20 to
60 ps, gate 24 ps, two tree levels 55 to 65 ps), so some 30 ps of skew
remain after the nominal spread of 14 ps is added. The stock tree has
about 120 ps below the split that its worst pair shares and 6.7 ps of
nominal spread.

The pads that level the shallow branches (7 to 36 sinks, 24 to 33 ps
below the gate) with the deep ones (128 to 240 sinks, 55 to 88 ps) add to
that unshared depth, and a buffer of about 20 ps is too coarse a step
without the trim. Dropping the tap level made it worse (47.2 ps), since
each quadrant buffer then drove some 20 roots over long wires.

4. Not checked
==============

The designed tree was not routed, so the core clock check, the idle power
check and sign-off were not run on it. The stage reports give the
functional mode only. The shift mode was not timed.

5. Outcome
==========

The designed structure is worse than the stock tree on skew, setup, clock
cells and clock power, so its script was not kept and the flow still
builds the stock tree. The best top sink skew stays the routed stock
tree's 33.1 ps, and the core clock check stays open. Reaching 20 ps would
need about 100 ps below the split, with fewer distribution levels, clock
gates that drive shallower trees, and the levelling done above the split
in finer steps.
