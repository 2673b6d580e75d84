# ============================================================================
# route.tcl : fxr_top detailed routing
# ============================================================================

set ::clock_tree_built 1
source $env(FLOW_COMMON)/setup.tcl
source $env(FLOW_BLOCK)/backend.tcl

# Signals on M2 to M7, with pin access on M1. M8 and M9 carry the supply
# mesh alone.
set violations $env(FLOW_REPORTS)/drc_8_route.rpt
detailed_route -output_drc $violations -bottom_routing_layer $route_bottom \
  -top_routing_layer $route_top -droute_end_iter 64 -verbose 1

# The database is saved before extraction, which drops the router's
# patches, and the stage fails on any marker that the router left
write_db $env(FLOW_OUT)
set markers [regexp -all -line {^violation type:} [read [set handle [open $violations]]]]
close $handle
puts "route: $markers markers left"
if {$markers > 0} {
  error "route: $markers markers in $violations"
}

fxr::parasitics extracted
fxr::stage_report 8_route
