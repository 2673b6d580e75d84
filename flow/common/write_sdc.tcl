# ============================================================================
# write_sdc.tcl : constraints of one mode, as read
# ============================================================================

set flow_late_sdc 1
source $env(FLOW_COMMON)/setup.tcl

# Port budgets count from the registers' mean clock arrival, which the
# constraints find on the extracted wires
read_spef $env(FLOW_SPEF)

set mode $env(FLOW_MODE)
set ::FXR_MODE $mode
read_sdc $env(FLOW_SDC)

write_sdc -digits 3 $env(FLOW_VIEWS)/$env(FLOW_DESIGN)_$mode.sdc
