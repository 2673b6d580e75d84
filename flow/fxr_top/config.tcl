# ============================================================================
# config.tcl : fxr_top layout settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Cells, SRAMs and partition outlines fill 53% of the core, at 1.7:1
set fp_utilization  0.53
set fp_aspect       1.7
# Core at the RTL freeze (268.434 um x 159.300 um die), the most it may take
set fp_core_limit   {266.274 157.140}
set fp_site         asap7sc7p5t
set fp_row_height   0.270
set fp_site_width   0.054
set fp_margin       1.080

# Partition column on the west edge, with plain channels between partitions
# and a strip for the lane port buffers west of it
set lane_channel    8.0
set port_strip      5.4

# SRAM pairs: the deskew pairs east of their partition, the reassembly
# pairs near the east edge in front of the output registers
set pair_channel    10.0
set deskew_gap      5.4
set output_strip    10.8

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set pin_layer_side  M4
set pin_layer_north M5
set slice_pin_pitch 0.288

# Lane pins, each in line with the partition pin that it feeds
set lane_pin_edge   west
set lane_pin_layer  M4

# North edge, west to east: partition scan inputs, bus inputs, the core
# clock and reset in the middle, bus outputs, then scan outputs
set pins_north [concat \
  [fxr::bus_bits scan_in 20] {scan_en scan_mode hclk hresetn hsel hready hwrite} \
  [fxr::bus_bits htrans 2] [fxr::bus_bits hsize 3] [fxr::bus_bits haddr 12] [fxr::bus_bits hwdata 32] \
  {core_clk core_rst_n hreadyout hresp} [fxr::bus_bits hrdata 32] [fxr::bus_bits scan_out 20]]

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
set port_buffer     BUFx4_ASAP7_75t_R
# Lane port buffers in two columns, at these distances from the core edge
set lane_buffer_columns {0.54 2.70}

# ----------------------------------------------------------------------------
# Taps and power grid
# ----------------------------------------------------------------------------
set tap_master      TAPCELL_ASAP7_75t_R
set tap_distance    25
set tap_halo_x      1.08
set tap_halo_y      0.54

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set route_bottom       M2
set route_top          M7
set route_clock_bottom M4

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density   0.62

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# One cluster a grid cell, placed after global placement
set spare_pitch       {29.6 31.4}
set spare_tie         TIELOx1_ASAP7_75t_R
# Clock pins tied low: on the tree they moved the top's core sinks off
# their skew and cost some 37 uW of idle power at SS
set spare_clock       tie
set spare_cells {
  nand            NAND2x1_ASAP7_75t_R
  nor             NOR2x1_ASAP7_75t_R
  and             AND2x2_ASAP7_75t_R
  or              OR2x2_ASAP7_75t_R
  xor             XOR2x2_ASAP7_75t_R
  inverter        INVx1_ASAP7_75t_R
  second_inverter INVx1_ASAP7_75t_R
  buffer          BUFx2_ASAP7_75t_R
  and_or          AO21x1_ASAP7_75t_R
  mux             AO22x1_ASAP7_75t_R
  mux_select      INVx1_ASAP7_75t_R
  flop            SDFHx1_ASAP7_75t_R
  flop_reset      AND2x2_ASAP7_75t_R
  clock_gate      ICGx1_ASAP7_75t_R
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Chains 0 to 15 run inside the partitions and reach the ports through the
# RTL. The top adds three core chains and one bus chain.
set scan_chains       {{16 core_clk} {17 core_clk} {18 core_clk} {19 hclk}}
set scan_max_length   1600
set scan_out_buffer   BUFx4_ASAP7_75t_R
set scan_sync_first   {*sync_meta*}

# ----------------------------------------------------------------------------
# Derivative outline
# ----------------------------------------------------------------------------
# A derivative's outline, named by FLOW_OUTLINE, sets its floorplan and pin
# settings here in one file, over those above
if {[info exists ::env(FLOW_OUTLINE)] && $::env(FLOW_OUTLINE) ne ""} {
  source [file join [file dirname [file normalize [info script]]] outline_$::env(FLOW_OUTLINE).tcl]
}
