# ============================================================================
# gated_inputs.tcl : inputs of a hand-off netlist and their capture clocks
# ============================================================================

# For each input port of the hand-off netlist (read as handoff_flat.tcl
# reads it), the register at the end of its worst setup path and whether
# that register's clock comes through a clock gate: one line a port with
# port, endpoint and the gates on the capture clock's path (or -). Ports
# without a clocked setup path, or whose worst path ends under a bound of
# its own, are listed as unclocked.
set dir    $env(READBACK_DIR)
set design $env(READBACK_DESIGN)
set mode   $env(READBACK_MODE)

foreach lib $env(READBACK_LIBS) { read_liberty $lib }
read_verilog $dir/$design.v
link_design $design
read_spef $dir/$design.spef
read_sdc $dir/${design}_$mode.sdc

set out [open $env(GATED_OUT) w]
set gated 0
foreach port [all_inputs] {
  set name [get_full_name $port]
  set path [find_timing_paths -from $port -path_delay max]
  # A worst path under a bound of its own (a reset) has no capture clock
  if {$path eq "" || [catch {get_property $path endpoint_clock} clock] || $clock in {"" NULL}} {
    puts $out "$name\tunclocked\t-"
    continue
  }
  set clock_pin [get_property $path endpoint_clock_pin]
  # Up the clock's path, driver by driver, to the port
  set gates {}
  set pin $clock_pin
  for {set depth 0} {$depth < 100} {incr depth} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} break
    set driver ""
    foreach candidate [get_pins -quiet -of_objects $net] {
      if {[get_property $candidate direction] eq "output"} { set driver $candidate }
    }
    if {$driver eq ""} break
    set cell [get_cells -of_objects $driver]
    set ref [get_property $cell ref_name]
    if {[string match "ICG*" $ref]} {
      lappend gates [get_full_name $cell]
      set pin [get_pins [get_full_name $cell]/CLK]
    } else {
      set inputs [get_pins -quiet [get_full_name $cell]/A]
      if {$inputs eq ""} { error "clock path of $name: no input on [get_full_name $cell] ($ref)" }
      set pin $inputs
    }
  }
  if {$depth == 100} { error "clock path of $name: no port within 100 cells" }
  if {[llength $gates]} { incr gated }
  puts $out "$name\t[get_full_name [get_property $path endpoint]]\t[expr {[llength $gates] ? [join $gates ,] : "-"}]"
}
close $out
puts "GATED $design $mode: [llength [all_inputs]] inputs, $gated captured behind a clock gate"
