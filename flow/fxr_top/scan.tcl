# ============================================================================
# scan.tcl : fxr_top scan flops and port buffers
# ============================================================================

set flow_late_sdc 1
source $env(FLOW_COMMON)/setup.tcl

set block [ord::get_db_block]

# ============================================================================
# Scan flops
# ============================================================================

source $env(FLOW_COMMON)/scan_swap.tcl

set ::FXR_MODE func
read_sdc $env(FLOW_SDC)

# ============================================================================
# Port buffers
# ============================================================================

# The scan controls are constant under the functional mode's case analysis,
# which buffer_ports leaves out, so they get their buffers by name
buffer_ports -inputs -outputs -buffer_cell $port_buffer
foreach port {scan_en scan_mode} {
  insert_buffer -buffer_cell $port_buffer -net $port \
    -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# Lane ports feed partition pins alone, which buffer_ports passes over.
# Their buffers stand in lines in the strip between the lane pins' edge
# and the partitions, each in line with its own pin, so that every bit of
# a lane sees the same buffer and nearly the same wire. Beside a west edge
# the lines are two columns, one buffer a row. Beside a south edge they are
# rows, taken in turn, each buffer over its pin or the nearest free sites.
set core_left   [fxr::um [[$block getCoreArea] xMin]]
set core_bottom [fxr::um [[$block getCoreArea] yMin]]
set lines       [llength $lane_buffer_columns]

set lane_ports {}
foreach bterm [$block getBTerms] {
  if {![regexp {^lane\d_(data\[\d+\]|valid)$} [$bterm getName]]} continue
  set axis [expr {$lane_pin_edge eq "west" ? 2 : 1}]
  lappend lane_ports [list [fxr::um [lindex [$bterm getFirstPinLocation] $axis]] $bterm]
}

# Taps and end caps of the strip's rows, which the rows of buffers step
# around
set site         [fxr::dbu $fp_site_width]
set buffer_width [[[ord::get_db] findMaster $port_buffer] getWidth]
set taken        {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  dict lappend taken [expr {round(([fxr::um [$box yMin]] - $core_bottom) / $fp_row_height)}] \
    [list [$box xMin] [$box xMax]]
}

proc free_in_row {row x0 x1} {
  if {![dict exists $::taken $row]} {
    return 1
  }
  foreach span [dict get $::taken $row] {
    if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} {
      return 0
    }
  }
  return 1
}

set placed 0
foreach entry [lsort -real -index 0 $lane_ports] {
  lassign $entry position bterm
  set net [$bterm getNet]
  insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name lane_port_buffer
  set buffer [[lindex [$net getITerms] 0] getInst]

  if {$lane_pin_edge eq "west"} {
    set row [expr {int(($position - $core_bottom) / $fp_row_height)}]
    set x   [fxr::dbu [expr {$core_left + [lindex $lane_buffer_columns [expr {$placed % $lines}]]}]]
  } else {
    set left  [fxr::dbu $core_left]
    set ideal [expr {$left + round(([fxr::dbu $position] - $buffer_width / 2.0 - $left) / $site) * $site}]
    set row   ""
    for {set step 0} {$row eq "" && $step < 100} {incr step} {
      foreach x [lsort -unique [list [expr {$ideal + $step * $site}] [expr {$ideal - $step * $site}]]] {
        for {set turn 0} {$turn < $lines} {incr turn} {
          set line [lindex $lane_buffer_columns [expr {($placed + $turn) % $lines}]]
          set candidate [expr {round($line / $fp_row_height)}]
          if {[free_in_row $candidate $x [expr {$x + $buffer_width}]]} {
            set row $candidate
            break
          }
        }
        if {$row ne ""} break
      }
    }
    if {$row eq ""} {
      error "scan: no place in the port strip for the buffer of [$bterm getName]"
    }
    dict lappend taken $row [list $x [expr {$x + $buffer_width}]]
  }

  $buffer setOrient [expr {$row % 2 ? "MX" : "R0"}]
  $buffer setLocation $x [fxr::dbu [expr {$core_bottom + $row * $fp_row_height}]]
  $buffer setPlacementStatus FIRM
  incr placed
}
puts "lane port buffers: $placed"

write_db $env(FLOW_OUT)
