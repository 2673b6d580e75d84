# ============================================================================
# check.tcl : placed or routed top against floorplan and scan targets
# ============================================================================

# Run in OpenROAD with CHECK_LEFS (technology first), CHECK_DEF,
# CHECK_CONFIG (the top's layout settings), CHECK_PROCS and CHECK_SPARES in the
# environment. Prints one line an item and exits 1 if any item fails or
# cannot be judged. FLOW_OUTLINE=column holds a derivative to its own
# targets below.

# ----------------------------------------------------------------------------
# Targets of the specification
# ----------------------------------------------------------------------------
set target_utilization  0.53
set utilization_window  0.06
set target_aspect       1.7
set aspect_window       0.1
set target_channel      8.0
set most_channel        10.0
set target_pair_channel 10.0
set target_top_layer    M7
set target_chain_max    1600
set target_chains       {16 core_clk 17 core_clk 18 core_clk 19 hclk}
set tolerance           0.06
set target_spare_reach  40.0

# ----------------------------------------------------------------------------
# Targets of the column outline
# ----------------------------------------------------------------------------
# The derivative's top stands, so its aspect is height over width, and its
# die takes no more area than the specification's outline. The partitions
# stand side by side along the south edge, fed from the south.
set outline [expr {[info exists env(FLOW_OUTLINE)] ? $env(FLOW_OUTLINE) : ""}]
set column  [expr {$outline eq "column"}]
if {$column} {
  set target_die_area   42762.0
  # Partition pitch 37.8 um, a whole number of the top's M5 strap pitch
  set target_channel    7.236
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

proc box_um {box} {
  return [list [fxr::um [$box xMin]] [fxr::um [$box yMin]] [fxr::um [$box xMax]] [fxr::um [$box yMax]]]
}

# The flop whose SI a net feeds, directly or through scan port buffers
proc next_flop {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "A" && [regexp {^BUF} [[$inst getMaster] getName]]} {
      set flop [next_flop [[$inst findITerm Y] getNet]]
      if {$flop ne ""} {
        return $flop
      }
    }
  }
  return ""
}

# Partition pins that a net feeds, directly or through any chain of
# buffers and delay cells
proc partition_loads {net} {
  set loads {}
  set nets [list $net]
  set seen [dict create $net 1]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {$master eq "fxr_lane"} {
        lappend loads $iterm
      } elseif {[regexp {^(BUF|HB)} $master] && [[$iterm getMTerm] getName] eq "A"} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL" && ![dict exists $seen $next]} {
          dict set seen $next 1
          lappend nets $next
        }
      }
    }
  }
  return $loads
}

# Highest routing level of a net's wire, vias by their top layer
proc wire_top_level {wire decoder} {
  set top 0
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      set layer [[$decoder getTechVia] getTopLayer]
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      set layer [[$decoder getVia] getTopLayer]
    } else {
      set layer [$decoder getLayer]
    }
    set top [expr {max($top, [$layer getRoutingLevel])}]
  }
  return $top
}

# True when the net reaches the port, through scan port buffers
proc reaches_port {net port} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "A" && [regexp {^BUF} [[$inst getMaster] getName]]} {
      if {[reaches_port [[$inst findITerm Y] getNet] $port]} {
        return 1
      }
    }
  }
  return 0
}

