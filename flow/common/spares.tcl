# ============================================================================
# spares.tcl : spare cell clusters after global placement
# ============================================================================

# Needs from the block's settings: spare_cells, spare_tie, spare_pitch,
# spare_clock.

set block [ord::get_db_block]
set db    [ord::get_db]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Standard-cell area
# ----------------------------------------------------------------------------
# Rows, less the macros and placement blockages that stand on them. Rows
# are kept by their index from the core's foot, for a quick look-up.
set row_height [fxr::dbu $fp_row_height]
set spare_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend spare_rows [expr {([$box yMin] - [$core yMin]) / $row_height}] [list [$box xMin] [$box xMax]]
}
set spare_holes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend spare_holes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend spare_holes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc spare_inside {boxes x y} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

proc spare_free {x y} {
  set index [expr {($y - [$::core yMin]) / $::row_height}]
  if {![dict exists $::spare_rows $index]} {
    return 0
  }
  foreach span [dict get $::spare_rows $index] {
    if {$x >= [lindex $span 0] && $x < [lindex $span 1]} {
      return [expr {![spare_inside $::spare_holes $x $y]}]
    }
  }
  return 0
}

# The free point nearest to a grid point, searched in rings of one row
# height out to half a pitch; empty if there is none.
proc spare_nearest_free {x y reach} {
  set step $::row_height
  if {[spare_free $x $y]} {
    return [list $x $y]
  }
  for {set ring $step} {$ring <= $reach} {incr ring $step} {
    for {set dx -$ring} {$dx <= $ring} {incr dx $step} {
      foreach dy [list [expr {$ring - abs($dx)}] [expr {abs($dx) - $ring}]] {
        if {[spare_free [expr {$x + $dx}] [expr {$y + $dy}]]} {
          return [list [expr {$x + $dx}] [expr {$y + $dy}]]
        }
      }
    }
  }
  return {}
}

# ----------------------------------------------------------------------------
# Cluster sites
# ----------------------------------------------------------------------------
# One grid point a pitch; a point on a macro or blockage moves to the
# nearest free point, and is dropped if another cluster already covers it.
lassign $spare_pitch pitch_x pitch_y
set columns [expr {max(1, round([fxr::um [$core dx]] / $pitch_x))}]
set lines   [expr {max(1, round([fxr::um [$core dy]] / $pitch_y))}]
set step_x  [expr {double([$core dx]) / $columns}]
set step_y  [expr {double([$core dy]) / $lines}]
set reach   [expr {round(min($step_x, $step_y) / 2)}]

set on_grid {}
set moved   {}
for {set j 0} {$j < $lines} {incr j} {
  for {set i 0} {$i < $columns} {incr i} {
    set x [expr {round([$core xMin] + ($i + 0.5) * $step_x)}]
    set y [expr {round([$core yMin] + ($j + 0.5) * $step_y)}]
    if {[spare_free $x $y]} {
      lappend on_grid [list $x $y]
    } else {
      set point [spare_nearest_free $x $y $reach]
      if {[llength $point]} {
        lappend moved $point
      }
    }
  }
}
set sites $on_grid
foreach point $moved {
  lassign $point x y
  set covered 0
  foreach site $sites {
    if {abs([lindex $site 0] - $x) + abs([lindex $site 1] - $y) < $reach} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend sites $point
  }
}

# ----------------------------------------------------------------------------
# Clock of each cluster
# ----------------------------------------------------------------------------
# With spare_clock at tree, the spare flop and clock gate hang on the clock
# port of the nearest design register, so that the tree builder gives them
# a leaf of the logic around them and a change there needs no clock wire
# of its own. At tie, their clock pins are tied low with the other inputs.
# A cluster inside a fenced region takes its clock from that region's
# registers alone, and one outside from registers outside every region,
# since the cluster's cells join the region that holds it.
set registers {}
foreach inst [$block getInsts] {
  if {[fxr::is_register $inst]} {
    set group [$inst getGroup]
    lappend registers [list {*}[$inst getLocation] $inst [expr {$group eq "NULL" ? "" : $group}]]
  }
}

