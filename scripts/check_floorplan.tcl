# ============================================================================
# check_floorplan.tcl : placed partition against floorplan and scan targets
# ============================================================================

# Run in OpenROAD with CHECK_LEFS (technology first), CHECK_DEF,
# CHECK_CONFIG (the block's layout settings), CHECK_PROCS and CHECK_SPARES
# in the environment. Prints one line an item and exits 1 if any item fails or
# cannot be judged. CHECK_SCOPE=spares judges the spare cells alone, for a
# routed partition, whose trees and hold buffers the placed items do not
# expect. FLOW_OUTLINE=column holds a derivative to its own targets below.

# ----------------------------------------------------------------------------
# Targets of the specification
# ----------------------------------------------------------------------------
set target_utilization   0.59
set utilization_window   0.06
set target_aspect        4.0
set aspect_window        0.5
set target_chains        4
set target_chain_clocks  {lclk lclk core_clk core_clk}
set target_chain_max     1600
set target_top_layer     M6
set target_pin_layer     M4
set target_supply_layer  M6
set target_spare_reach   18.0

# ----------------------------------------------------------------------------
# Targets of the column outline
# ----------------------------------------------------------------------------
# The derivative's partition stands, so its aspect is height over width.
# Its die takes no more area than the specification's outline, and its
# lane pins are on the south edge, the core side on the north edge.
set outline [expr {[info exists env(FLOW_OUTLINE)] ? $env(FLOW_OUTLINE) : ""}]
set column  [expr {$outline eq "column"}]
if {$column} {
  set target_pin_layer   M3
  set target_die_area    3799.0
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
set failures 0
proc verdict {item ok text} {
  global failures
  if {$ok} {
    puts [format "PASS  %-22s %s" $item $text]
  } else {
    puts [format "FAIL  %-22s %s" $item $text]
    incr failures
  }
}

# The next scan flop (its SI pin) or scan output behind a net, through the
# buffers and inverter pairs that repair may have put in between.
proc scan_successor {net} {
  set paths [list [list $net 0]]
  for {set depth 0} {$depth < 8 && [llength $paths]} {incr depth} {
    set next {}
    foreach path $paths {
      lassign $path current inverters
      foreach bterm [$current getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          return [list port [$bterm getName] $inverters]
        }
      }
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        set name [[$inst getMaster] getName]
        set pin  [[$iterm getMTerm] getName]
        if {[regexp {^SDF} $name] && $pin eq "SI"} {
          return [list flop $inst $inverters]
        }
        if {[regexp {^(BUF|HB|INV)} $name] && $pin eq "A"} {
          lappend next [list [[$inst findITerm Y] getNet] [expr {$inverters + [regexp {^INV} $name]}]]
        }
      }
    }
    set paths $next
  }
  return {}
}

