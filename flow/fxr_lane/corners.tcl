# ============================================================================
# corners.tcl : slow and fast corners in one session
# ============================================================================

# The stage sources this after the common setup, which it runs with no
# Liberty and no constraints, since corners must be named before any
# library is read. Repair then sees setup and hold at SS and FF together.
define_corners slow fast
foreach lib $env(FLOW_LIBS_SLOW) {
  read_liberty -corner slow $lib
}
foreach lib $env(FLOW_LIBS_FAST) {
  read_liberty -corner fast $lib
}
set_dont_use $env(FLOW_CORNER_DONT_USE)

# Wire values again, now that both corners exist
source $env(FLOW_RC_TCL)

# The functional mode unless the stage names another
if {![info exists ::FXR_MODE]} {
  set ::FXR_MODE func
}
read_sdc $env(FLOW_SDC)
