# ============================================================================
# route.tcl : fxr_lane detailed routing
# ============================================================================

set flow_late_sdc 1
set ::clock_tree_built 1
source $env(FLOW_COMMON)/setup.tcl
source $env(FLOW_BLOCK)/corners.tcl

set violations $env(FLOW_REPORTS)/drc_8_route.rpt
detailed_route -output_drc $violations -bottom_routing_layer $route_bottom \
  -top_routing_layer $route_top -droute_end_iter $route_iterations -verbose 1

# Any marker that the route leaves stops the flow here
set handle  [open $violations]
set markers [regexp -all -line {^violation type} [read $handle]]
close $handle
puts "route: $markers markers left"
if {$markers} {
  error "route: $markers markers left, listed in $violations"
}

write_db $env(FLOW_OUT)