proc run_checks {} {
  global env failures
  global target_utilization utilization_window target_aspect aspect_window
  global target_chains target_chain_clocks target_chain_max
  global target_top_layer target_pin_layer target_supply_layer target_spare_reach
  global outline column target_die_area

  foreach lef $env(CHECK_LEFS) {
    read_lef $lef
  }
  read_def $env(CHECK_DEF)
  source $env(CHECK_PROCS)
  uplevel #0 [list source $env(CHECK_SPARES)]
  uplevel #0 [list source $env(CHECK_CONFIG)]
  foreach name {fp_utilization fp_aspect route_top pin_layer scan_chains scan_max_length
                pins_west pins_east strip_region capture_ports capture_columns scan_sync_first
                port_buffer shift_delay_units pins_south pins_north strip_edge fp_row_height
                fp_site_width tap_master} {
    upvar #0 $name $name
  }

  if {$outline ni {"" column}} {
    error "no targets for the outline $outline"
  }

  if {[info exists env(CHECK_SCOPE)] && $env(CHECK_SCOPE) eq "spares"} {
    spare_check spares $target_spare_reach
    return
  }

  set block  [ord::get_db_block]
  set tech   [ord::get_db_tech]
  set die    [$block getDieArea]
  set core   [$block getCoreArea]

  # --------------------------------------------------------------------------
  # Settings of the flow
  # --------------------------------------------------------------------------
  set flow_aspect [expr {$column ? 1.0 / $fp_aspect : $fp_aspect}]
  verdict settings [expr {abs($fp_utilization - $target_utilization) < 1e-6
                          && abs($flow_aspect - $target_aspect) < 1e-6
                          && $route_top eq $target_top_layer
                          && $pin_layer eq $target_pin_layer
                          && $scan_max_length <= $target_chain_max
                          && [llength $scan_chains] == $target_chains}] \
    "utilization $fp_utilization, aspect $fp_aspect, top layer $route_top, $scan_max_length flops a chain at most"

  # --------------------------------------------------------------------------
  # Outline and utilization
  # --------------------------------------------------------------------------
  if {$column} {
    set aspect   [expr {double([$die dy]) / [$die dx]}]
    set die_area [expr {[fxr::um [$die dx]] * [fxr::um [$die dy]]}]
    verdict aspect [expr {abs($aspect - $target_aspect) <= $aspect_window}] \
      [format "die %.2f x %.2f um, %.2f times as tall as wide (%.1f to %.1f)" [fxr::um [$die dx]] [fxr::um [$die dy]] \
        $aspect [expr {$target_aspect - $aspect_window}] [expr {$target_aspect + $aspect_window}]]
    verdict die_area [expr {$die_area <= $target_die_area}] \
      [format "%.1f um2 (at most %.0f)" $die_area $target_die_area]
  } else {
    set aspect [expr {double([$die dx]) / [$die dy]}]
    verdict aspect [expr {abs($aspect - $target_aspect) <= $aspect_window}] \
      [format "die %.2f x %.2f um, %.2f:1" [fxr::um [$die dx]] [fxr::um [$die dy]] $aspect]
  }

  set cell_area 0.0
  set unplaced  0
  set outside   0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" && [$master getType] ne "CORE_WELLTAP"} {
      continue
    }
    # Spare cells are counted apart
    if {![spare_is_cell $inst]} {
      set cell_area [expr {$cell_area + [fxr::master_area_um2 $master]}]
    }
    if {![$inst isPlaced]} {
      incr unplaced
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] ||
        [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
      incr outside
    }
  }
  set core_area   [expr {[fxr::um [$core dx]] * [fxr::um [$core dy]]}]
  set utilization [expr {$cell_area / $core_area}]
  verdict utilization [expr {abs($utilization - $target_utilization) <= $utilization_window}] \
    [format "%.1f%% of %.1f um2 (target %.0f%%)" [expr {100 * $utilization}] $core_area [expr {100 * $target_utilization}]]
  verdict placed [expr {$unplaced == 0}] "$unplaced cells unplaced"

  # Keep-outs: nothing in the margin between core and die
  verdict keep_out [expr {$outside == 0}] "$outside cells outside the core"

  # --------------------------------------------------------------------------
  # Lane strip and capture columns
  # --------------------------------------------------------------------------
  set region [$block findRegion $strip_region]
  if {$region eq "NULL"} {
    verdict lane_strip 0 "no region $strip_region"
  } else {
    set box   [lindex [$region getBoundaries] 0]
    set count 0
    set stray 0
    set strays {}
    set south [expr {$strip_edge eq "south"}]
    foreach inst [fxr::domain_insts lclk] {
      incr count
      set cell [$inst getBBox]
      if {$south ? [$cell yMin] < [$box yMin] || [$cell yMax] > [$box yMax]
                 : [$cell xMin] < [$box xMin] || [$cell xMax] > [$box xMax]} {
        incr stray
        lappend strays [$inst getName]
      }
    }
    verdict lane_strip [expr {$count > 0 && $stray == 0}] \
      [format "%d lclk registers and gates, %d outside the strip of %.2f um%s" $count $stray \
        [fxr::um [expr {$south ? [$box getDY] : [$box getDX]}]] [expr {$stray ? ": [lrange $strays 0 2]" : ""}]]
  }

  set flops [fxr::port_flops $capture_ports]
  if {$column} {
    # Each group (port buffer, delay units, flop) stands in one row, and the
    # groups fill rows side by side from the south edge, each in the slot
    # column over its stretch of pins, a site clear of its neighbours and
    # of the end caps
    set group [[[ord::get_db] findMaster $port_buffer] getWidth]
    foreach master [concat {*}$shift_delay_units] {
      incr group [[[ord::get_db] findMaster $master] getWidth]
    }
    incr group [[[lindex $flops 0] getMaster] getWidth]
    set span        [expr {[$core dx] - 2 * [[[ord::get_db] findMaster $tap_master] getWidth]}]
    set slots       [expr {$span / ($group + 2 * [fxr::dbu $fp_site_width])}]
    set slot_width  [fxr::um [expr {$span / $slots}]]
    set rows_needed [expr {([llength $flops] + $slots - 1) / $slots}]
    set north_limit [expr {$rows_needed * $fp_row_height}]
    set rows  {}
    set north 0
    set worst_offset 0.0
    foreach flop $flops port $capture_ports {
      set cell [$flop getBBox]
      dict set rows [$cell yMin] 1
      set north [expr {max($north, [$cell yMax] - [$core yMin])}]
      set pin [[$block findBTerm $port] getBBox]
      set offset [expr {abs(([$pin xMin] + [$pin xMax]) / 2 - ([$cell xMin] + [$cell xMax]) / 2)}]
      set worst_offset [expr {max($worst_offset, [fxr::um $offset])}]
    }
    verdict capture_rows [expr {[fxr::um $north] <= $north_limit + 0.001 && $worst_offset <= $slot_width}] \
      [format "%d capture flops in %d rows, the last %.2f um from the core's south edge (at most %.2f), at most %.2f um across from their pins (at most %.2f)" \
        [llength $flops] [dict size $rows] [fxr::um $north] $north_limit $worst_offset $slot_width]
  } else {
    set columns {}
    set worst_offset 0.0
    foreach flop $flops port $capture_ports {
      dict set columns [lindex [$flop getLocation] 0] 1
      set pin [[$block findBTerm $port] getBBox]
      set offset [expr {abs(([$pin yMin] + [$pin yMax]) / 2 - ([[$flop getBBox] yMin] + [[$flop getBBox] yMax]) / 2)}]
      set worst_offset [expr {max($worst_offset, [fxr::um $offset])}]
    }
    set west_edge [lindex [lsort -integer [dict keys $columns]] end]

    # West of the last column stand the port buffers, the delay units and the
    # other columns, and a strap can push the columns a little further
    set ahead [[[ord::get_db] findMaster $port_buffer] getWidth]
    foreach master [concat {*}$shift_delay_units] {
      incr ahead [[[ord::get_db] findMaster $master] getWidth]
    }
    set ahead [expr {$capture_columns * $ahead + ($capture_columns - 1) * [[[lindex $flops 0] getMaster] getWidth]}]
    set west_limit [expr {[fxr::um $ahead] + 2.0}]
    verdict capture_columns [expr {[dict size $columns] == $capture_columns
                                   && [fxr::um [expr {$west_edge - [$core xMin]}]] < $west_limit}] \
      [format "%d capture flops in %d columns, the last %.2f um from the core edge (at most %.2f), at most %.2f um from their pins' rows" \
        [llength $flops] [dict size $columns] [fxr::um [expr {$west_edge - [$core xMin]}]] $west_limit $worst_offset]

    # Each lane-clock gate drives one pair of columns: its capture flops or
    # its FIFO entry
    set widest 0
    foreach inst [$block getInsts] {
      if {[regexp {^SDF} [[$inst getMaster] getName]]} {
        set widest [expr {max($widest, [[$inst getMaster] getWidth])}]
      }
    }
    set limit [expr {($capture_columns + 1) * $widest}]
    set gates 0
    set wide  {}
    foreach gate [fxr::domain_insts lclk] {
      if {![fxr::is_clock_gate $gate] || [spare_is_cell $gate]} {
        continue
      }
      set xs {}
      foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[fxr::is_register [$iterm getInst]]} {
          lappend xs [[[$iterm getInst] getBBox] xMin]
        }
      }
      if {[llength $xs] < 100} {
        continue
      }
      incr gates
      set xs [lsort -integer $xs]
      if {[lindex $xs end] - [lindex $xs 0] > $limit} {
        lappend wide [$gate getName]
      }
    }
    verdict gate_columns [expr {$gates > 0 && ![llength $wide]}] \
      "$gates lane-clock gates with a column pair each; wider: [lrange $wide 0 2]"
  }

  # --------------------------------------------------------------------------
  # Pin sides, order and layers
  # --------------------------------------------------------------------------
  # West and east pins run north to south, south and north pins west to east
  if {$column} {
    set sides [list south $pins_south [$die yMin] north $pins_north [$die yMax]]
  } else {
    set sides [list west $pins_west [$die xMin] east $pins_east [$die xMax]]
  }
  foreach {side names edge} $sides {
    set upright [expr {$side in {west east}}]
    set wrong {}
    set last  ""
    set order 1
    foreach name $names {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        lappend wrong $name
        continue
      }
      set pin [$bterm getBBox]
      if {$upright ? [$pin xMin] != $edge && [$pin xMax] != $edge
                   : [$pin yMin] != $edge && [$pin yMax] != $edge} {
        lappend wrong $name
      }
      set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
      if {$layer ne $target_pin_layer} {
        lappend wrong "$name ($layer)"
      }
      set position [expr {$upright ? -[$pin yMin] : [$pin xMin]}]
      if {$last ne "" && $position <= $last} {
        set order 0
      }
      set last $position
    }
    verdict pins_$side [expr {![llength $wrong] && $order}] \
      "[llength $names] pins, [expr {$upright ? "north to south" : "west to east"}] in order: [expr {$order ? "yes" : "no"}]; off the edge or layer: [lrange $wrong 0 4]"
  }

  # --------------------------------------------------------------------------
  # Routing layers
  # --------------------------------------------------------------------------
  set top_level [[$tech findLayer $target_top_layer] getRoutingLevel]
  set high {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        set layer [$wire getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
          lappend high "[$net getName] on [$layer getName]"
        }
      }
    }
  }
  set supply_pins 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getName] eq $target_supply_layer} {
            incr supply_pins
          }
        }
      }
    }
  }
  verdict routing_layers [expr {![llength $high] && $supply_pins > 0}] \
    "grid and pins at $target_top_layer or below; $supply_pins supply pin shapes on $target_supply_layer; above: [lrange $high 0 2]"

  # --------------------------------------------------------------------------
  # Scan chains, traced from each scan input
  # --------------------------------------------------------------------------
  set on_chain {}
  set index 0
  foreach chain $scan_chains clock $target_chain_clocks {
    set chain_index [lindex $chain 0]
    set net    [[$block findBTerm "scan_in\[$chain_index\]"] getNet]
    set length 0
    set clocks {}
    set last   ""
    set ends   ""
    set inversions 0
    while {$net ne "NULL" && $length <= $target_chain_max + 1} {
      lassign [scan_successor $net] kind found inverters
      set net "NULL"
      if {$kind ne ""} {
        incr inversions $inverters
      }
      if {$kind eq "flop"} {
        incr length
        incr inversions
        dict set on_chain [$found getName] $chain_index
        dict set clocks [fxr::clock_root $found] 1
        set last [$found getName]
        set net [[$found findITerm QN] getNet]
      } elseif {$kind eq "port"} {
        set ends $found
      }
    }
    set ok [expr {$ends eq "scan_out\[$chain_index\]" && $length > 0 && $length <= $target_chain_max
                  && [dict keys $clocks] eq [list $clock] && ![string match $scan_sync_first $last]}]
    verdict chain_$chain_index $ok \
      "$length flops on [dict keys $clocks] (target $clock), $inversions inversions, ends at [expr {$ends eq "" ? "nothing" : $ends}] after $last"
    incr index
  }

  set scan_flops  0
  set spare_flops 0
  set spare_on_chain {}
  foreach inst [$block getInsts] {
    if {![regexp {^SDF} [[$inst getMaster] getName]]} continue
    if {[spare_is_cell $inst]} {
      incr spare_flops
      if {[dict exists $on_chain [$inst getName]]} {
        lappend spare_on_chain [$inst getName]
      }
    } else {
      incr scan_flops
    }
  }
  set plain 0
  foreach inst [$block getInsts] {
    if {[regexp {^DFF} [[$inst getMaster] getName]]} {
      incr plain
    }
  }
  verdict chain_cover [expr {$scan_flops == [dict size $on_chain] && $plain == 0}] \
    "[dict size $on_chain] of $scan_flops scan flops on a chain, $plain plain flops"
  verdict chain_spares [expr {$spare_flops > 0 && ![llength $spare_on_chain]}] \
    "$spare_flops spare flops, none on a chain; on one: [lrange $spare_on_chain 0 2]"

  # --------------------------------------------------------------------------
  # Spare cells
  # --------------------------------------------------------------------------
  spare_check spares $target_spare_reach
}

if {[catch run_checks message]} {
  verdict check 0 "could not run: $message"
}
puts [expr {$failures ? "FLOORPLAN CHECK FAIL ($failures)" : "FLOORPLAN CHECK PASS"}]
exit [expr {$failures ? 1 : 0}]
