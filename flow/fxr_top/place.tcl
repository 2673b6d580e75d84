# ============================================================================
# place.tcl : scan, port buffers, placement and placed timing of the top
# ============================================================================

set flow_folder [file dirname [info script]]
source $flow_folder/setup.tcl
set block [ord::get_db_block]

source $flow_folder/scan_swap.tcl

# ============================================================================
# Port buffers
# ============================================================================

buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R

# Lane ports feed partition pins alone, which buffer_ports passes over. Their
# buffers stand in two columns in the strip west of the partition, each on
# the row of its own pin, so that every bit of a lane sees the same buffer
# and nearly the same wire.
set row_height 0.27
set dbu [$block getDbUnitsPerMicron]
set core_left   [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set core_bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set columns [list [expr {$core_left + 0.54}] [expr {$core_left + 2.7}]]

set lane_ports {}
foreach bterm [$block getBTerms] {
  if {![regexp {^lane\d_(data\[\d+\]|valid)$} [$bterm getName]]} continue
  lappend lane_ports [list [expr {[lindex [$bterm getFirstPinLocation] 2] / double($dbu)}] $bterm]
}
set placed 0
foreach entry [lsort -real -index 0 $lane_ports] {
  lassign $entry y bterm
  set row [expr {int(($y - $core_bottom) / $row_height)}]
  set x [lindex $columns [expr {$placed % 2}]]
  set net [$bterm getNet]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [$net getName] -buffer_name lane_port_buffer
  set buffer [[lindex [$net getITerms] 0] getInst]
  $buffer setOrient [expr {$row % 2 ? "MX" : "R0"}]
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round(($core_bottom + $row * $row_height) * $dbu)}]
  $buffer setPlacementStatus FIRM
  incr placed
}
puts "placed $placed lane port buffers"

# ============================================================================
# Global placement
# ============================================================================

global_placement -timing_driven -density 0.62 -pad_left 1 -pad_right 1

source $flow_folder/scan_stitch.tcl
global_placement -incremental -timing_driven -density 0.62 -pad_left 1 -pad_right 1

# ============================================================================
# Repair and legalization
# ============================================================================

estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
foreach clock {core_clk hclk lclk0 lclk1 lclk2 lclk3} {
  puts "clock $clock"
  report_checks -path_delay max -to [get_clocks $clock] -group_path_count 1 -format full_clock_expanded -digits 1
}
report_checks -path_delay max -group_path_count 10 -digits 1 > $out/placed_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $out/placed_hold.rpt

write_db  $out/placed.odb
write_def $out/placed.def
