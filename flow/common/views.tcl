# ============================================================================
# views.tcl : abstract and timing view of one corner
# ============================================================================

# One corner a session, since a session with several gives every view the
# slow corner's clock-to-output. The constraints leave out the input
# driver, which would count into every arc (FXR_VIEW).
set ::FXR_VIEW 1
source $env(FLOW_COMMON)/setup.tcl

read_spef $env(FLOW_SPEF)

set design $env(FLOW_DESIGN)
set corner $env(FLOW_CORNER)
write_timing_model -library_name ${design}_$corner $env(FLOW_VIEWS)/${design}_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $env(FLOW_VIEWS)/$design.lef
}
