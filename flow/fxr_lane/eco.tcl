# ============================================================================
# eco.tcl : fxr_lane timing repair on the routed layout
# ============================================================================

set flow_late_sdc 1
set ::clock_tree_built 1
source $env(FLOW_COMMON)/setup.tcl
source $env(FLOW_BLOCK)/corners.tcl

set block [ord::get_db_block]
read_spef $env(FLOW_SPEF)

# ----------------------------------------------------------------------------
# Cells before the repair
# ----------------------------------------------------------------------------
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# ----------------------------------------------------------------------------
# Repair on extracted wires, slow and fast corners
# ----------------------------------------------------------------------------
global_route -start_incremental
fxr::repair_with_ports_free $repair_free_ports
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin

# ----------------------------------------------------------------------------
# Shift-mode hold at the lane inputs
# ----------------------------------------------------------------------------
# The units went in with the capture columns; extra ones follow only if
# the routed wires took the margin away.
source $env(FLOW_BLOCK)/shift_hold.tcl

detailed_placement

# Wires of every net on a cell that is new, resized or moved are taken up,
# so that the router lays them again to the new pins.
set touched {}
foreach inst [$block getInsts] {
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, [dict size $touched] nets to route again"
global_route -end_incremental

# ----------------------------------------------------------------------------
# Routing, filler and results
# ----------------------------------------------------------------------------
set violations $env(FLOW_REPORTS)/drc_10_eco.rpt
detailed_route -output_drc $violations -bottom_routing_layer $route_bottom \
  -top_routing_layer $route_top -droute_end_iter $route_iterations -verbose 1

set handle  [open $violations]
set markers [regexp -all -line {^violation type} [read $handle]]
close $handle
puts "eco route: $markers markers left"
if {$markers} {
  error "eco route: $markers markers left, listed in $violations"
}

filler_placement $fill_masters
global_connect
check_placement -verbose

set stage [file rootname $env(FLOW_OUT)]
write_db      $env(FLOW_OUT)
write_def     $stage.def
write_verilog -remove_cells [concat $fill_masters $tap_master] $stage.v

extract_parasitics -ext_model_file $env(FLOW_RCX_RULES)
write_spef $stage.spef
