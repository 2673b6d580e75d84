# ============================================================================
# capture_west.tcl : capture columns and FIFO entry columns, west edge
# ============================================================================

# Sourced by scan.tcl in the specification's outline, where the lane pins
# stand on the west edge and the lane-clock strip along it.

# ============================================================================
# Capture columns
# ============================================================================

# The 161 capture flops stand in two columns against the west edge, each in
# the row of its own pin with its port buffer and delay units west of it,
# so that every lane input has the same short path and the capture spread
# stays within the partition's share. One column of 161 rows would be
# taller than the partition.
set capture_flops [fxr::port_flops $capture_ports]
set capture_buffers [lmap port $capture_ports { fxr::port_buffer $port }]

set rows       [$block getRows]
set row_count  [llength $rows]
set row_height [fxr::dbu $fp_row_height]
set core_y0    [lindex [[lindex $rows 0] getOrigin] 1]
set core_x0    [lindex [[lindex $rows 0] getOrigin] 0]
set endcap     [[[ord::get_db] findMaster $tap_master] getWidth]

set flop_width   0
set buffer_width 0
foreach flop $capture_flops buffer $capture_buffers {
  set flop_width   [expr {max($flop_width, [[$flop getMaster] getWidth])}]
  set buffer_width [expr {max($buffer_width, [[$buffer getMaster] getWidth])}]
}

# Shift-mode hold counts from the lclk pin, while the capture flops stand at
# the far end of the lane tree. Each flop gets the same delay units between
# its port buffer and its D pin, placed in its row, so that every lane input
# keeps the same path.
set chain_masters [concat {*}$shift_delay_units]
set chains {}
foreach flop $capture_flops port $capture_ports {
  lappend chains [fxr::insert_delay_chain [get_pins [$flop getName]/D] $chain_masters \
    $shift_inverter_carrier [string map {[ _ ] _} $port]]
}
set chain_width 0
foreach inst [lindex $chains 0] {
  incr chain_width [[$inst getMaster] getWidth]
}

