# ============================================================================
# finish.tcl : fxr_top filler, final database, DEF and netlist
# ============================================================================

source $env(FLOW_COMMON)/setup.tcl

# Every row is filled, so that the wells run unbroken between the taps.
# Each threshold flavour has its own implant, so each gets its own filler.
# Decaps would put metal beside finished wires, so fill is plain.
set fillers {}
foreach flavour {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
global_connect
check_placement -verbose

set stage [file rootname $env(FLOW_OUT)]
write_db      $env(FLOW_OUT)
write_def     $stage.def
write_verilog -remove_cells [concat $fillers $tap_master] $stage.v
