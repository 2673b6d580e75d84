# ============================================================================
# check_spares.tcl : spare cell count, wiring and spread
# ============================================================================

# Sourced by a level's floorplan check, whose verdict procedure it calls.
# Spare cells are named spare_NN_KIND, one cluster a number.

set spare_area_low   1.0
set spare_area_high  2.0

proc spare_is_cell {inst} {
  return [regexp {^spare_[0-9]+_} [$inst getName]]
}

proc spare_check {prefix reach} {
  global spare_area_low spare_area_high
  upvar #0 spare_cells spare_cells spare_tie spare_tie spare_clock spare_clock fp_row_height fp_row_height

  set block [ord::get_db_block]
  set core  [$block getCoreArea]

  # --------------------------------------------------------------------------
  # Count and area
  # --------------------------------------------------------------------------
  set kinds [concat tie [dict keys $spare_cells]]
  set masters [dict merge [dict create tie $spare_tie] $spare_cells]
  set clusters {}
  set spare_area 0.0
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
  set share [expr {$design_area > 0 ? 100.0 * $spare_area / $design_area : 0}]
  verdict $prefix/count [expr {[dict size $clusters] > 0 && ![llength $partial] && ![llength $wrong_master]
                               && $share >= $spare_area_low && $share <= $spare_area_high}] \
    [format "%d clusters of %d cells, %.1f um2, %.2f%% of %.1f um2 of design cells (%.0f%% to %.0f%%); incomplete: %s; wrong cell: %s" \
      [dict size $clusters] [llength $kinds] $spare_area $share $design_area $spare_area_low $spare_area_high \
      [lrange $partial 0 2] [lrange $wrong_master 0 2]]

  # --------------------------------------------------------------------------
  # Wiring
  # --------------------------------------------------------------------------
  # Inputs on the cluster's tie or on the pair wiring inside it, the clock
  # pins on a clock port unless they are tied, and no output reaching a
  # design cell
  set faults {}
  set clocks {}
  dict for {number members} $clusters {
    foreach inst [dict values $members] {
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
          if {![spare_is_cell [$other getInst]] || ![string match "spare_${number}_*" [[$other getInst] getName]]} {
            lappend faults "[$net getName] leaves the cluster"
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
    "clock pins [expr {$spare_clock eq "tree" ? "on [join [lmap {clock count} $clocks { format "%s (%d)" $clock $count }] {, }]" : "tied"}]; faults: [lrange $faults 0 2]"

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
  dict for {number members} $clusters {
    dict for {kind inst} $members {
      set box [$inst getBBox]
      dict lappend by_kind $kind [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }

  set step    [fxr::dbu [expr {8 * $fp_row_height}]]
  set samples 0
  set worst   0
  set worst_at {}
  set worst_kind ""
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
      incr samples
      foreach kind $kinds {
        set nearest ""
        foreach point [expr {[dict exists $by_kind $kind] ? [dict get $by_kind $kind] : {}}] {
          set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
          if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
          }
        }
        if {$nearest eq ""} {
          set nearest [expr {[$core dx] + [$core dy]}]
        }
        if {$nearest > $worst} {
          set worst $nearest
          set worst_at [list [fxr::um $x] [fxr::um $y]]
          set worst_kind $kind
        }
      }
    }
  }
  set bound [expr {[fxr::um $worst] + [fxr::um $step]}]
  verdict $prefix/spread [expr {$samples > 0 && $bound <= $reach}] \
    [format "every point of the standard-cell area within %.1f um (x plus y) of a spare of each kind, at most %.1f; farthest %s at %s, %d samples" \
      $bound $reach $worst_kind [join [lmap value $worst_at { format %.1f $value }] ,] $samples]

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
