# ============================================================================
# check_spares.tcl : spare cell count, wiring and spread
# ============================================================================

# Sourced by a level's floorplan check, whose verdict procedure it calls.
# Spare cells are named spare_NN_KIND, one cluster a number. After a change
# on spare cells, CHECK_USED_SPARES names the change's list of the spares
# that it used, one a line.

set spare_area_low   1.0
set spare_area_high  2.0

# Inputs of a used spare that may stay on a tie, in whole groups: a tied
# AND term leaves the AO21 or AO22 a smaller gate. The flop's scan pins
# must stay tied, which keeps a used flop off the chains.
set spare_tie_allowed {
  and_or {{A1 A2} {B}}
  mux    {{A1 A2} {B1 B2}}
}
set spare_tie_required {
  flop   {SE SI}
}

proc spare_is_cell {inst} {
  return [regexp {^spare_[0-9]+_} [$inst getName]]
}

proc spare_used_list {} {
  if {![info exists ::env(CHECK_USED_SPARES)] || $::env(CHECK_USED_SPARES) eq ""} {
    return {}
  }
  set file [open $::env(CHECK_USED_SPARES)]
  set names {}
  foreach line [split [read $file] \n] {
    if {[string trim $line] ne ""} {
      lappend names [string trim $line]
    }
  }
  close $file
  return $names
}

# A tie cell's output, or a net that nothing drives, holds no design signal
proc spare_net_tied {net} {
  set driver [fxr::net_driver $net]
  if {[lindex $driver 0] eq "port"} {
    return 0
  }
  if {[lindex $driver 0] ne "pin"} {
    return 1
  }
  return [expr {[[[[lindex $driver 1] getInst] getMaster] getType] in {CORE_TIEHIGH CORE_TIELOW}}]
}

# Distance along x plus y from every sample point of the standard-cell area
# to the nearest cell of each kind: per kind, the worst and where it lies
proc spare_reach {block samples by_kind kinds} {
  set worst {}
  foreach kind $kinds {
    set points [expr {[dict exists $by_kind $kind] ? [dict get $by_kind $kind] : {}}]
    set far -1
    set far_at {}
    foreach sample $samples {
      lassign $sample x y
      set nearest ""
      foreach point $points {
        set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
        }
      }
      if {$nearest eq ""} {
        set core [$block getCoreArea]
        set nearest [expr {[$core dx] + [$core dy]}]
      }
      if {$nearest > $far} {
        set far $nearest
        set far_at [list $x $y]
      }
    }
    dict set worst $kind [list $far $far_at]
  }
  return $worst
}

