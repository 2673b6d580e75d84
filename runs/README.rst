======================  ===========  ======  ======  =======  ========  ==========  =============
Run                     Stage        WNS ps  TNS ps  Hold ps  Overflow  DRC         Cell area um2
======================  ===========  ======  ======  =======  ========  ==========  =============
``fxr_lane_depth.rst``  synthesis    n/a     n/a     n/a      n/a       not routed  1,790
``fxr_lane_place.rst``  placed       179.4   0.0     18.1     0.097     not routed  2,119
``fxr_lane_cts.rst``    clock trees  258.7   0.0     14.3     0.097     not routed  2,159
``fxr_top_place.rst``   placed       156.2   0.0     35.7     n/a       not routed  3,112
======================  ===========  ======  ======  =======  ========  ==========  =============

Overflow is the global placement's density overflow at its end.

2. Pictures
===========

``fxr_lane_placed.png`` shows the placed partition with north at the top.
Registers are coloured by unit: capture flops teal, FIFO entries dark
green, the FIFO's read side light green, hunt red, lock magenta, align
orange and pack blue. Other cells are grey and taps blue.
``fxr_top_placed.png`` shows the placed top.
