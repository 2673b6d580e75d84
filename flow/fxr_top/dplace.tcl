# ============================================================================
# dplace.tcl : fxr_top repair, detailed placement and hand-off files
# ============================================================================

source $env(FLOW_COMMON)/setup.tcl

# ----------------------------------------------------------------------------
# Repair and legalize
# ----------------------------------------------------------------------------
# Each SRAM's write mask is tied high on all 64 bits, so every constant
# load gets a tie cell of its own beside it rather than a buffer tree from
# one shared tie. Each tie cell type of the netlist is named in turn,
# high before low.
set tie_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![regexp {^TIE} [$master getName]]} continue
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT"} {
      dict set tie_pins [$master getName]/[$mterm getName] 1
    }
  }
}
foreach pin [lsort [dict keys $tie_pins]] {
  repair_tie_fanout -separation 0.3 */$pin
}

# Spare cells, after the tie repair, which would give each of their tied
# inputs a tie cell of its own
source $env(FLOW_COMMON)/spares.tcl

# Design repair, with the layout tool's own options for ports held by
# case analysis
estimate_parasitics -placement
repair_design {*}$env(FLOW_REPAIR_DESIGN_OPTIONS)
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
