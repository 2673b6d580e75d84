# ============================================================================
# eco_1_3.tcl : Release 1.3 loss-of-lock rule, rewired in metal
# ============================================================================

# Lock is lost at the fourth marker error in a row. Synthesis compares the
# error count with 2 in two places, the loss term and the lock state's
# next value. Each compare moves to 3 by swapping the count's low bit
# inverted for the same bit true, whose net exists beside it. No cell is
# added, removed, moved or resized.
set ::clock_tree_built 1
source $env(FLOW_COMMON)/setup.tcl

set block [ord::get_db_block]
set stage [file rootname $env(FLOW_OUT)]

# ============================================================================
# Edits
# ============================================================================

# Instance, pin and the net that the pin joins. _03304_ is errors_q[0]'s
# QN and _07946_ the output of its inverter _14981_. _17529_ is the AND4
# of the loss term (errors_q == 2 true), _17516_ the OA331 whose first
# OR is false when errors_q == 2 in the lock state's next value.
set eco_edits {
  {_17529_  D   _07946_}
  {_17516_  A2  _03304_}
}

set touched_nets {}
set eco_connections {}
foreach row $eco_edits {
  lassign $row inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "ECO: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  set old [$iterm getNet]
  set net [$block findNet $net_name]
  if {$iterm eq "NULL" || $old eq "NULL" || $net eq "NULL"} {
    error "ECO: $inst_name/$pin_name or its nets are missing"
  }
  lappend touched_nets [$old getName] $net_name
  lappend eco_connections [list $iterm $net]
}

global_route -start_incremental
foreach connection $eco_connections {
  lassign $connection iterm net
  $iterm disconnect
  $iterm connect $net
}
set touched_nets [lsort -unique $touched_nets]

# ============================================================================
# Routing of the touched nets
# ============================================================================

# Both nets lie on M2 and M3 and keep to them
{*}$env(FLOW_NET_LAYERS) M2-M3 $touched_nets
global_route -end_incremental
detailed_route -output_drc $env(FLOW_REPORTS)/eco_1_3_drc.rpt

# ============================================================================
# Results
# ============================================================================

write_db      $env(FLOW_OUT)
write_def     $stage.def
write_verilog -remove_cells [concat $fill_masters $tap_master] $stage.v

set file [open $stage.spares w]
close $file
set file [open $stage.nets w]
puts $file [join $touched_nets \n]
close $file

extract_parasitics -ext_model_file $env(FLOW_RCX_RULES)
write_spef $stage.spef
read_spef $stage.spef
report_checks -path_delay min_max -through [get_pins {_17529_/D _17516_/A2}] -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $env(FLOW_REPORTS)/eco_1_3_paths.txt
