# ============================================================================
# config.tcl : fxr_lane layout settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set fp_utilization  0.59
set fp_aspect       4.0
set fp_site         asap7sc7p5t
set fp_row_height   0.270
set fp_site_width   0.054
# Four rows and twenty sites between die and core hold the pin escapes
set fp_margin_y     1.080
set fp_margin_x     1.080
# Core at the RTL freeze (119.232 um x 31.860 um die), the most it may take
set fp_core_limit   {117.072 29.700}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set pin_layer       M4
set pin_track_start 0.012
set pin_track_pitch 0.048
set pin_size        {0.240 0.024}

# West edge, north to south: lane bits 0 to 159 in order, with the lane
# clock, valid and reset between bits 79 and 80.
set pins_west [concat \
  [fxr::bus_bits lane_data 80] \
  {lane_valid lclk lrst_n} \
  [lrange [fxr::bus_bits lane_data 160] 80 end]]

# East edge, north to south: packed bits 0 to 63, status, core clock,
# reset and scan in the middle, then packed bits 64 to 127.
set pins_east [concat \
  [fxr::bus_bits pk_data 64] \
  {pk_valid pk_sof pk_odd st_lock st_instance[0] st_instance[1] st_am_error st_lock_lost} \
  {core_clk core_rst_n scan_en scan_mode} \
  [fxr::bus_bits scan_in 4] \
  [fxr::bus_bits scan_out 4] \
  [lrange [fxr::bus_bits pk_data 128] 64 end]]

# ----------------------------------------------------------------------------
# Lane-clock strip
# ----------------------------------------------------------------------------
set strip_clock      lclk
set strip_region     lane_strip
set strip_edge       west
# The scan stage's placement of the capture columns and FIFO entries
set capture_placement capture_west.tcl
# Registers whose read multiplexer stands in the strip with them
set strip_read_sources {u_fifo.g_entry*}
set capture_ports    [concat [fxr::bus_bits lane_data 160] lane_valid]
set capture_columns  2
set port_buffer      BUFx2_ASAP7_75t_R
# The RTL's clock gates are the smallest; each drives a column of up to 160
# flops through its subtree, so it is taken at the strongest single size.
set clock_gate_master ICGx5_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Taps and power grid
# ----------------------------------------------------------------------------
set tap_master        TAPCELL_ASAP7_75t_R
set tap_distance      25
set pdn_rail_width    0.018
set pdn_strap_pitch   5.400
set pdn_m5_width      0.120
set pdn_m5_spacing    0.072
set pdn_m5_offset     0.300
set pdn_m6_width      0.288
set pdn_m6_spacing    0.096
set pdn_m6_offset     0.513

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set route_bottom      M2
set route_top         M6
set route_clock_bottom M4

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density     0.65

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# One cluster a grid cell, placed after global placement
set spare_pitch       {11.7 14.85}
set spare_tie         TIELOx1_ASAP7_75t_R
# The spare flops and clock gates join the tree of the nearest design
# register, which costs each partition about 0.07 mW of idle power at SS
set spare_clock       tree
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
# Clock trees
# ----------------------------------------------------------------------------
set cts_wire_layer    M5
# SLVT buffers, since the 5% derates fall on all of the tree below its
# first split and these take about a fifth off its delay
set cts_buffers       {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set cts_trunk_buffer  BUFx24_ASAP7_75t_R
set cts_trunk_inset   3.0
set cts_setup_margin  20
set cts_hold_margin   10

# ----------------------------------------------------------------------------
# Shift-mode hold at the lane inputs
# ----------------------------------------------------------------------------
# Each unit is two delay cells of one kind with an inverter after each, so
# that every cell passes one rising and one falling edge and the chain adds
# no rise-fall difference to the capture spread. The HB4 and HB2 units go
# in with the capture columns and add about 140 ps at FF and 300 ps at SS;
# an HB1 unit follows the trees only if the margin is not met.
set shift_delay_units {
  {HB4xp67_ASAP7_75t_R INVx1_ASAP7_75t_R HB4xp67_ASAP7_75t_R INVx1_ASAP7_75t_R}
  {HB2xp67_ASAP7_75t_R INVx1_ASAP7_75t_R HB2xp67_ASAP7_75t_R INVx1_ASAP7_75t_R}
}
set shift_extra_units {
  {HB1xp67_ASAP7_75t_R INVx1_ASAP7_75t_R HB1xp67_ASAP7_75t_R INVx1_ASAP7_75t_R}
}
set shift_inverter_carrier BUFx2_ASAP7_75t_R
# The top reads these inputs some 13 ps worse than the partition alone
set shift_hold_margin 25

# ----------------------------------------------------------------------------
# Routing and finish
# ----------------------------------------------------------------------------
# Signals from M2 up, with pin access on M1; M6 also holds the supply pins.
# Global routing takes every track of a layer, since the detailed router
# closes the partition without the reserve that a cut in capacity keeps.
set grt_adjustment    0.0
# Ports whose case analysis design repair lifts on the routes
set repair_free_ports {}
set grt_setup_margin  15
set grt_hold_margin   8
set route_iterations  64

# Each flavour's own filler, since a row takes the well implants of its cells
set fill_masters      {}
foreach flavour {R L SL} {
  lappend fill_masters FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------
# Hold is padded to 15 ps at the fast corner, since flat timing at the top
# reads a partition's hold some 5 ps worse than the partition alone.
set eco_setup_margin  20
set eco_hold_margin   15

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Chain number and clock port; each chain shifts on one clock alone.
set scan_chains       {{0 lclk} {1 lclk} {2 core_clk} {3 core_clk}}
set scan_max_length   1600
set scan_port_buffer  BUFx2_ASAP7_75t_R
# First stages of synchronizers, which no chain may end on
set scan_sync_first   {*sync_meta*}

# ----------------------------------------------------------------------------
# Derivative outline
# ----------------------------------------------------------------------------
# A derivative's outline, named by FLOW_OUTLINE, sets its floorplan and pin
# settings here in one file, over those above
if {[info exists ::env(FLOW_OUTLINE)] && $::env(FLOW_OUTLINE) ne ""} {
  source [file join [file dirname [file normalize [info script]]] outline_$::env(FLOW_OUTLINE).tcl]
}
