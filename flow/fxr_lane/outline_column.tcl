# ============================================================================
# outline_column.tcl : fxr_lane settings of the column outline (Release 2.0)
# ============================================================================

# The derivative's partition stands about four times as tall as it is wide,
# with its lane pins on its south edge, facing the decoder, and its core
# side on its north edge. Read last by config.tcl when FLOW_OUTLINE is
# "column"; everything not set here stays as config.tcl sets it. Cells and
# rows take no quarter turn, so the outline is laid out in place, not
# turned from the specification's.

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Core width over height
set fp_aspect       0.25
# Pin escapes lie below and above the core; the sides hold only end caps
set fp_margin_y     1.080
set fp_margin_x     0.540
# The outline follows the cells at the starting utilization, within the die
# area of the specification's outline (3,799 um2)
unset -nocomplain fp_core_limit
set fp_die_area_goal 3799.0

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Pins on the north and south edges stand on the upright layer M3, which no
# strap takes, one track in five or closer
set pin_layer       M3
set pin_track_start 0.009
set pin_track_pitch 0.036
set pin_size        {0.018 0.240}

# South edge, west to east: lane bits 0 to 159 in order, with the lane
# clock, valid and reset between bits 79 and 80
set pins_south [concat \
  [fxr::bus_bits lane_data 80] \
  {lane_valid lclk lrst_n} \
  [lrange [fxr::bus_bits lane_data 160] 80 end]]

# North edge, west to east: packed bits 0 to 63, status, core clock, reset
# and scan in the middle, then packed bits 64 to 127
set pins_north [concat \
  [fxr::bus_bits pk_data 64] \
  {pk_valid pk_sof pk_odd st_lock st_instance[0] st_instance[1] st_am_error st_lock_lost} \
  {core_clk core_rst_n scan_en scan_mode} \
  [fxr::bus_bits scan_in 4] \
  [fxr::bus_bits scan_out 4] \
  [lrange [fxr::bus_bits pk_data 128] 64 end]]
unset -nocomplain pins_west pins_east

# ----------------------------------------------------------------------------
# Lane-clock strip and capture groups
# ----------------------------------------------------------------------------
# The strip is a band along the south edge over the whole core width. The
# capture groups (port buffer, delay units, flop) stand in rows against the
# south edge, each group in the slot column over its pin
# (capture_south.tcl, which the scan stage sources).
set strip_edge        south
set capture_placement capture_south.tcl

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# The functional mode holds scan_en and scan_mode by case analysis, so
# design repair passed over their buffer trees. The scan enable's tree runs
# the partition's height here, and sign-off read 23 of its pins at up to
# 0.365 ns of slew at SS, over the 0.32 ns limit. Repair on the routes lifts
# the case analysis of these ports.
set repair_free_ports {scan_en scan_mode}
