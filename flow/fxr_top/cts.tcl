# ============================================================================
# cts.tcl : fxr_top clock trees, timing repair and detailed placement
# ============================================================================

source $env(FLOW_COMMON)/setup.tcl
source $env(FLOW_BLOCK)/backend.tcl

set block [ord::get_db_block]

# ============================================================================
# Macros onto the routing tracks
# ============================================================================

# SRAM and partition pins are M4 shapes one track high, which the router
# reaches only where an M4 track runs through them. The floorplan stands
# the macros on whole rows, which the track pitch does not divide, so each
# macro moves to the nearest place, at most half a pitch, where its pins
# lie on M4 tracks. An SRAM also moves sideways until an M5 track runs
# along the outer edge of its pin column, where a via onto a pin keeps its
# spacing to the SRAM's own M4 supply bars; a track a little further in
# brings the via's M4 too close. The kit's M4 and M5 tracks lie at 12 nm
# plus multiples of 48 nm.
set track_pitch  [fxr::dbu 0.048]
set track_offset [fxr::dbu 0.012]

proc track_shift {centre target} {
  set offset [expr {($centre - $::track_offset - $target) % $::track_pitch}]
  return [expr {$offset <= $::track_pitch / 2 ? -$offset : $::track_pitch - $offset}]
}

set moved 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeregfile_128x64"} {
    set pin [[$inst findITerm wclk] getBBox]
    set outer [expr {[$pin xMin] == [[$inst getBBox] xMin] ? [$pin xMin] : [$pin xMax]}]
    set dx  [track_shift $outer 0]
  } elseif {$master eq "fxr_lane"} {
    set pin [[$inst findITerm lclk] getBBox]
    set dx  0
  } else {
    continue
  }
  set dy [track_shift [expr {([$pin yMin] + [$pin yMax]) / 2}] 0]
  if {$dx == 0 && $dy == 0} continue
  incr moved
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
  $inst setPlacementStatus FIRM
  if {$master ne "fxr_lane"} continue

  # The lane pins stay exactly west of the partition pins that they feed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[[$iterm getMTerm] getBBox] xMin] > 0} continue
    # Back through port and repair buffers to the top pin
    while {![llength [$net getBTerms]]} {
      set driver [fxr::net_driver $net]
      if {[lindex $driver 0] ne "pin"} break
      set cell [[lindex $driver 1] getInst]
      if {![regexp {^(BUF|HB)} [[$cell getMaster] getName]]} break
      set net [[$cell findITerm A] getNet]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      set y [fxr::um [expr {([$box yMin] + [$box yMax]) / 2 + $dy}]]
      place_pin -pin_name [$bterm getName] -layer $pin_layer_side -location [list 0 $y] -force_to_die_boundary
    }
  }
}

# The macro grids' vias follow their macros, so the grid is built again
if {$moved} {
  pdngen -ripup
  pdngen -reset
  source $env(FLOW_BLOCK)/power.tcl
}
detailed_placement

# ============================================================================
# Lane clock port buffers
# ============================================================================

# Each forwarded clock passes the same port buffer as its lane's data, in
# the first buffer column and the row of its pin, so that clock and data
# reach the partition through matched cells and wires. The tree builder
# leaves these nets alone.
set lane_clock_nets {}
foreach lane {0 1 2 3} {
  set pin_box [[$block findBTerm lclk$lane] getBBox]
  set x [expr {$fp_margin + [lindex $lane_buffer_columns 0]}]
  set y [fxr::um [$pin_box yMin]]
  insert_buffer -buffer_cell $port_buffer -net lclk$lane -location [list $x $y] \
    -buffer_name lclk${lane}_port_buffer -net_name lclk${lane}_port
  set buffer [[[$block findBTerm lclk$lane] getNet] getITerms]
  set buffer [[lindex $buffer 0] getInst]
  set_dont_touch [get_cells [$buffer getName]]
  lappend lane_clock_nets lclk$lane [[[$buffer findITerm Y] getNet] getName]
}
detailed_placement
set_cts_config -skip_nets $lane_clock_nets

# ============================================================================
# Clock trees
# ============================================================================

# SRAM clock pins stay on the register tree, and the clock gates at the
# ends of the core trunk are balanced against the ungated branches
estimate_parasitics -placement
clock_tree_synthesis {*}$env(FLOW_CTS_OPTIONS)

# Spare flops are held from here on, once the tree builder is done with
# the clock nets, since it cannot connect a held flop
foreach inst [$block getInsts] {
  if {[string match spare_*_flop [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# Port budgets follow the tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $env(FLOW_SDC)

# ============================================================================
# Repair and legalize
# ============================================================================

# Margins in ps for the wires still to come: routing costs setup, and
# extraction differs from the estimate by a few ps either way
set setup_margin 20
set hold_margin  5

# In shift mode the raw core reset reaches every partition flop through the
# partition's scan bypass, about 450 ps from its pin, which the partition's
# functional view leaves out. At 0.8 ns the top therefore aims the port's
# wire at the partition pins: 800 - 450 - 35 ps of setup is 315 ps, given
# here as 260 ps because the view's check at the pin counts about 55 ps of
# negative setup. The 1.0 GHz grade keeps over 100 ps on this path without
# an aim. The flat timing check judges the whole path.
if {[info exists env(FXR_CORE_PERIOD)] && $env(FXR_CORE_PERIOD) < 1000} {
  set reset_aim [expr {$env(FXR_CORE_PERIOD) - 540}]
  set_max_delay $reset_aim -ignore_clock_latency -from [get_ports core_rst_n] \
    -to [get_pins u_lane*/core_rst_n]
}

fxr::parasitics placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# ============================================================================
# Results
# ============================================================================

fxr::parasitics placement
fxr::stage_report 6_cts
write_db $env(FLOW_OUT)