proc spare_check {prefix reach} {
  global spare_area_low spare_area_high spare_tie_allowed spare_tie_required
  upvar #0 spare_cells spare_cells spare_tie spare_tie spare_clock spare_clock fp_row_height fp_row_height

  set block [ord::get_db_block]
  set core  [$block getCoreArea]

  # --------------------------------------------------------------------------
  # Count and area
  # --------------------------------------------------------------------------
  set kinds [concat tie [dict keys $spare_cells]]
  set masters [dict merge [dict create tie $spare_tie] $spare_cells]
  set used_names [spare_used_list]
  set clusters {}
  set used {}
  set spare_area 0.0
  set used_area 0.0
  set design_area 0.0
  set wrong_master {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
    if {![spare_is_cell $inst]} {
      set design_area [expr {$design_area + [fxr::master_area_um2 $master]}]
      continue
    }
    set spare_area [expr {$spare_area + [fxr::master_area_um2 $master]}]
    regexp {^spare_([0-9]+)_(.*)$} [$inst getName] -> number kind
    dict set clusters $number $kind $inst
    if {[$inst getName] in $used_names} {
      dict set used [$inst getName] [list $number $kind $inst]
      set used_area [expr {$used_area + [fxr::master_area_um2 $master]}]
    }
    if {![dict exists $masters $kind] || [dict get $masters $kind] ne [$master getName]} {
      lappend wrong_master [$inst getName]
    }
  }
  set partial {}
  dict for {number members} $clusters {
    if {[lsort [dict keys $members]] ne [lsort $kinds]} {
      lappend partial spare_$number
    }
  }
  set unknown {}
  foreach name $used_names {
    if {![dict exists $used $name]} {
      lappend unknown $name
    }
  }
  set share [expr {$design_area > 0 ? 100.0 * $spare_area / $design_area : 0}]
  set cells [expr {[dict size $clusters] * [llength $kinds]}]
  verdict $prefix/count [expr {[dict size $clusters] > 0 && ![llength $partial] && ![llength $wrong_master]
                               && ![llength $unknown] && $share >= $spare_area_low && $share <= $spare_area_high}] \
    [format "%d clusters of %d cells, %.1f um2, %.2f%% of %.1f um2 of design cells (%.0f%% to %.0f%%); used %d (%.1f um2), left %d (%.1f um2); incomplete: %s; wrong cell: %s; listed but no spare: %s" \
      [dict size $clusters] [llength $kinds] $spare_area $share $design_area $spare_area_low $spare_area_high \
      [dict size $used] $used_area [expr {$cells - [dict size $used]}] [expr {$spare_area - $used_area}] \
      [lrange $partial 0 2] [lrange $wrong_master 0 2] [lrange $unknown 0 2]]

  # --------------------------------------------------------------------------
  # Wiring of the unused spares
  # --------------------------------------------------------------------------
  # Inputs on the cluster's tie or on the pair wiring inside it, the clock
  # pins on a clock port unless they are tied, and no output reaching a
  # design cell or, but for the tie, a used spare
  set faults {}
  set clocks {}
  dict for {number members} $clusters {
    set tie [expr {[dict exists $members tie] ? [dict get $members tie] : ""}]
    foreach inst [dict values $members] {
      if {[dict exists $used [$inst getName]]} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {$net eq "NULL"} {
          if {[$iterm isInputSignal]} {
            lappend faults "[$inst getName]/$pin open"
          }
          continue
        }
        if {$pin eq "CLK" && $spare_clock eq "tree"} {
          set root [fxr::clock_root $inst]
          if {$root eq ""} {
            lappend faults "[$inst getName]/CLK without clock"
          }
          dict incr clocks $root
          continue
        }
        foreach other [$net getITerms] {
          set name [[$other getInst] getName]
          if {![string match "spare_${number}_*" $name]
              || ([dict exists $used $name] && [$iterm isOutputSignal] && $inst ne $tie)} {
            lappend faults "[$inst getName]/$pin: [$net getName] leaves the cluster"
            break
          }
        }
        if {[llength [$net getBTerms]]} {
          lappend faults "[$net getName] reaches a port"
        }
      }
    }
  }
  verdict $prefix/wiring [expr {[dict size $clusters] > 0 && ![llength $faults]}] \
    "unused spares; clock pins [expr {$spare_clock eq "tree" ? "on [join [lmap {clock count} $clocks { format "%s (%d)" $clock $count }] {, }]" : "tied"}]; faults: [lrange $faults 0 2]"

  # --------------------------------------------------------------------------
  # Wiring of the used spares
  # --------------------------------------------------------------------------
  # Every input on a net that a design cell, a used spare or a port drives,
  # but for the tied groups allowed above, a clock pin on a clock port, and
  # every output read
  set faults {}
  set allowed_ties {}
  dict for {name entry} $used {
    lassign $entry number kind inst
    set tied {}
    set live 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isOutputSignal]} {
        set loads 0
        if {$net ne "NULL"} {
          foreach other [$net getITerms] {
            if {[$other isInputSignal]} {
              incr loads
            }
          }
          incr loads [llength [$net getBTerms]]
        }
        if {!$loads} {
          lappend faults "$name/$pin drives nothing"
        }
        continue
      }
      if {$net eq "NULL"} {
        lappend faults "$name/$pin open"
        continue
      }
      if {[spare_net_tied $net]} {
        lappend tied $pin
        continue
      }
      set driver [fxr::net_driver $net]
      if {[lindex $driver 0] eq "pin"} {
        set source [[lindex $driver 1] getInst]
        if {[spare_is_cell $source] && ![dict exists $used [$source getName]]} {
          lappend faults "$name/$pin on an unused spare"
          continue
        }
      }
      if {$pin eq "CLK" && [fxr::clock_root $inst] eq ""} {
        lappend faults "$name/CLK without clock"
        continue
      }
      incr live
    }
    set required [expr {[dict exists $spare_tie_required $kind] ? [dict get $spare_tie_required $kind] : {}}]
    foreach pin $required {
      if {$pin ni $tied} {
        lappend faults "$name/$pin leaves the tie"
      }
    }
    set free {}
    foreach pin $tied {
      if {$pin ni $required} {
        lappend free $pin
      }
    }
    set groups [expr {[dict exists $spare_tie_allowed $kind] ? [dict get $spare_tie_allowed $kind] : {}}]
    foreach group $groups {
      set whole 1
      foreach pin $group {
        if {$pin ni $free} {
          set whole 0
        }
      }
      if {!$whole} continue
      set rest {}
      foreach pin $free {
        if {$pin ni $group} {
          lappend rest $pin
        }
      }
      set free $rest
      lappend allowed_ties "$name [join $group /]"
    }
    foreach pin $free {
      lappend faults "$name/$pin tied"
    }
    if {!$live} {
      lappend faults "$name has no design input"
    }
    if {[llength $required]} {
      lappend allowed_ties "$name [join $required /]"
    }
  }
  verdict $prefix/used [expr {![llength $faults]}] \
    "[dict size $used] used spares held to be wired to the design; tied as allowed: [join $allowed_ties {, }]; faults: [lrange $faults 0 4]"

  # --------------------------------------------------------------------------
  # Spread
  # --------------------------------------------------------------------------
  # The standard-cell area is sampled every eight rows, and the distance to
  # the nearest cell of each kind is taken along x plus y. The figure adds
  # one sample step to the worst sample, which bounds any point between.
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set holes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      set box [$inst getBBox]
      lappend holes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend holes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set by_kind {}
  set left_by_kind {}
  set used_points {}
  dict for {number members} $clusters {
    dict for {kind inst} $members {
      set box [$inst getBBox]
      set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      dict lappend by_kind $kind $point
      if {[dict exists $used [$inst getName]]} {
        lappend used_points [list {*}$point spare_$number]
      } else {
        dict lappend left_by_kind $kind $point
      }
    }
  }

  set step    [fxr::dbu [expr {8 * $fp_row_height}]]
  set samples {}
  for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax]} {incr y $step} {
    for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
      set in_row 0
      foreach box $rows {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
          set in_row 1
          break
        }
      }
      if {!$in_row} continue
      set in_hole 0
      foreach box $holes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
          set in_hole 1
          break
        }
      }
      if {$in_hole} continue
      lappend samples [list $x $y]
    }
  }

  # Every spare cell as placed
  set worst 0
  set worst_at {}
  set worst_kind ""
  dict for {kind figure} [spare_reach $block $samples $by_kind $kinds] {
    lassign $figure far far_at
    if {$far > $worst} {
      lassign $figure worst worst_at
      set worst_kind $kind
    }
  }
  set bound [expr {[fxr::um $worst] + [fxr::um $step]}]
  verdict $prefix/spread [expr {[llength $samples] > 0 && $bound <= $reach}] \
    [format "every point of the standard-cell area within %.1f um (x plus y) of a spare of each kind, at most %.1f; farthest %s at %s, %d samples" \
      $bound $reach $worst_kind [join [lmap value $worst_at { format %.1f [fxr::um $value] }] ,] [llength $samples]]

  # Spares left for the next change. Around a used cluster the reach may
  # pass the limit; each such kind is reported with its farthest point and
  # the used cluster nearest to it.
  if {[dict size $used]} {
    set worst 0
    set worst_kind ""
    set beyond {}
    dict for {kind figure} [spare_reach $block $samples $left_by_kind $kinds] {
      lassign $figure far far_at
      set kind_bound [expr {[fxr::um $far] + [fxr::um $step]}]
      if {$far > $worst} {
        set worst $far
        set worst_kind $kind
      }
      if {$kind_bound <= $reach} continue
      set near ""
      set near_distance ""
      foreach point $used_points {
        lassign $point ux uy cluster
        set distance [expr {abs($ux - [lindex $far_at 0]) + abs($uy - [lindex $far_at 1])}]
        if {$near_distance eq "" || $distance < $near_distance} {
          set near $cluster
          set near_distance $distance
        }
      }
      lappend beyond [format "%s %.1f um at %s, %.1f um from used %s" $kind $kind_bound \
        [join [lmap value $far_at { format %.1f [fxr::um $value] }] ,] [fxr::um $near_distance] $near]
    }
    verdict $prefix/reach_left 1 \
      [format "unused spares: every point within %.1f um of one of each kind (farthest %s); over %.1f um: %s; report only" \
        [expr {[fxr::um $worst] + [fxr::um $step]}] $worst_kind $reach \
        [expr {[llength $beyond] ? [join $beyond {; }] : "none"}]]
  }

  if {$spare_clock eq "tie"} {
    spare_leaves $prefix $clusters
  }
}