proc spare_clock_net {block registers x y group} {
  set order {}
  foreach register $registers {
    lassign $register rx ry inst register_group
    if {$register_group eq $group} {
      lappend order [list [expr {abs($rx - $x) + abs($ry - $y)}] $inst]
    }
  }
  foreach pair [lrange [lsort -integer -index 0 $order] 0 63] {
    set root [fxr::clock_root [lindex $pair 1]]
    if {$root ne ""} {
      return [[$block findBTerm $root] getNet]
    }
  }
  error "spares: no clocked register near [fxr::um $x] [fxr::um $y]"
}

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------
# Every input is tied low through the cluster's own tie cell. The mux is an
# AO22 with its select inverter, and the flop takes its synchronous reset
# through the AND gate ahead of its D pin, as synthesis builds the design's
# registers; both pairs come wired.
set regions {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend regions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex [$region getGroups] 0]]
  }
}

proc spare_net {block name} {
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
  return $net
}

set index      0
set clusters   {}
foreach site $sites {
  lassign $site x y
  set prefix [format "spare_%02d" $index]
  set cell   {}
  set group  ""
  foreach region $regions {
    lassign $region x0 y0 x1 y1 region_group
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set group $region_group
    }
  }
  set clock  ""
  if {$spare_clock eq "tree"} {
    set clock [spare_clock_net $block $registers $x $y $group]
  }

  set tie  [odb::dbInst_create $block [$db findMaster $spare_tie] ${prefix}_tie]
  set low  [spare_net $block ${prefix}_low]
  [$tie findITerm L] connect $low
  set cells [list $tie]
  foreach {kind master} $spare_cells {
    set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$kind]
    dict set cell $kind $inst
    lappend cells $inst
  }

  set select [spare_net $block ${prefix}_select]
  [[dict get $cell mux_select] findITerm Y] connect $select
  [[dict get $cell mux] findITerm B1] connect $select
  set reset [spare_net $block ${prefix}_flop_d]
  [[dict get $cell flop_reset] findITerm Y] connect $reset
  [[dict get $cell flop] findITerm D] connect $reset
  if {$clock ne ""} {
    [[dict get $cell flop] findITerm CLK] connect $clock
    [[dict get $cell clock_gate] findITerm CLK] connect $clock
  }

  foreach inst [lrange $cells 1 end] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
        $iterm connect $low
      }
    }
  }

  # Two rows about the site; detailed placement legalizes them
  set half [expr {[llength $cells] / 2}]
  foreach part [list [lrange $cells 0 [expr {$half - 1}]] [lrange $cells $half end]] \
          offset [list 0 $row_height] {
    set width 0
    foreach inst $part {
      incr width [[$inst getMaster] getWidth]
    }
    set cx [expr {max([$core xMin], min([$core xMax] - $width, $x - $width / 2))}]
    set cy [expr {max([$core yMin], min([$core yMax] - 2 * $row_height, $y + $offset))}]
    foreach inst $part {
      $inst setLocation $cx $cy
      $inst setPlacementStatus PLACED
      incr cx [[$inst getMaster] getWidth]
    }
  }

  # Repair and resizing leave them alone. The flop stays free until its
  # clock tree is built, since the tree builder cannot connect a held cell.
  foreach net [list $low $select $reset] {
    $net setDoNotTouch 1
  }
  foreach inst $cells {
    if {$group ne ""} {
      $group addInst $inst
    }
    if {$inst ne [dict get $cell flop]} {
      $inst setDoNotTouch 1
    }
  }
  lappend clusters [format "%-9s %9.2f %9.2f  %-9s %s" $prefix [fxr::um $x] [fxr::um $y] \
    [expr {$clock ne "" ? [$clock getName] : "tied"}] \
    [expr {$group ne "" ? [$group getName] : "-"}]]
  incr index
}
global_connect

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set area 0.0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    set area [expr {$area + [fxr::master_area_um2 [$inst getMaster]]}]
  }
}
set header [list \
  [format "# %d clusters of %d cells, %.1f um2, grid %d x %d at %.2f x %.2f um" \
    $index [expr {[llength $spare_cells] / 2 + 1}] $area $columns $lines [fxr::um $step_x] [fxr::um $step_y]] \
  "# cluster        x um      y um  clock     region"]
fxr::write_report $env(FLOW_REPORTS)/spares.txt [join [concat $header $clusters] "\n"]
puts [lindex $header 0]
