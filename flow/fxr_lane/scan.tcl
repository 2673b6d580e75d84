# ============================================================================
# scan.tcl : fxr_lane scan flops and the two capture columns
# ============================================================================

set flow_late_sdc 1
source $env(FLOW_COMMON)/setup.tcl

set block [ord::get_db_block]

# ============================================================================
# Scan flops and reset bypass
# ============================================================================

source $env(FLOW_COMMON)/reset_bypass.tcl
source $env(FLOW_COMMON)/scan_swap.tcl

set ::FXR_MODE func
read_sdc $env(FLOW_SDC)

# ============================================================================
# Port buffers
# ============================================================================

# Every port that switches gets a buffer of its own. The scan controls are
# constant under the functional mode's case analysis, which buffer_ports
# leaves out, so they get theirs by name.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
foreach port {scan_en scan_mode} {
  insert_buffer -buffer_cell $port_buffer -net $port \
    -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# ============================================================================
# Capture columns
# ============================================================================

# The 161 capture flops stand in two columns against the west edge, each in
# the row of its own pin with its port buffer west of it, so that every
# lane input has the same short path and the capture spread stays within
# the partition's share. One column of 161 rows would be taller than the
# partition.
set capture_flops [fxr::port_flops $capture_ports]
set capture_buffers [lmap port $capture_ports { fxr::port_buffer $port }]

set rows       [$block getRows]
set row_count  [llength $rows]
set row_height [fxr::dbu $fp_row_height]
set core_y0    [lindex [[lindex $rows 0] getOrigin] 1]
set core_x0    [lindex [[lindex $rows 0] getOrigin] 0]
set endcap     [[[ord::get_db] findMaster $tap_master] getWidth]

set flop_width   0
set buffer_width 0
foreach flop $capture_flops buffer $capture_buffers {
  set flop_width   [expr {max($flop_width, [[$flop getMaster] getWidth])}]
  set buffer_width [expr {max($buffer_width, [[$buffer getMaster] getWidth])}]
}
set buffer_x0 [expr {$core_x0 + $endcap}]
set flop_x0   [expr {$buffer_x0 + $capture_columns * $buffer_width}]

proc place_fixed {inst row x} {
  $inst setOrient [$row getOrient]
  $inst setLocation $x [lindex [$row getOrigin] 1]
  $inst setPlacementStatus FIRM
}

set taken {}
foreach flop $capture_flops buffer $capture_buffers port $capture_ports {
  set pin_box [[$block findBTerm $port] getBBox]
  set pin_y   [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set nearest [expr {int(($pin_y - $core_y0) / $row_height)}]

  # Nearest free place, searching rows outward from the pin's own
  set placed 0
  for {set step 0} {!$placed && $step < $row_count} {incr step} {
    foreach row_index [list [expr {$nearest + $step}] [expr {$nearest - $step}]] {
      if {$placed || $row_index < 0 || $row_index >= $row_count} {
        continue
      }
      for {set column 0} {$column < $capture_columns} {incr column} {
        if {[dict exists $taken $row_index,$column]} {
          continue
        }
        set row [lindex $rows $row_index]
        place_fixed $buffer $row [expr {$buffer_x0 + $column * $buffer_width}]
        place_fixed $flop   $row [expr {$flop_x0 + $column * $flop_width}]
        dict set taken $row_index,$column 1
        set placed 1
        break
      }
    }
  }
  if {!$placed} {
    error "scan: no place for [$flop getName]"
  }
}

puts "capture columns: [llength $capture_flops] flops in $capture_columns columns"

write_db $env(FLOW_OUT)
