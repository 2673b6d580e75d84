# ============================================================================
# synth.tcl : gatesyn script for one block at the slow corner
# ============================================================================

# ----------------------------------------------------------------------------
# Settings from make
# ----------------------------------------------------------------------------
set top      $env(SYNTH_TOP)
set out_dir  $env(SYNTH_OUT)
set sources  $env(SYNTH_FILES)
set sdc_file $env(SYNTH_SDC)
set threads  [expr {[info exists env(SYNTH_THREADS)] ? $env(SYNTH_THREADS) : 4}]
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Cell libraries go first so that their picosecond unit holds, then the
# macros' views.
foreach lib [concat $env(SYNTH_LIBS) $env(SYNTH_MACRO_LIBS)] {
  read_liberty $lib
}

# The technology and cell LEFs give the estimate its wires and cell sizes.
read_lef $env(SYNTH_LEFS)

# DFFHQx4 has no scan twin, and scan cells and clock gates come only from
# the RTL's wrappers or from the scan swap after the floorplan.
set_dont_use $env(SYNTH_DONT_USE)
set_thread_count $threads

# ----------------------------------------------------------------------------
# Register rules
# ----------------------------------------------------------------------------
# Every register of the RTL keeps its name and polarity, so that the
# layout's netlist pairs register by register with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------
set rtl_options [list -top $top]
foreach parameter $env(SYNTH_PARAMS) {
  lappend rtl_options -parameter $parameter
}
foreach box $env(SYNTH_BLACKBOXES) {
  lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}$sources

# The constraints read the sign-off helper for their port budgets.
set FXR_MODE func
read_sdc -read_dir $env(SIGNOFF_SDC_DIR) $sdc_file

# Nets that the block keeps apart, such as the outputs of reset bypass
# multiplexers, so that a constant on the select cuts the bypass in timing.
if {[info exists env(SYNTH_KEEP_NETS)] && $env(SYNTH_KEEP_NETS) ne ""} {
  set_dont_touch [get_nets $env(SYNTH_KEEP_NETS)]
}

# Instantiated clock gates stay even where their enable is constant.
set clock_gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

# ----------------------------------------------------------------------------
# Build and write
# ----------------------------------------------------------------------------
synthesize -effort $env(SYNTH_EFFORT) -stages $out_dir/stages

report_results
write_netlist $out_dir/$top.v
write_register_record $out_dir/registers.txt

report_cell_usage -flat > $out_dir/cells.txt
report_design_area > $out_dir/area.txt
