=====================================================
Release 2.0 pin map
=====================================================

Written by make pin-map-2.0 (scripts/pin_map.py) from the final DEFs of
the derivative's layouts. Each row is one run of pins on one edge.

1. Top
======

Die 157.248 x 265.950 um. Coordinates run west to east on the south and north edges and south to north on the west and east edges, from the die's lower left corner; 1308 signal pins.

=====  ==================  =====  =====  ========  =======  ========
Edge   Pins                Count  Layer  First um  Last um  Pitch um
=====  ==================  =====  =====  ========  =======  ========
south  lane0_data[0:79]    80     M3     9.045     22.905   0.175
south  lane0_valid         1      M3     23.085    23.085
south  lclk0               1      M3     23.265    23.265
south  lrst0_n             1      M3     23.445    23.445
south  lane0_data[80:159]  80     M3     23.625    37.521   0.176
south  lane1_data[0:79]    80     M3     46.845    60.705   0.175
south  lane1_valid         1      M3     60.885    60.885
south  lclk1               1      M3     61.065    61.065
south  lrst1_n             1      M3     61.245    61.245
south  lane1_data[80:159]  80     M3     61.425    75.321   0.176
south  lane2_data[0:79]    80     M3     84.645    98.505   0.175
south  lane2_valid         1      M3     98.685    98.685
south  lclk2               1      M3     98.865    98.865
south  lrst2_n             1      M3     99.045    99.045
south  lane2_data[80:159]  80     M3     99.225    113.121  0.176
south  lane3_data[0:79]    80     M3     122.445   136.305  0.175
south  lane3_valid         1      M3     136.485   136.485
south  lclk3               1      M3     136.665   136.665
south  lrst3_n             1      M3     136.845   136.845
south  lane3_data[80:159]  80     M3     137.025   150.921  0.176
north  slice0_data[0:127]  128    M5     4.860     35.340   0.240
north  slice0_valid        1      M5     35.580    35.580
north  slice0_start        1      M5     35.820    35.820
north  slice0_fill         1      M5     36.060    36.060
north  slice1_data[0:127]  128    M5     43.644    74.124   0.240
north  slice1_valid        1      M5     74.364    74.364
north  slice1_start        1      M5     74.604    74.604
north  slice1_fill         1      M5     74.844    74.844
north  slice2_data[0:127]  128    M5     82.428    112.908  0.240
north  slice2_valid        1      M5     113.148   113.148
north  slice2_start        1      M5     113.388   113.388
north  slice2_fill         1      M5     113.628   113.628
north  slice3_data[0:127]  128    M5     121.164   151.644  0.240
north  slice3_valid        1      M5     151.884   151.884
north  slice3_start        1      M5     152.124   152.124
north  slice3_fill         1      M5     152.364   152.364
west   scan_in[0:19]       20     M4     113.676   124.620  0.576
west   scan_en             1      M4     125.196   125.196
west   scan_mode           1      M4     125.772   125.772
west   core_clk            1      M4     126.348   126.348
west   core_rst_n          1      M4     126.924   126.924
west   scan_out[0:19]      20     M4     127.500   138.444  0.576
east   hrdata[31:0]        32     M4     164.652   183.804  0.618
east   hresp               1      M4     184.380   184.380
east   hreadyout           1      M4     185.004   185.004
east   hwdata[31:0]        32     M4     185.628   204.732  0.616
east   haddr[11:0]         12     M4     205.356   212.172  0.620
east   hsize[2:0]          3      M4     212.748   213.996  0.624
east   htrans[1:0]         2      M4     214.620   215.244  0.624
east   hwrite              1      M4     215.868   215.868
east   hready              1      M4     216.492   216.492
east   hsel                1      M4     217.068   217.068
east   hresetn             1      M4     217.692   217.692
east   hclk                1      M4     218.316   218.316
=====  ==================  =====  =====  ========  =======  ========

2. Partition
============

Die 30.564 x 120.150 um. Coordinates run west to east on the south and north edges and south to north on the west and east edges, from the die's lower left corner; 311 signal pins.

=====  =================  =====  =====  ========  =======  ========
Edge   Pins               Count  Layer  First um  Last um  Pitch um
=====  =================  =====  =====  ========  =======  ========
south  lane_data[0:79]    80     M3     1.053     14.913   0.175
south  lane_valid         1      M3     15.093    15.093
south  lclk               1      M3     15.273    15.273
south  lrst_n             1      M3     15.453    15.453
south  lane_data[80:159]  80     M3     15.633    29.529   0.176
north  pk_data[0:63]      64     M3     1.053     13.257   0.194
north  pk_valid           1      M3     13.437    13.437
north  pk_sof             1      M3     13.617    13.617
north  pk_odd             1      M3     13.833    13.833
north  st_lock            1      M3     14.013    14.013
north  st_instance[0:1]   2      M3     14.229    14.409   0.180
north  st_am_error        1      M3     14.589    14.589
north  st_lock_lost       1      M3     14.805    14.805
north  core_clk           1      M3     14.985    14.985
north  core_rst_n         1      M3     15.201    15.201
north  scan_en            1      M3     15.381    15.381
north  scan_mode          1      M3     15.561    15.561
north  scan_in[0:3]       4      M3     15.777    16.353   0.192
north  scan_out[0:3]      4      M3     16.533    17.109   0.192
north  pk_data[64:127]    64     M3     17.325    29.529   0.194
=====  =================  =====  =====  ========  =======  ========
