# ============================================================================
# write_sdc.tcl : fxr_lane constraints of one mode, as read
# ============================================================================

set flow_late_sdc 1
source $env(FLOW_COMMON)/setup.tcl

set mode $env(FLOW_MODE)
set ::FXR_MODE $mode
read_sdc $env(FLOW_SDC)

write_sdc -digits 3 $env(FLOW_VIEWS)/fxr_lane_$mode.sdc
