# ============================================================================
# cts.tcl : fxr_lane clock trees and repair behind them
# ============================================================================

source $env(FLOW_COMMON)/setup.tcl

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
# Clock wires are estimated on M5, where the trees' trunks will run.
set_wire_rc -clock -layer $cts_wire_layer
clock_tree_synthesis -buf_list $cts_buffers -max_skew $cts_max_skew

# Port budgets now count from the registers' mean clock arrival
set ::clock_tree_built 1
read_sdc $env(FLOW_SDC)

# ----------------------------------------------------------------------------
# Repair and legalize
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
estimate_parasitics -placement
set clock_report_file $env(FLOW_REPORTS)/clocks_6_cts.txt
source $env(FLOW_COMMON)/clock_report.tcl

set stage [file rootname $env(FLOW_OUT)]
write_db      $env(FLOW_OUT)
write_def     $stage.def
write_verilog -remove_cells [list $tap_master] $stage.v
