# ============================================================================
# outline_column.tcl : fxr_top settings of the column outline
# ============================================================================

# The derivative's top stands about 1.7 times as tall as it is wide, fed
# from the south. Everything not set here stays as config.tcl sets it.

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Core width over height
set fp_aspect       [expr {1 / 1.7}]
# The outline follows the cells and macros at the starting utilization,
# within the die area of the specification's outline
unset -nocomplain fp_core_limit
set fp_die_area_goal 42762.0

# Partitions side by side on a strip for the lane port buffers along the
# south edge. Partition origins are whole multiples of both the site and
# the M3 track pitch, so the partition's M3 pins lie on top-level tracks.
set lane_x_grid     0.108
set port_strip      2.43

# The partition grid's M7 stripe pairs (2.0 to 3.408 um from a partition's
# west edge, every 10.8 um) run past its north edge to the next M8 strap,
# where the top's M5 straps (1.35 um from the core's west edge, every
# 5.4 um) climb to M8. A via stack within 0.3 um of an M7 stripe breaks its
# spacing, so the partition pitch is a whole number of strap pitches and
# every partition's west edge stands 1.512 um past a strap pitch from the
# core's west edge, which puts the straps midway between the stripe pairs.
set lane_channel    7.236
set lane_pitch_grid 5.4
set lane_strap_phase 1.512

# SRAM pairs: the deskew pairs north of their partition, the reassembly
# pairs below the output strip along the north edge
set deskew_gap      5.4
set output_strip    10.8

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# The decoder is south of the block, so the lane pins are on the south
# edge, on the upright layer M3, each under the partition pin that it feeds
set lane_pin_edge   south
set lane_pin_layer  M3

# The fabric is east, so AHB-Lite is on the east edge (M4), north to south
set pins_east [concat \
  {hclk hresetn hsel hready hwrite} [fxr::bus_bits htrans 2] [fxr::bus_bits hsize 3] \
  [fxr::bus_bits haddr 12] [fxr::bus_bits hwdata 32] {hreadyout hresp} [fxr::bus_bits hrdata 32]]

# The north and east edges are taken and the south edge holds the lanes,
# so the core clock, reset and scan pins are on the west edge (M4), south
# to north. The core clock stands level with the partitions' clock pins
# (floorplan_column.tcl); the scan ports feed and end the partitions' and
# the top's chains, whose ends lie along the same gap.
set pins_west [concat \
  [fxr::bus_bits scan_in 20] {scan_en scan_mode core_clk core_rst_n} [fxr::bus_bits scan_out 20]]
set west_pin_pitch  0.576
unset -nocomplain pins_north

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Lane port buffers in three rows of the port strip, at these distances
# from the core's south edge, each in the column over its own pin
set lane_buffer_columns {0.27 0.54 0.81}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Held trunk from the core_clk pin to the centre of the top's core sinks,
# and the root clock gates' cell
set core_trunk_cells [lrepeat 4 BUFx4_ASAP7_75t_SL]
set core_gate_cell   ICGx4_ASAP7_75t_SL
