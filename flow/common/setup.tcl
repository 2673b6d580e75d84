# ============================================================================
# setup.tcl : kit views, design and constraints of one stage
# ============================================================================

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------
read_lef $env(FLOW_TECH_LEF)
foreach lef $env(FLOW_CELL_LEFS) {
  read_lef $lef
}
foreach lib $env(FLOW_LIBS) {
  read_liberty $lib
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set flow_input $env(FLOW_IN)
if {[file extension $flow_input] eq ".v"} {
  read_verilog $flow_input
  link_design $env(FLOW_DESIGN)
} else {
  read_db $flow_input
}

# ----------------------------------------------------------------------------
# Constraints and wires
# ----------------------------------------------------------------------------
# A stage that rebuilds registers reads the constraints after that, since
# an exception on a register that is gone is dropped.
if {[info exists env(FLOW_CLOCKS_BUILT)] && $env(FLOW_CLOCKS_BUILT)} {
  set ::clock_tree_built 1
}
if {![info exists flow_late_sdc]} {
  set ::FXR_MODE func
  read_sdc $env(FLOW_SDC)
}
source $env(FLOW_RC_TCL)
set_dont_use $env(FLOW_DONT_USE)

# Own procedures, then the block's settings, which use them
source [file join [file dirname [info script]] procs.tcl]
source $env(FLOW_CONFIG)
