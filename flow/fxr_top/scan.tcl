# ============================================================================
# scan.tcl : fxr_top scan flops and port buffers
# ============================================================================

set flow_late_sdc 1
source $env(FLOW_COMMON)/setup.tcl

set block [ord::get_db_block]

# ============================================================================
# Scan flops
# ============================================================================

source $env(FLOW_COMMON)/scan_swap.tcl

set ::FXR_MODE func
read_sdc $env(FLOW_SDC)

# ============================================================================
# Port buffers
# ============================================================================

# The scan controls are constant under the functional mode's case analysis,
# which buffer_ports leaves out, so they get their buffers by name
buffer_ports -inputs -outputs -buffer_cell $port_buffer
foreach port {scan_en scan_mode} {
  insert_buffer -buffer_cell $port_buffer -net $port \
    -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# Lane ports feed partition pins alone, which buffer_ports passes over.
# Their buffers stand in two columns in the strip west of the partitions,
# each on the row of its own pin, so that every bit of a lane sees the same
# buffer and nearly the same wire.
set core_left   [fxr::um [[$block getCoreArea] xMin]]
set core_bottom [fxr::um [[$block getCoreArea] yMin]]

set lane_ports {}
foreach bterm [$block getBTerms] {
  if {![regexp {^lane\d_(data\[\d+\]|valid)$} [$bterm getName]]} continue
  lappend lane_ports [list [fxr::um [lindex [$bterm getFirstPinLocation] 2]] $bterm]
}

set placed 0
foreach entry [lsort -real -index 0 $lane_ports] {
  lassign $entry y bterm
  set net [$bterm getNet]
  insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name lane_port_buffer
  set buffer [[lindex [$net getITerms] 0] getInst]
  set row    [expr {int(($y - $core_bottom) / $fp_row_height)}]
  set x      [expr {$core_left + [lindex $lane_buffer_columns [expr {$placed % 2}]]}]
  $buffer setOrient [expr {$row % 2 ? "MX" : "R0"}]
  $buffer setLocation [fxr::dbu $x] [fxr::dbu [expr {$core_bottom + $row * $fp_row_height}]]
  $buffer setPlacementStatus FIRM
  incr placed
}
puts "lane port buffers: $placed"

write_db $env(FLOW_OUT)
