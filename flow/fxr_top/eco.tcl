# ============================================================================
# eco.tcl : fxr_top timing repair on the routed design
# ============================================================================

set ::clock_tree_built 1
source $env(FLOW_COMMON)/setup.tcl
source $env(FLOW_BLOCK)/backend.tcl

set block [ord::get_db_block]

# ============================================================================
# Repair on extracted wires
# ============================================================================

# The routed tree is evened out again on its extracted wires, where the
# layout tool has a command for it, since routing spreads the tree's skew
# by some 25 ps. That command routes and extracts its own changes.
fxr::parasitics extracted
if {$env(FLOW_CLOCK_REPAIR) ne ""} {
  {*}$env(FLOW_CLOCK_REPAIR) -extract_args [list -ext_model_file $env(FLOW_RCX_RULES)] \
    -route_args [list -bottom_routing_layer $route_bottom -top_routing_layer $route_top]
  fxr::parasitics extracted
}

# Each cell's master, place and nets before the repair, to find the nets
# whose pins change
proc cell_state {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

set before [dict create]
set cell_nets [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
  dict set cell_nets [$inst getName] [lmap iterm [$inst getITerms] { expr {[$iterm getNet] eq "NULL" ? [continue] : [[$iterm getNet] getName]} }]
}

# Only what fails is repaired, so that a design that meets its limits
# keeps its wires
global_route -start_incremental

# The scan enable's tree carries a constant in the functional mode, where
# the timer gives it no slew, so the scan controls are freed while the
# design's slew and load limits are repaired
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]

if {[worst_slack -max] < 0} {
  repair_timing -setup
}
if {[worst_slack -min] < 0} {
  repair_timing -hold
}
detailed_placement

# Wires of every net on a new, resized, moved or removed cell are taken
# out, so that the router joins them afresh
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [cell_state $inst]} {
    lappend changed {*}[lmap iterm [$inst getITerms] { expr {[$iterm getNet] eq "NULL" ? [continue] : [[$iterm getNet] getName]} }]
  }
  dict unset cell_nets $name
}
foreach nets [dict values $cell_nets] {
  lappend changed {*}$nets
}

set touched [dict create]
foreach name [lsort -unique $changed] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
    dict set touched $name $net
  }
}
foreach net [dict values $touched] {
  odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental
puts "eco: [dict size $touched] nets rerouted"

if {[dict size $touched]} {
  set violations $env(FLOW_REPORTS)/drc_9_eco.rpt
  detailed_route -output_drc $violations -bottom_routing_layer $route_bottom \
    -top_routing_layer $route_top -droute_end_iter 64 -verbose 1
  set markers [regexp -all -line {^violation type:} [read [set handle [open $violations]]]]
  close $handle
  if {$markers > 0} {
    error "eco: $markers markers in $violations"
  }
}
write_db $env(FLOW_OUT)

# ============================================================================
# Results
# ============================================================================

fxr::parasitics extracted
fxr::stage_report 9_eco
