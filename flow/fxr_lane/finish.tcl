# ============================================================================
# finish.tcl : fxr_lane filler, final layout, netlist and parasitics
# ============================================================================

set flow_late_sdc 1
set ::clock_tree_built 1
source $env(FLOW_COMMON)/setup.tcl
source $env(FLOW_BLOCK)/corners.tcl

# ----------------------------------------------------------------------------
# Filler
# ----------------------------------------------------------------------------
# Every row is filled so that the wells run unbroken between the taps.
# Plain filler only, since decaps would add metal beside finished wires.
filler_placement $fill_masters
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Layout and netlist
# ----------------------------------------------------------------------------
# Database and DEF are written before extraction, which drops the router's
# patches.
set stage [file rootname $env(FLOW_OUT)]
write_db      $env(FLOW_OUT)
write_def     $stage.def
write_verilog -remove_cells [concat $fill_masters $tap_master] $stage.v

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $env(FLOW_RCX_RULES)
write_spef $stage.spef
