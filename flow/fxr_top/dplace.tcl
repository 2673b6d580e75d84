# ============================================================================
# dplace.tcl : fxr_top repair, detailed placement and hand-off files
# ============================================================================

source $env(FLOW_COMMON)/setup.tcl

# ----------------------------------------------------------------------------
# Repair and legalize
# ----------------------------------------------------------------------------
# Each SRAM's write mask is tied high on all 64 bits, so every constant
# load gets a tie cell of its own beside it rather than a buffer tree from
# one shared tie
repair_tie_fanout -separation 0.3

# The scan enable is constant in the functional mode, yet fans out to every
# scan flop, so its net is repaired too
estimate_parasitics -placement
repair_design -case_ports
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
write_verilog $stage.v
