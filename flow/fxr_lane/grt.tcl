# ============================================================================
# grt.tcl : fxr_lane global routing and repair on its routes
# ============================================================================

set flow_late_sdc 1
set ::clock_tree_built 1
source $env(FLOW_COMMON)/setup.tcl
source $env(FLOW_BLOCK)/corners.tcl

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------
# The route must end without overflow, so congestion is not allowed.
set_routing_layers -signal $route_bottom-$route_top -clock $route_clock_bottom-$route_top
set_global_routing_layer_adjustment $route_bottom-$route_top $grt_adjustment
global_route -congestion_report_file $env(FLOW_REPORTS)/congestion_7_grt.rpt -verbose

# ----------------------------------------------------------------------------
# Repair on the routes, slow and fast corners
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
global_route -start_incremental
fxr::repair_with_ports_free $repair_free_ports
repair_timing -setup -setup_margin $grt_setup_margin
repair_timing -hold -hold_margin $grt_hold_margin
detailed_placement
global_route -end_incremental
check_placement -verbose

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_db $env(FLOW_OUT)
