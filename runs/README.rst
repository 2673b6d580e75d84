=====================================================
Dombay-FXR runs
=====================================================

1. Table of runs
================

Each run that decided something is listed below, with its record. Slacks
are at the slow corner with 5% OCV and uncertainty. Until a clock tree is
built, hold is taken with ideal clocks and says little.

======================  =========  ======  ======  =======  ========  ==========  =============
Run                     Stage      WNS ps  TNS ps  Hold ps  Overflow  DRC         Cell area um2
======================  =========  ======  ======  =======  ========  ==========  =============
``fxr_lane_depth.rst``  synthesis  n/a     n/a     n/a      n/a       not routed  1,790
``fxr_lane_place.rst``  placed     177.9   0.0     18.3     0.098     not routed  2,120
``fxr_top_place.rst``   placed     156.2   0.0     35.7     n/a       not routed  3,112
======================  =========  ======  ======  =======  ========  ==========  =============

Overflow is the global placement's density overflow at its end.

2. Pictures
===========

``fxr_lane_placed.png`` shows the placed partition with north at the top.
Registers are coloured by unit: capture flops teal, FIFO entries dark
green, the FIFO's read side light green, hunt red, lock magenta, align
orange and pack blue. Other cells are grey and taps blue.
``fxr_top_placed.png`` shows the placed top.
