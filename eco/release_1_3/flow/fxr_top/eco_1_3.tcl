# ============================================================================
# eco_1_3.tcl : Release 1.3 change wired from the top's spare cells
# ============================================================================

# No cell is added, removed, moved or resized: spare cells are rewired and
# the touched nets are routed again on the routed Release 1.2 database.
set ::clock_tree_built 1
source $env(FLOW_COMMON)/setup.tcl
source $env(FLOW_BLOCK)/backend.tcl

set block [ord::get_db_block]
set stage [file rootname $env(FLOW_OUT)]

# ============================================================================
# Edits
# ============================================================================

# Each row: instance, pin, the net that the pin joins. Nets named eco_*
# are new. Spare cells are named spare_<cluster>_<kind> (flow/common/spares.tcl).
set eco_edits {
  {ID revision 0x02: bit 1 gains the ID read, bit 0 loses it}
  {spare_15_or                                  A    _08186_}
  {spare_15_or                                  B    _08636_}
  {spare_15_or                                  Y    eco_id_bit1}
  {u_regs.response_data\[1\]$_DFFE_PP_          D    eco_id_bit1}
  {spare_15_mux_select                          A    _08636_}
  {spare_15_mux                                 B2   _08158_}
  {spare_15_mux                                 Y    eco_id_bit0}
  {u_regs.response_data\[0\]$_DFFE_PP_          D    eco_id_bit0}

  {STATUS.LOST register}
  {spare_14_flop                                CLK  clknet_leaf_36_core_clk}
  {spare_14_flop                                QN   eco_lost_n}
  {spare_14_inverter                            A    eco_lost_n}
  {spare_14_inverter                            Y    eco_lost}
  {spare_14_and_or                              A1   eco_lost}
  {spare_14_and_or                              A2   _04526_}
  {spare_14_and_or                              B    eco_any}
  {spare_14_and_or                              Y    eco_lost_next}
  {spare_14_flop_reset                          A    eco_lost_next}
  {spare_14_flop_reset                          B    net6451}

  {Loss of lock on any lane}
  {spare_25_nor                                 A    _04777_}
  {spare_25_nor                                 B    _04913_}
  {spare_25_nor                                 Y    eco_lost_01_n}
  {spare_21_nor                                 A    _05049_}
  {spare_21_nor                                 B    _05185_}
  {spare_21_nor                                 Y    eco_lost_23_n}
  {spare_25_nand                                A    eco_lost_01_n}
  {spare_25_nand                                B    eco_lost_23_n}
  {spare_25_nand                                Y    eco_any}

  {STATUS read, bit 19}
  {spare_15_nor                                 A    eco_lost_n}
  {spare_15_nor                                 B    _08676_}
  {spare_15_nor                                 Y    eco_status_lost}
  {spare_15_and_or                              A1   eco_status_lost}
  {spare_15_and_or                              A2   net6430}
  {spare_15_and_or                              B    _08878_}
  {spare_15_and_or                              Y    eco_read_lost}
  {u_regs.core_read_data\[19\]$_DFFE_PP_        D    eco_read_lost}
}

# Nets that the edits leave or join, whatever their role
set touched_nets    {}
set used_spares     {}
set eco_connections {}
foreach row $eco_edits {
  if {[llength $row] != 3} {
    continue
  }
  lassign $row inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "ECO: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "ECO: no pin $pin_name on $inst_name"
  }

  # Spare cells and their tie nets are held from repair, so the hold is
  # lifted for the edit and set again below.
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    lappend touched_nets [$old getName]
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    if {![string match eco_* $net_name]} {
      error "ECO: no net $net_name"
    }
    set net [odb::dbNet_create $block $net_name]
  }
  lappend touched_nets $net_name
  if {[string match spare_* $inst_name]} {
    lappend used_spares $inst_name
  }
  lappend eco_connections [list $iterm $net]
}

# The incremental session starts before the first change, so that the
# router takes up only the wires of the nets whose pins change.
global_route -start_incremental
foreach connection $eco_connections {
  lassign $connection iterm net
  $iterm disconnect
  $iterm connect $net
}

set touched_nets [lsort -unique $touched_nets]
set used_spares  [lsort -unique $used_spares]
foreach inst_name $used_spares {
  [$block findInst $inst_name] setDoNotTouch 1
}

# ============================================================================
# Routing of the touched nets
# ============================================================================

# New nets, and nets whose wires lie on M2 and M3 alone, keep to M2 and M3.
# A net with wires above its range would be routed anew, so the others
# keep the range of their own wires and only gain a branch.
set eco_layers {
  M2-M3  {eco_* _08186_ _08158_ _08878_ _04526_ spare_14_low spare_15_low spare_21_low spare_25_low}
  M2-M4  {_08636_ net6430 net6451 clknet_leaf_36_core_clk}
  M2-M5  {_08676_}
}
foreach {range patterns} $eco_layers {
  set nets {}
  foreach pattern $patterns {
    foreach net_name $touched_nets {
      if {[string match $pattern $net_name]} {
        lappend nets $net_name
      }
    }
  }
  {*}$env(FLOW_NET_LAYERS) $range $nets
}

global_route -end_incremental
detailed_route -output_drc $env(FLOW_REPORTS)/eco_1_3_drc.rpt

# ============================================================================
# Results
# ============================================================================

set fill_masters {}
foreach flavour {R L SL} {
  lappend fill_masters FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
write_db      $env(FLOW_OUT)
write_def     $stage.def
write_verilog -remove_cells [concat $fill_masters $tap_master] $stage.v

set file [open $stage.spares w]
puts $file [join $used_spares \n]
close $file
set file [open $stage.nets w]
puts $file [join $touched_nets \n]
close $file

# Extracted timing of the changed layout, both corners
fxr::parasitics extracted
report_checks -path_delay max -through [get_nets eco_*] -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $env(FLOW_REPORTS)/eco_1_3_paths.txt
foreach scene {slow fast} {
  foreach side {max min} {
    puts "ECO $scene $side [fxr::slack_line core_clk $side $scene]"
  }
}
