# ============================================================================
# gplace.tcl : fxr_top global placement
# ============================================================================

source $env(FLOW_COMMON)/setup.tcl

global_placement -timing_driven -density $place_density

write_db $env(FLOW_OUT)
