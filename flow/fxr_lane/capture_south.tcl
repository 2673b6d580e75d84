# ============================================================================
# capture_south.tcl : capture groups by the lane pins, south edge
# ============================================================================

# Sourced by scan.tcl in the column outline, where the lane pins stand on the
# south edge and the lane-clock strip is a band along it. Each lane input's
# group (port buffer, delay units, capture flop, west to east in one row)
# stands in the slot column over its pin, the groups of a column stacked
# row by row from the south edge, so that every input keeps the same short
# path. The FIFO entries and the read multiplexer are left to the placer
# inside the strip.

set capture_flops   [fxr::port_flops $capture_ports]
set capture_buffers [lmap port $capture_ports { fxr::port_buffer $port }]

# Delay units for shift-mode hold
set chain_masters [concat {*}$shift_delay_units]
set chains {}
foreach flop $capture_flops port $capture_ports {
  lappend chains [fxr::insert_delay_chain [get_pins [$flop getName]/D] $chain_masters \
    $shift_inverter_carrier [string map {[ _ ] _} $port]]
}

# ============================================================================
# Rows, taps and straps
# ============================================================================

set rows {}
foreach row [$block getRows] {
  lappend rows [list [lindex [$row getOrigin] 1] $row]
}
set rows [lmap pair [lsort -integer -index 0 $rows] { lindex $pair 1 }]
set core   [$block getCoreArea]
set endcap [[[ord::get_db] findMaster $tap_master] getWidth]
set site_width [fxr::dbu $fp_site_width]

# Taps of each row, by the row's origin
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} {
    set box [$inst getBBox]
    dict lappend taps [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# Upright supply straps, whose via stacks reach down to the rails
set straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getDY] > [$box getDX]} {
        lappend straps [list [$box xMin] [$box xMax]]
      }
    }
  }
}

# Flop pins that the router reaches within a small span (SE runs over
# nearly the whole cell and is left out)
set flop_master [[lindex $capture_flops 0] getMaster]
set flop_width  [$flop_master getWidth]
set pin_spans {}
foreach mterm [$flop_master getMTerms] {
  set box [$mterm getBBox]
  if {[$mterm getSigType] eq "SIGNAL" && [$box getDX] < $flop_width / 2} {
    lappend pin_spans [list [$box xMin] [$box xMax]]
  }
}

proc spans_overlap {x0 x1 spans} {
  foreach span $spans {
    if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} {
      return 1
    }
  }
  return 0
}

# True if a strap's vias would stand over the flop's pins at x
proc flop_blocked {x} {
  global pin_spans straps
  set margin [fxr::dbu 0.05]
  foreach span $pin_spans {
    if {[spans_overlap [expr {$x + [lindex $span 0] - $margin}] [expr {$x + [lindex $span 1] + $margin}] $straps]} {
      return 1
    }
  }
  return 0
}

# ============================================================================
# Slot columns
# ============================================================================

# A group's width, and as many slot columns as fit the core with a gap of
# at least a site between them for taps and strap steps
set group_width [expr {[[[lindex $capture_buffers 0] getMaster] getWidth] + $flop_width}]
foreach inst [lindex $chains 0] {
  incr group_width [[$inst getMaster] getWidth]
}
set span_x0 [expr {[$core xMin] + $endcap}]
set span_x1 [expr {[$core xMax] - $endcap}]
set columns [expr {($span_x1 - $span_x0) / ($group_width + 2 * $site_width)}]
set column_pitch [expr {($span_x1 - $span_x0) / $columns / $site_width * $site_width}]

# Inputs in the order of their pins from west to east, an equal share to
# each column
set order {}
set index 0
foreach port $capture_ports {
  set box [[$block findBTerm $port] getBBox]
  lappend order [list [expr {([$box xMin] + [$box xMax]) / 2}] $index]
  incr index
}
set order [lmap pair [lsort -integer -index 0 $order] { lindex $pair 1 }]
set per_column [expr {int(ceil(double([llength $order]) / $columns))}]

proc place_fixed {inst row x} {
  $inst setOrient [$row getOrient]
  $inst setLocation $x [lindex [$row getOrigin] 1]
  $inst setPlacementStatus FIRM
}

# Each group goes at its column's start, moved east by whole sites until
# it clears the row's taps and no strap stands over its flop's pins
set blocked 0
set rows_used 0
set position -1
foreach index $order {
  incr position
  set column [expr {$position / $per_column}]
  set row_index [expr {$position % $per_column}]
  set row [lindex $rows $row_index]
  set row_y [lindex [$row getOrigin] 1]
  set row_taps [expr {[dict exists $taps $row_y] ? [dict get $taps $row_y] : {}}]
  set base [expr {$span_x0 + $column * $column_pitch}]
  set limit [expr {min($span_x1, $base + $column_pitch) - $group_width}]
  set x $base
  while {$x <= $limit} {
    set flop_x [expr {$x + $group_width - $flop_width}]
    if {![spans_overlap $x [expr {$x + $group_width}] $row_taps] && ![flop_blocked $flop_x]} {
      break
    }
    incr x $site_width
  }
  if {$x > $limit} {
    incr blocked
    set x $base
  }
  set buffer [lindex $capture_buffers $index]
  place_fixed $buffer $row $x
  incr x [[$buffer getMaster] getWidth]
  foreach inst [lreverse [lindex $chains $index]] {
    place_fixed $inst $row $x
    incr x [[$inst getMaster] getWidth]
  }
  place_fixed [lindex $capture_flops $index] $row $x
  set rows_used [expr {max($rows_used, $row_index + 1)}]
}

puts [format "capture groups: %d flops in %d slot columns %.3f um apart over %d rows, %d delay cells" \
  [llength $capture_flops] $columns [fxr::um $column_pitch] $rows_used [llength [concat {*}$chains]]]
if {$blocked} {
  error "scan: $blocked capture groups find no place clear of taps and straps in their slot"
}
