# ============================================================================
# stitch.tcl : fxr_top scan chains by placed location
# ============================================================================

source $env(FLOW_COMMON)/setup.tcl

source $env(FLOW_COMMON)/scan_stitch.tcl

write_db $env(FLOW_OUT)
