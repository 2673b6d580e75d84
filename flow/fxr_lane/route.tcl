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

# Markers that the route leaves are mended where they can be; any left, or
# an open, stops the flow here.
set markers [finish_route]
set opens   [check_wiring]
puts "route: $markers markers, $opens wiring faults"
if {$markers || $opens} {
  error "route: $markers markers and $opens wiring faults left"
}

write_db $env(FLOW_OUT)