# ----------------------------------------------------------------------------
# Ungated leaves near each cluster
# ----------------------------------------------------------------------------
# Where the clock pins are tied, a change wires the spare flop to a leaf net
# that drives register clock pins and hangs on the clock port through
# buffers and inverters alone. Every clock port whose tree reaches a
# register of this level is listed, with the nearest such leaf to each
# cluster's spare flop (x plus y to any pin of the net). A report, no bound.
proc spare_leaves {prefix clusters} {
  set block [ord::get_db_block]

  # Clock trees
  # Leaves are nets with a register clock pin, ungated when no clock gate
  # stands between them and the port.
  set leaves {}
  set clocks {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
    set port  [$bterm getName]
    set front [list [list [$bterm getNet] 0]]
    set seen  {}
    set registers 0
    while {[llength $front]} {
      set next {}
      foreach entry $front {
        lassign $entry net gated
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set leaf 0
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} continue
          set inst [$iterm getInst]
          set pin  [[$iterm getMTerm] getName]
          if {[spare_is_cell $inst]} continue
          if {[fxr::is_register $inst] && $pin eq "CLK"} {
            incr registers
            set leaf 1
          } elseif {[fxr::is_clock_gate $inst] && $pin eq "CLK"} {
            set out [[$inst findITerm GCLK] getNet]
            if {$out ne "NULL"} { lappend next [list $out 1] }
          } elseif {[fxr::is_repeater $inst] && $pin eq "A"} {
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL"} { lappend next [list $out $gated] }
          }
        }
        if {$leaf && !$gated} {
          dict lappend leaves $port $net
        }
      }
      set front $next
    }
    if {$registers} {
      lappend clocks $port
    }
  }

  # Pins of each ungated leaf
  set points {}
  foreach port $clocks {
    if {![dict exists $leaves $port]} continue
    foreach net [dict get $leaves $port] {
      set xy {}
      foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend xy [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xy [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
      dict lappend points $port [list [$net getName] $xy]
    }
  }

  # Nearest leaf to each spare flop
  puts [format "      %-9s %-10s %-32s %8s" cluster clock "nearest ungated leaf" "um"]
  set missing {}
  set largest {}
  foreach number [lsort [dict keys $clusters]] {
    set members [dict get $clusters $number]
    if {![dict exists $members flop]} {
      lappend missing "spare_$number without flop"
      continue
    }
    set box [[[dict get $members flop] findITerm CLK] getBBox]
    set fx  [expr {([$box xMin] + [$box xMax]) / 2}]
    set fy  [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach port $clocks {
      set best ""
      set best_net ""
      foreach entry [expr {[dict exists $points $port] ? [dict get $points $port] : {}}] {
        lassign $entry name xy
        foreach point $xy {
          set distance [expr {abs([lindex $point 0] - $fx) + abs([lindex $point 1] - $fy)}]
          if {$best eq "" || $distance < $best} {
            set best $distance
            set best_net $name
          }
        }
      }
      if {$best eq ""} {
        lappend missing "spare_$number $port"
        continue
      }
      puts [format "      %-9s %-10s %-32s %8.1f" spare_$number $port $best_net [fxr::um $best]]
      if {![dict exists $largest $port] || [fxr::um $best] > [lindex [dict get $largest $port] 0]} {
        dict set largest $port [list [fxr::um $best] spare_$number]
      }
    }
  }
  set summary {}
  dict for {port figure} $largest {
    lappend summary [format "%s %.1f um (%s)" $port {*}$figure]
  }
  verdict $prefix/leaves [expr {[llength $clocks] > 0 && [dict size $clusters] > 0 && ![llength $missing]}] \
    "nearest ungated leaf of [join $clocks {, }] listed for [dict size $clusters] clusters, largest [join $summary {, }], report only; missing: [lrange $missing 0 2]"
}
