# ============================================================================
# shift_hold.tcl : delay units before the capture flops for shift hold
# ============================================================================

# The capture flops' delay units went in with the capture columns. This
# judges shift-mode hold at the lane inputs from the lclk pin at both
# corners and adds the extra units, the same before every capture flop,
# while the worst input is short of the margin. Sourced with the clock tree
# built, the cells placed and parasitics estimated or read.

proc shift_hold_slack {pin} {
  set slacks {}
  foreach corner {slow fast} {
    set path [lindex [find_timing_paths -path_delay min -corner $corner -to $pin] 0]
    lappend slacks [get_property $path slack]
  }
  return [tcl::mathfunc::min {*}$slacks]
}

proc worst_shift_hold {pins} {
  return [tcl::mathfunc::min {*}[lmap pin $pins { shift_hold_slack $pin }]]
}

set ::FXR_MODE shift
read_sdc $env(FLOW_SDC)

set capture_pins [lmap flop [fxr::port_flops $capture_ports] { get_pins [$flop getName]/D }]
set shift_worst_before [worst_shift_hold $capture_pins]
set shift_worst $shift_worst_before
set shift_delay_cells {}
set shift_units 0
foreach unit $shift_extra_units {
  if {$shift_worst >= $shift_hold_margin} {
    break
  }
  foreach port $capture_ports pin $capture_pins {
    set box [[$block findInst [get_full_name [get_cells -of_objects $pin]]] getBBox]
    foreach inst [fxr::insert_delay_chain $pin $unit $shift_inverter_carrier [string map {[ _ ] _} $port]] {
      $inst setLocation [$box xMax] [$box yMin]
      $inst setPlacementStatus PLACED
      lappend shift_delay_cells $inst
    }
  }
  incr shift_units
  set shift_worst [worst_shift_hold $capture_pins]
  puts [format "shift hold: unit %d, worst %.1f ps" $shift_units $shift_worst]
}
puts [format "shift hold: %d extra delay units, %d cells, lane input hold %.1f ps before, %.1f ps after" \
  $shift_units [llength $shift_delay_cells] $shift_worst_before $shift_worst]
if {$shift_worst < $shift_hold_margin} {
  error "shift hold: $shift_worst ps after every extra delay unit, short of $shift_hold_margin ps"
}

set ::FXR_MODE func
read_sdc $env(FLOW_SDC)
