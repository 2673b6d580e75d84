# ============================================================================
# setup.tcl : libraries, netlist and constraints of the top
# ============================================================================

set platform   $::env(FXR_PLATFORM)
set lib_folder $platform/lib/NLDM
set out        $::env(FXR_OUT)

# ============================================================================
# Physical views
# ============================================================================

# A saved stage brings its own LEF views along
if {![info exists ::env(FXR_START_DB)]} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeregfile_128x64.lef
  read_lef $::env(FXR_LANE_LEF)
}

# ============================================================================
# Timing views, slow corner
# ============================================================================

foreach flavour {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [glob $lib_folder/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib.gz] 0]
  }
  read_liberty $lib_folder/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}
read_liberty $lib_folder/fakeregfile_128x64.lib
if {[info exists ::env(FXR_LANE_LIB)] && [file exists $::env(FXR_LANE_LIB)]} {
  read_liberty $::env(FXR_LANE_LIB)
}

# ============================================================================
# Design
# ============================================================================

if {[info exists ::env(FXR_START_DB)]} {
  read_db $::env(FXR_START_DB)
} else {
  read_verilog $::env(FXR_NETLIST)
  link_design fxr_top
}
read_sdc $::env(FXR_SDC)
source $platform/setRC.tcl

# Clock wires go on M5 and above, where the resistance is a third of the
# platform's default estimate
set_wire_rc -clock -layer M5

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}
set_thread_count $::env(FXR_THREADS)
