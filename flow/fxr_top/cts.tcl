# ============================================================================
# cts.tcl : fxr_top clock trees, timing repair and detailed placement
# ============================================================================

source $env(FLOW_COMMON)/setup.tcl
source $env(FLOW_BLOCK)/backend.tcl

set block [ord::get_db_block]

# ============================================================================
# Macros onto the routing tracks
# ============================================================================

# SRAM pins, and partition pins on a west or east edge, are M4 shapes one
# track high, which the router reaches only where an M4 track runs through
# them; partition pins on a south or north edge are M3 shapes one track
# wide. The floorplan stands the macros on whole rows, which the track
# pitch does not divide, so each macro moves to the nearest place, at most
# half a pitch, where its pins lie on tracks. An SRAM also moves sideways
# until an M5 track runs along the outer edge of its pin column, where a
# via onto a pin keeps its spacing to the SRAM's own M4 supply bars; a
# track a little further in brings the via's M4 too close. The kit's M4
# and M5 tracks lie at 12 nm plus multiples of 48 nm, its M3 tracks at
# 9 nm plus multiples of 36 nm.
set track_pitch    [fxr::dbu 0.048]
set track_offset   [fxr::dbu 0.012]
set upright_pitch  [fxr::dbu 0.036]
set upright_offset [fxr::dbu 0.009]

proc track_shift {centre pitch offset} {
  set rest [expr {($centre - $offset) % $pitch}]
  return [expr {$rest <= $pitch / 2 ? -$rest : $pitch - $rest}]
}

set moved 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeregfile_128x64"} {
    set pin [[$inst findITerm wclk] getBBox]
    set outer [expr {[$pin xMin] == [[$inst getBBox] xMin] ? [$pin xMin] : [$pin xMax]}]
    set dx  [track_shift $outer $track_pitch $track_offset]
    set dy  [track_shift [expr {([$pin yMin] + [$pin yMax]) / 2}] $track_pitch $track_offset]
  } elseif {$master eq "fxr_lane" && $lane_pin_edge in {west east}} {
    set pin [[$inst findITerm lclk] getBBox]
    set dx  0
    set dy  [track_shift [expr {([$pin yMin] + [$pin yMax]) / 2}] $track_pitch $track_offset]
  } elseif {$master eq "fxr_lane"} {
    set pin [[$inst findITerm lclk] getBBox]
    set dx  [track_shift [expr {([$pin xMin] + [$pin xMax]) / 2}] $upright_pitch $upright_offset]
    set dy  0
  } else {
    continue
  }
  if {$dx == 0 && $dy == 0} continue
  incr moved
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
  $inst setPlacementStatus FIRM
  if {$master ne "fxr_lane"} continue

  # The lane pins stay exactly in line with the partition pins that they
  # feed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![fxr::pin_on_edge [$iterm getMTerm] $lane_pin_edge]} continue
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
      if {$lane_pin_edge eq "west"} {
        set location [list 0 [fxr::um [expr {([$box yMin] + [$box yMax]) / 2 + $dy}]]]
      } else {
        set location [list [fxr::um [expr {([$box xMin] + [$box xMax]) / 2 + $dx}]] 0]
      }
      place_pin -pin_name [$bterm getName] -layer $lane_pin_layer -location $location -force_to_die_boundary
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
# the first buffer line and in line with its pin, so that clock and data
# reach the partition through matched cells and wires. The tree builder
# leaves these nets alone.
set lane_clock_nets {}
foreach lane {0 1 2 3} {
  set pin_box [[$block findBTerm lclk$lane] getBBox]
  if {$lane_pin_edge eq "west"} {
    set x [expr {$fp_margin + [lindex $lane_buffer_columns 0]}]
    set y [fxr::um [$pin_box yMin]]
  } else {
    set x [fxr::um [$pin_box xMin]]
    set y [expr {$fp_margin + [lindex $lane_buffer_columns 0]}]
  }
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
# Core clock trunk
# ============================================================================

# Where the outline sets core_trunk_cells, the top's own core sinks hang
# from a held buffer chain that runs from the core_clk pin toward their
# centre, and the pin's net keeps only the partition pins and the chain.
# The top's registers must arrive a partition tree later than the
# partition pins, and early arrivals at the slow corner run some 15% below
# late ones, so that delay goes into the chain, which every top register
# shares, rather than below the tree's first split. For the same reason
# the root gates, whose own delay lies below the split, take the faster
# and stronger core_gate_cell where the outline names one.
if {[info exists core_trunk_cells]} {
  set clock_net [[$block findBTerm core_clk] getNet]
  set top_loads {}
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "fxr_lane"} continue
    if {[info exists core_gate_cell] && [fxr::is_clock_gate $inst]} {
      $inst swapMaster [[ord::get_db] findMaster $core_gate_cell]
    }
    lappend top_loads [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set centre_x [fxr::um [expr {round($sum_x / [llength $top_loads])}]]
  set centre_y [fxr::um [expr {round($sum_y / [llength $top_loads])}]]
  set pin_box [[$block findBTerm core_clk] getBBox]
  set pin_x [fxr::um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  set pin_y [fxr::um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]

  # Evenly spaced from the pin to the centre; each new cell takes the
  # sinks from the one before
  set stages [llength $core_trunk_cells]
  set index 0
  foreach cell $core_trunk_cells {
    incr index
    set share [expr {double($index) / $stages}]
    set location [list [expr {$pin_x + $share * ($centre_x - $pin_x)}] [expr {$pin_y + $share * ($centre_y - $pin_y)}]]
    set buffer [insert_buffer -buffer_cell $cell -load_pins $top_loads -location $location \
      -buffer_name core_trunk_$index -net_name core_trunk_$index]
    set_dont_touch $buffer
  }
  detailed_placement
  puts [format "core trunk: %d cells from (%.1f, %.1f) to the top sinks' centre (%.1f, %.1f), %d sinks" \
    $stages $pin_x $pin_y $centre_x $centre_y [llength $top_loads]]
}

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