proc run_checks {} {
  global env
  global target_utilization utilization_window target_aspect aspect_window target_channel most_channel
  global target_pair_channel target_top_layer target_chain_max target_chains tolerance target_spare_reach
  global outline column target_die_area

  foreach lef $env(CHECK_LEFS) {
    read_lef $lef
  }
  read_def $env(CHECK_DEF)
  source $env(CHECK_PROCS)
  uplevel #0 [list source $env(CHECK_SPARES)]
  uplevel #0 [list source $env(CHECK_CONFIG)]
  foreach name {fp_utilization fp_aspect lane_channel pair_channel route_top pin_layer_side pin_layer_north scan_chains scan_max_length
                port_strip lane_pin_edge lane_pin_layer pins_west pins_east pins_north} {
    upvar #0 $name $name
  }
  if {$outline ni {"" column}} {
    error "no targets for the outline $outline"
  }

  set block [ord::get_db_block]
  lassign [box_um [$block getCoreArea]] core_left core_bottom core_right core_top
  lassign [box_um [$block getDieArea]] die_left die_bottom die_right die_top

  # --------------------------------------------------------------------------
  # Settings
  # --------------------------------------------------------------------------
  verdict settings/utilization [expr {abs($fp_utilization - $target_utilization) < 0.005}] "flow aims at $fp_utilization"
  set flow_aspect [expr {$column ? 1.0 / $fp_aspect : $fp_aspect}]
  verdict settings/aspect [expr {abs($flow_aspect - $target_aspect) < 0.005}] \
    "flow aims at [expr {$column ? [format "%.2f, height over width" $flow_aspect] : $fp_aspect}]"
  verdict settings/channel [expr {abs($lane_channel - $target_channel) < 0.005}] "partition channel $lane_channel um"
  verdict settings/top_layer [expr {$route_top eq $target_top_layer}] "signal routing up to $route_top"
  verdict settings/chains [expr {[join $scan_chains] eq $target_chains && $scan_max_length <= $target_chain_max}] \
    "chains $scan_chains, at most $scan_max_length flops"

  # --------------------------------------------------------------------------
  # Outline
  # --------------------------------------------------------------------------
  set cell_area 0.0
  set macro_area 0.0
  set lanes {}
  set srams {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    # Filler cells of the routed layout take no part in utilization
    if {[$master getType] eq "CORE_SPACER"} continue
    if {[$master getName] eq "fxr_lane"} {
      dict set lanes [$inst getName] $inst
    } elseif {[$master getName] eq "fakeregfile_128x64"} {
      regexp {^(u_(?:deskew|reasm)\d)[./]u_ram(\d)} [$inst getName] -> owner half
      dict set srams $owner $half $inst
    }
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + [fxr::master_area_um2 $master]}]
    } elseif {![spare_is_cell $inst]} {
      set cell_area [expr {$cell_area + [fxr::master_area_um2 $master]}]
    }
  }
  set core_width  [expr {$core_right - $core_left}]
  set core_height [expr {$core_top - $core_bottom}]
  set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
  verdict outline/utilization [expr {abs($utilization - $target_utilization) <= $utilization_window}] \
    [format "%.1f%% of the core (%.1f%% plus or minus %.0f)" [expr {100 * $utilization}] \
      [expr {100 * $target_utilization}] [expr {100 * $utilization_window}]]
  if {$column} {
    set aspect   [expr {$core_height / $core_width}]
    set die_area [expr {($die_right - $die_left) * ($die_top - $die_bottom)}]
    verdict outline/aspect [expr {abs($aspect - $target_aspect) <= $aspect_window}] \
      [format "core %.1f x %.1f um, %.2f times as tall as wide (%.1f to %.1f)" $core_width $core_height $aspect \
        [expr {$target_aspect - $aspect_window}] [expr {$target_aspect + $aspect_window}]]
    verdict outline/die_area [expr {$die_area <= $target_die_area}] \
      [format "die %.1f x %.1f um, %.0f um2 (at most %.0f)" [expr {$die_right - $die_left}] [expr {$die_top - $die_bottom}] \
        $die_area $target_die_area]
  } else {
    verdict outline/aspect [expr {abs($core_width / $core_height - $target_aspect) <= $aspect_window}] \
      [format "core %.1f x %.1f um, %.2f:1" $core_width $core_height [expr {$core_width / $core_height}]]
  }

  # --------------------------------------------------------------------------
  # Partitions
  # --------------------------------------------------------------------------
  verdict partitions/count [expr {[dict size $lanes] == 4}] "[dict size $lanes] of 4"
  if {[dict size $lanes] != 4} {
    return
  }
  set previous_bottom $core_top
  set previous_right  $core_left
  set column_left ""
  set row_bottom  ""
  set channels {}
  foreach lane {0 1 2 3} {
    set inst [dict get $lanes u_lane$lane]
    lassign [box_um [$inst getBBox]] left bottom right top
    if {$column} {
      # Side by side on the port strip along the south edge, u_lane0 west
      set row_ok [expr {($row_bottom eq "" || abs($bottom - $row_bottom) < $tolerance)
                        && $bottom - $core_bottom <= $port_strip + $tolerance}]
      set row_bottom $bottom
      verdict partitions/u_lane$lane [expr {$row_ok && $left >= $previous_right - $tolerance && [$inst getOrient] eq "R0"}] \
        [format "at (%.2f, %.2f), %s, %.2f um above the core's south edge (at most %.2f)" \
          $left $bottom [$inst getOrient] [expr {$bottom - $core_bottom}] $port_strip]
      if {$lane > 0} {
        lappend channels [expr {$left - $previous_right}]
      }
      set previous_right $right
    } else {
      set column_ok [expr {$column_left eq "" || abs($left - $column_left) < $tolerance}]
      set column_left $left
      verdict partitions/u_lane$lane [expr {$column_ok && $top <= $previous_bottom + $tolerance && [$inst getOrient] eq "R0"}] \
        [format "at (%.2f, %.2f), %s" $left $bottom [$inst getOrient]]
      if {$lane > 0} {
        lappend channels [expr {$previous_bottom - $top}]
      }
      set previous_bottom $bottom
    }
    set lane_box($lane) [list $left $bottom $right $top]
  }
  # Channels are whole rows, so the plan's 8 um comes out at up to one row
  # more. From the clock tree stage on, each macro stands up to half a track
  # pitch (48 nm) off its row to put its pins on the M4 tracks, so routed
  # channels may differ by one pitch. In the column outline the partition
  # origins stand on a grid of 0.108 um, which the same window holds.
  set track_pitch 0.048
  set channel_ok [expr {[tcl::mathfunc::max {*}$channels] - [tcl::mathfunc::min {*}$channels] < $track_pitch + 0.005}]
  foreach gap $channels {
    set channel_ok [expr {$channel_ok && $gap >= $target_channel - 0.01 && $gap < $target_channel + 0.28 && $gap <= $most_channel}]
  }
  verdict partitions/channels $channel_ok "[join [lmap gap $channels { format %.2f $gap }] {, }] um"

  # Keep-outs: a blockage over every channel, and no cell in any
  set blocked 0
  set intruders 0
  foreach lane {1 2 3} {
    lassign $lane_box([expr {$lane - 1}]) first_left first_bottom first_right first_top
    lassign $lane_box($lane) next_left next_bottom next_right next_top
    if {$column} {
      set left   $first_right
      set right  $next_left
      set bottom [expr {max($first_bottom, $next_bottom)}]
      set top    [expr {min($first_top, $next_top)}]
    } else {
      set left   $first_left
      set right  $first_right
      set bottom $next_top
      set top    $first_bottom
    }
    foreach blockage [$block getBlockages] {
      lassign [box_um [$blockage getBBox]] b_left b_bottom b_right b_top
      if {$b_left <= $left + $tolerance && $b_right >= $right - $tolerance && $b_bottom <= $bottom + $tolerance && $b_top >= $top - $tolerance} {
        incr blocked
        break
      }
    }
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} continue
      lassign [box_um [$inst getBBox]] c_left c_bottom c_right c_top
      if {$c_right > $left && $c_left < $right && $c_top > $bottom && $c_bottom < $top} {
        incr intruders
      }
    }
  }
  verdict partitions/keepouts [expr {$blocked == 3 && $intruders == 0}] "$blocked of 3 channels blocked, $intruders cells inside"

  # --------------------------------------------------------------------------
  # SRAMs
  # --------------------------------------------------------------------------
  set pairs 0
  foreach owner [lsort [dict keys $srams]] {
    set west [dict get $srams $owner 0]
    set east [dict get $srams $owner 1]
    lassign [box_um [$west getBBox]] w_left w_bottom w_right w_top
    lassign [box_um [$east getBBox]] e_left e_bottom e_right e_top
    set facing [expr {[$west getOrient] eq "MY" && [$east getOrient] eq "R0" && abs($w_bottom - $e_bottom) < $tolerance}]
    set channel [expr {$e_left - $w_right}]
    set centre [expr {($w_bottom + $w_top) / 2}]
    regexp {u_(deskew|reasm)(\d)} $owner -> kind index
    if {$column && $kind eq "deskew"} {
      lassign $lane_box($index) l_left l_bottom l_right l_top
      set middle [expr {($w_left + $e_right) / 2}]
      set placed [expr {$w_bottom >= $l_top && $middle > $l_left && $middle < $l_right}]
      set where "north of u_lane$index over its width"
    } elseif {$column} {
      set band_left [expr {$core_left + $index * $core_width / 4}]
      set middle [expr {($w_left + $e_right) / 2}]
      set placed [expr {$middle > $band_left && $middle < $band_left + $core_width / 4
                        && $core_top - max($w_top, $e_top) < 0.1 * $core_height}]
      set where "in band $index near the north edge"
    } elseif {$kind eq "deskew"} {
      lassign $lane_box($index) l_left l_bottom l_right l_top
      set placed [expr {$w_left >= $l_right && $centre > $l_bottom && $centre < $l_top}]
      set where "east of u_lane$index at its height"
    } else {
      set band_top [expr {$core_top - $index * $core_height / 4}]
      set band_bottom [expr {$band_top - $core_height / 4}]
      set placed [expr {$centre > $band_bottom && $centre < $band_top && $core_right - $e_right < 0.1 * $core_width}]
      set where "in band $index near the east edge"
    }
    set ok [expr {$facing && abs($channel - $target_pair_channel) < 0.1 && $placed}]
    verdict srams/$owner $ok [format "%s %s, %s %s, channel %.2f um, %s" \
      [[$west getMaster] getName] [$west getOrient] [[$east getMaster] getName] [$east getOrient] $channel $where]
    incr pairs
  }
  verdict srams/count [expr {$pairs == 8}] "$pairs of 8 pairs"

  # --------------------------------------------------------------------------
  # Pins
  # --------------------------------------------------------------------------
  set misplaced {}
  set lane_pins 0
  if {$column} {
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[$bterm getSigType] in {POWER GROUND}} continue
      lassign [box_um [$bterm getBBox]] left bottom right top
      set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
      set x [expr {($left + $right) / 2}]
      if {[regexp {^(?:lane(\d)_|lclk(\d)$|lrst(\d)_n$)} $name -> a b c]} {
        set lane "$a$b$c"
        set ok [expr {$lane_pin_edge eq "south" && $bottom <= $die_bottom + $tolerance && $layer eq $lane_pin_layer}]
        # Every partition pin that the port feeds stands straight above it
        set inside [partition_loads [$bterm getNet]]
        if {![llength $inside]} {
          set ok 0
        }
        foreach iterm $inside {
          set pin_box [[$iterm getMTerm] getBBox]
          set pin_x [expr {[lindex $lane_box($lane) 0] + [fxr::um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]}]
          set ok [expr {$ok && [[$iterm getInst] getName] eq "u_lane$lane" && abs($pin_x - $x) < 0.1}]
        }
        incr lane_pins
      } elseif {[regexp {^slice(\d)_} $name -> slice]} {
        set band_left [expr {$core_left + $slice * $core_width / 4}]
        set ok [expr {$top >= $die_top - $tolerance && $x >= $band_left && $x <= $band_left + $core_width / 4
                      && $layer eq $pin_layer_north}]
      } elseif {[regexp {^h} $name]} {
        set ok [expr {$right >= $die_right - $tolerance && $layer eq $pin_layer_side}]
      } elseif {$name in $pins_west} {
        set ok [expr {$left <= $die_left + $tolerance && $layer eq $pin_layer_side}]
      } elseif {$name in $pins_east} {
        set ok [expr {$right >= $die_right - $tolerance && $layer eq $pin_layer_side}]
      } else {
        set ok 0
      }
      if {!$ok} {
        lappend misplaced $name
      }
    }
    verdict pins/sides [expr {[llength $misplaced] == 0}] \
      "lane pins south under their partition pin ($lane_pins), slices north in their bands, AHB-Lite east, the others on the edge that lists them; misplaced: [llength $misplaced] [lrange $misplaced 0 4]"
  } else {
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[$bterm getSigType] in {POWER GROUND}} continue
      lassign [box_um [$bterm getBBox]] left bottom right top
      set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
      set layer [$layer getName]
      set y [expr {($bottom + $top) / 2}]
      if {[regexp {^(?:lane(\d)_|lclk(\d)$|lrst(\d)_n$)} $name -> a b c]} {
        set lane "$a$b$c"
        set ok [expr {$left <= $die_left + $tolerance && $layer eq $pin_layer_side}]
        # Every partition pin that the port feeds, directly or through its buffers
        set inside [partition_loads [$bterm getNet]]
        if {![llength $inside]} {
          set ok 0
        }
        foreach iterm $inside {
          set pin_box [[$iterm getMTerm] getBBox]
          set pin_y [expr {[lindex $lane_box($lane) 1] + [fxr::um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]}]
          set ok [expr {$ok && [[$iterm getInst] getName] eq "u_lane$lane" && abs($pin_y - $y) < 0.1}]
        }
        incr lane_pins
      } elseif {[regexp {^slice(\d)_} $name -> slice]} {
        set band_top [expr {$core_top - $slice * $core_height / 4}]
        set ok [expr {$right >= $die_right - $tolerance && $y <= $band_top && $y >= $band_top - $core_height / 4 && $layer eq $pin_layer_side}]
      } else {
        set ok [expr {$top >= $die_top - $tolerance && $left > [lindex $lane_box(0) 2] && $layer eq $pin_layer_north}]
      }
      if {!$ok} {
        lappend misplaced $name
      }
    }
    verdict pins/sides [expr {[llength $misplaced] == 0}] \
      "lane pins west beside their partition pin ($lane_pins), slices east in their bands, the rest north; misplaced: [llength $misplaced] [lrange $misplaced 0 4]"
  }

  # --------------------------------------------------------------------------
  # Routing layers
  # --------------------------------------------------------------------------
  set high {}
  set routed 0
  set top_level [[[ord::get_db_tech] findLayer $target_top_layer] getRoutingLevel]
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr routed
    if {[wire_top_level $wire $decoder] > $top_level} {
      lappend high [$net getName]
    }
  }
  verdict routing/top_layer [expr {[llength $high] == 0}] \
    "[llength $high] of $routed routed signal nets above $target_top_layer [lrange $high 0 4]"

  # --------------------------------------------------------------------------
  # Scan chains
  # --------------------------------------------------------------------------
  set on_chain {}
  foreach {chain clock} $target_chains {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set clocks {}
    set seen {}
    while {[set flop [next_flop $net]] ne "" && ![dict exists $seen $flop]} {
      dict set seen $flop 1
      dict set on_chain [$flop getName] 1
      incr length
      dict set clocks [fxr::clock_root $flop] 1
      set net [[$flop findITerm QN] getNet]
      if {$net eq "NULL"} break
    }
    set closed [expr {$net ne "NULL" && [reaches_port $net "scan_out\[$chain\]"]}]
    set ok [expr {$closed && $length > 0 && $length <= $target_chain_max && [dict keys $clocks] eq $clock}]
    verdict scan/chain$chain $ok "$length flops on [join [dict keys $clocks] {, }], [expr {$closed ? {ends at} : {does not reach}}] scan_out\[$chain\]"
  }
  set spare_flops 0
  set spare_on_chain {}
  foreach inst [$block getInsts] {
    if {[spare_is_cell $inst] && [fxr::is_register $inst]} {
      incr spare_flops
      if {[dict exists $on_chain [$inst getName]]} {
        lappend spare_on_chain [$inst getName]
      }
    }
  }
  verdict scan/spares [expr {$spare_flops > 0 && ![llength $spare_on_chain]}] \
    "$spare_flops spare flops, none on a chain; on one: [lrange $spare_on_chain 0 2]"

  # --------------------------------------------------------------------------
  # Spare cells
  # --------------------------------------------------------------------------
  spare_check spares $target_spare_reach
}

if {[catch run_checks message]} {
  verdict run 0 "the check could not finish: $message"
}
puts [expr {$failures ? "CHECK FAIL ($failures)" : "CHECK PASS"}]
exit [expr {$failures ? 1 : 0}]
