# ============================================================================
# dplace.tcl : fxr_lane repair, detailed placement and hand-off files
# ============================================================================

source $env(FLOW_COMMON)/setup.tcl

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
source $env(FLOW_COMMON)/spares.tcl

# ----------------------------------------------------------------------------
# Repair and legalize
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
set stage [file rootname $env(FLOW_OUT)]
write_db      $env(FLOW_OUT)
write_def     $stage.def
write_verilog -remove_cells [list $tap_master] $stage.v
