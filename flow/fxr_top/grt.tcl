# ============================================================================
# grt.tcl : fxr_top global routing and timing repair on its routes
# ============================================================================

set ::clock_tree_built 1
source $env(FLOW_COMMON)/setup.tcl
source $env(FLOW_BLOCK)/backend.tcl

# ============================================================================
# Global routing
# ============================================================================

# The partitions obstruct M1 to M6, so only M7 crosses them. The route
# fails on any overflow.
set_routing_layers -signal $route_bottom-$route_top -clock $route_clock_bottom-$route_top
set_global_routing_layer_adjustment $route_bottom-$route_top 0.25
global_route -congestion_report_file $env(FLOW_REPORTS)/congestion_7_grt.rpt -verbose

# ============================================================================
# Repair on the routes
# ============================================================================

set setup_margin 10
set hold_margin  5

fxr::parasitics global_routing
global_route -start_incremental

# The scan enable's tree carries a constant in the functional mode, where
# the timer gives it no slew, so the scan controls are freed while the
# design's slew and load limits are repaired
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
check_placement -verbose

# ============================================================================
# Results
# ============================================================================

fxr::parasitics global_routing
fxr::stage_report 7_grt
write_db $env(FLOW_OUT)

# Detailed routing starts only from a layout that nearly meets setup: a
# miss of more than 5% of the core period is mended at placement first
set worst [worst_slack -max]
if {$worst < -50} {
  error "grt: worst setup slack [format %.1f $worst] ps, too far from met to route"
}
