# ============================================================================
# eco.tcl : fxr_lane timing repair on the routed layout
# ============================================================================

set flow_late_sdc 1
set ::clock_tree_built 1
source $env(FLOW_COMMON)/setup.tcl
source $env(FLOW_BLOCK)/corners.tcl

set block [ord::get_db_block]
read_spef $env(FLOW_SPEF)

# ----------------------------------------------------------------------------
# Cells before the repair
# ----------------------------------------------------------------------------
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# ----------------------------------------------------------------------------
# Repair on extracted wires, slow and fast corners
# ----------------------------------------------------------------------------
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin

# ----------------------------------------------------------------------------
# Shift-mode hold at the lane inputs
# ----------------------------------------------------------------------------
# In shift mode the lane inputs count from the mean lclk arrival, and the
# capture flops stand late on the tree. Each input short of the margin at
# either corner gets a short chain of delay cells before its flop, named
# here because the platform bars them from repair. The same chain on every
# input keeps the capture spread.
proc shift_hold_slack {pin} {
  set slacks {}
  foreach corner {slow fast} {
    set path [lindex [find_timing_paths -path_delay min -corner $corner -to $pin] 0]
    lappend slacks [get_property $path slack]
  }
  return [tcl::mathfunc::min {*}$slacks]
}

set ::FXR_MODE shift
read_sdc $env(FLOW_SDC)

set capture_pins [lmap flop [fxr::port_flops $capture_ports] { get_pins [$flop getName]/D }]
set delayed {}
set worst_before ""
foreach port $capture_ports pin $capture_pins {
  set slack [shift_hold_slack $pin]
  set worst_before [expr {$worst_before eq "" ? $slack : min($worst_before, $slack)}]
  if {$slack >= $eco_shift_hold_margin} {
    continue
  }
  set box [[$block findInst [get_full_name [get_cells -of_objects $pin]]] getBBox]
  set step 0
  foreach master $eco_shift_delay_cells {
    set name [string map {[ _ ] _} $port]_delay$step
    set cell [insert_buffer -buffer_cell $master -load_pins [list $pin] -buffer_name $name -net_name $name]
    set inst [$block findInst [get_full_name $cell]]
    $inst setLocation [$box xMax] [$box yMin]
    $inst setPlacementStatus PLACED
    lappend delayed $inst
    incr step
  }
}
set worst_after [tcl::mathfunc::min {*}[lmap pin $capture_pins { shift_hold_slack $pin }]]
puts [format "eco shift hold: %d delay cells, lane input hold %.1f ps before, %.1f ps after (unrouted)" \
  [llength $delayed] $worst_before $worst_after]

detailed_placement

# Wires of every net on a cell that is new, resized or moved are taken up,
# so that the router lays them again to the new pins.
set touched {}
foreach inst [$block getInsts] {
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, [dict size $touched] nets to route again"
global_route -end_incremental

# ----------------------------------------------------------------------------
# Routing, filler and results
# ----------------------------------------------------------------------------
set violations $env(FLOW_REPORTS)/drc_10_eco.rpt
detailed_route -output_drc $violations -bottom_routing_layer $route_bottom \
  -top_routing_layer $route_top -droute_end_iter $route_iterations -verbose 1

set handle  [open $violations]
set markers [regexp -all -line {^violation type} [read $handle]]
close $handle
puts "eco route: $markers markers left"
if {$markers} {
  error "eco route: $markers markers left, listed in $violations"
}

filler_placement $fill_masters
global_connect
check_placement -verbose

set stage [file rootname $env(FLOW_OUT)]
write_db      $env(FLOW_OUT)
write_def     $stage.def
write_verilog -remove_cells [concat $fill_masters $tap_master] $stage.v

extract_parasitics -ext_model_file $env(FLOW_RCX_RULES)
write_spef $stage.spef