# Taps in each row, which the columns step over
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} {
    set box [$inst getBBox]
    dict lappend taps [expr {([$box yMin] - $core_y0) / $row_height}] [list [$box xMin] [$box xMax]]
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

# Pins that the router reaches within a small span of the flop (SE runs
# over nearly the whole cell and is left out)
set flop_master [[lindex $capture_flops 0] getMaster]
set pin_spans {}
foreach mterm [$flop_master getMTerms] {
  set box [$mterm getBBox]
  if {[$mterm getSigType] eq "SIGNAL" && [$box getDX] < [$flop_master getWidth] / 2} {
    lappend pin_spans [list [$box xMin] [$box xMax]]
  }
}

# True if a strap's vias would stand over a pin of a pair starting at x
proc pair_blocked {x} {
  global straps pin_spans flop_width capture_columns
  set margin [fxr::dbu 0.05]
  for {set half 0} {$half < $capture_columns} {incr half} {
    foreach span $pin_spans {
      set pin_x0 [expr {$x + $half * $flop_width + [lindex $span 0] - $margin}]
      set pin_x1 [expr {$x + $half * $flop_width + [lindex $span 1] + $margin}]
      foreach strap $straps {
        if {$pin_x0 < [lindex $strap 1] && $pin_x1 > [lindex $strap 0]} {
          return 1
        }
      }
    }
  }
  return 0
}

set site_width [fxr::dbu $fp_site_width]
set buffer_x0  [expr {$core_x0 + $endcap}]
set chain_x0   [expr {$buffer_x0 + $capture_columns * $buffer_width}]
set flop_x0    [expr {$chain_x0 + $capture_columns * $chain_width}]
while {[pair_blocked $flop_x0]} {
  incr flop_x0 $site_width
}

proc place_fixed {inst row x} {
  $inst setOrient [$row getOrient]
  $inst setLocation $x [lindex [$row getOrigin] 1]
  $inst setPlacementStatus FIRM
}

set taken {}
set slot  {}
foreach flop $capture_flops buffer $capture_buffers port $capture_ports {
  set pin_box [[$block findBTerm $port] getBBox]
  set pin_y   [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set nearest [expr {int(($pin_y - $core_y0) / $row_height)}]

  # Nearest free place, searching rows outward from the pin's own
  set placed 0
  for {set step 0} {!$placed && $step < $row_count} {incr step} {
    foreach row_index [list [expr {$nearest + $step}] [expr {$nearest - $step}]] {
      if {$placed || $row_index < 0 || $row_index >= $row_count} {
        continue
      }
      for {set column 0} {$column < $capture_columns} {incr column} {
        if {[dict exists $taken $row_index,$column]} {
          continue
        }
        set row [lindex $rows $row_index]
        place_fixed $buffer $row [expr {$buffer_x0 + $column * $buffer_width}]
        set x [expr {$chain_x0 + $column * $chain_width}]
        foreach inst [lindex $chains [lsearch -exact $capture_flops $flop]] {
          place_fixed $inst $row $x
          incr x [[$inst getMaster] getWidth]
        }
        place_fixed $flop   $row [expr {$flop_x0 + $column * $flop_width}]
        dict set taken $row_index,$column 1
        dict set slot [$flop getName] [list $row_index $column]
        set placed 1
        break
      }
    }
  }
  if {!$placed} {
    error "scan: no place for [$flop getName]"
  }
}

puts "capture columns: [llength $capture_flops] flops in $capture_columns columns, [llength [concat {*}$chains]] delay cells"

# ============================================================================
# FIFO entry columns
# ============================================================================

# Entry k of the FIFO stands in its own pair of columns east of the capture
# flops, each flop in the row and half of the capture flop that feeds it.
# Every entry's clock gate then drives one compact column, which keeps the
# lane tree short, and every captured bit runs straight east along its row
# to its entries and on to the read multiplexer.

# The capture flop behind a D pin, through buffers and inverters
proc feeding_capture {flop slot} {
  set net [[$flop findITerm D] getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    lassign [fxr::net_driver $net] kind driver
    if {$kind ne "pin"} {
      return ""
    }
    set inst [$driver getInst]
    if {[dict exists $slot [$inst getName]]} {
      return [$inst getName]
    }
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Entry gates, in the order of their names, with the flops behind them
set entries {}
set gates {}
foreach inst [fxr::domain_insts $strip_clock] {
  if {[fxr::is_clock_gate $inst]} {
    lappend gates [list [$inst getName] $inst]
  }
}
foreach pair [lsort -dictionary -index 0 $gates] {
  set gate [lindex $pair 1]
  set members {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[fxr::is_register $inst]} {
      set source [feeding_capture $inst $slot]
      if {$source eq ""} {
        set members {}
        break
      }
      lappend members [list $inst $source]
    }
  }
  if {[llength $members]} {
    lappend entries $members
  }
}

# The pairs are spread evenly over the strip, and the gaps between them
# hold the read multiplexer beside the entries that it reads. A pair moves
# by whole sites, never past half its gap, until no strap stands over the
# flops' data and clock pins, which the router could not reach there.
set strip_box   [lindex [[$block findRegion $strip_region] getBoundaries] 0]
set entry_x0    [expr {$flop_x0 + $capture_columns * $flop_width}]
set entry_pitch [expr {([$strip_box xMax] - $entry_x0) / max(1, [llength $entries])}]
set entry_pitch [expr {max($capture_columns * $flop_width, $entry_pitch / $site_width * $site_width)}]
set max_shift   [expr {($entry_pitch - $capture_columns * $flop_width) / 2 / $site_width}]
set cursor   {}
set column   0
set blocked  0
foreach members $entries {
  set pair_x [expr {$entry_x0 + $column * $entry_pitch}]
  for {set step 0} {$step <= $max_shift} {incr step} {
    if {![pair_blocked [expr {$pair_x + $step * $site_width}]]} {
      set pair_x [expr {$pair_x + $step * $site_width}]
      break
    }
    if {![pair_blocked [expr {$pair_x - $step * $site_width}]]} {
      set pair_x [expr {$pair_x - $step * $site_width}]
      break
    }
  }
  if {$step > $max_shift} {
    incr blocked
  }
  foreach pair $members {
    lassign $pair flop source
    lassign [dict get $slot $source] row_index half
    set x [expr {$pair_x + $half * $flop_width}]
    if {[dict exists $cursor $row_index]} {
      set x [expr {max($x, [dict get $cursor $row_index])}]
    }
    if {[dict exists $taps $row_index]} {
      foreach span [dict get $taps $row_index] {
        lassign $span tap_x0 tap_x1
        if {$x < $tap_x1 && $x + [[$flop getMaster] getWidth] > $tap_x0} {
          set x $tap_x1
        }
      }
    }
    place_fixed $flop [lindex $rows $row_index] $x
    dict set cursor $row_index [expr {$x + [[$flop getMaster] getWidth]}]
  }
  incr column
}

puts "FIFO entry columns: [llength $entries] entries, [format %.3f [fxr::um $entry_pitch]] um apart, $blocked under a strap"
if {$blocked} {
  error "scan: $blocked FIFO entries have a strap over their pins"
}
