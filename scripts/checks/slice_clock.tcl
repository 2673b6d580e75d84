# ============================================================================
# slice_clock.tcl : core clock arrival at the slice output registers
# ============================================================================

source [file join [file dirname [info script]] sta_design.tcl]

set clock_port core_clk
set corners {SS TT FF}

# ----------------------------------------------------------------------------
# One corner
# ----------------------------------------------------------------------------
# The registers are those whose outputs start the paths to the slice
# ports, one for each port.
if {[info exists ::env(CHECK_SESSION)]} {
  check::read_design
  set root [sta::get_port_pin [get_ports $clock_port]]
  set ports [get_ports slice*]
  if {![llength $ports]} {
    error "no slice port"
  }

  set registers {}
  set paths [find_timing_paths -to $ports -path_delay max \
    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach path $paths {
    set port [get_full_name [get_property $path endpoint]]
    set start [get_property $path startpoint]
    set clock_pins [lmap pin [get_pins -of_objects [$start instance]] {
      expr {[check::is_register $pin] ? $pin : [continue]}
    }]
    if {[llength $clock_pins] != 1} {
      error "$port is not driven by a register ([get_full_name $start])"
    }
    dict set registers $port [lindex $clock_pins 0]
  }
  if {[dict size $registers] != [llength $ports]} {
    error "[dict size $registers] of [llength $ports] slice ports reached from a register"
  }
  set pins [lsort -unique [dict values $registers]]

  set late  [tcl::mathfunc::max {*}[lmap pin $pins {expr {[check::late $pin] - [check::late $root]}}]]
  set early [tcl::mathfunc::min {*}[lmap pin $pins {expr {[check::early $pin] - [check::early $root]}}]]

  foreach side {-early -late} {
    set_timing_derate $side 1.0 -cell_delay
    set_timing_derate $side 1.0 -net_delay
  }
  set nominal [lmap pin $pins {expr {[check::late $pin] - [check::late $root]}}]
  set mean [expr {[tcl::mathop::+ {*}$nominal] / [llength $nominal]}]

  check::result registers=[llength $pins] ports=[llength $ports] late=$late early=$early \
    nominal_min=[tcl::mathfunc::min {*}$nominal] nominal_mean=$mean nominal_max=[tcl::mathfunc::max {*}$nominal]
  exit 0
}

# ----------------------------------------------------------------------------
# Every corner
# ----------------------------------------------------------------------------
puts "slice_clock: $clock_port arrival from its pin at the registers that drive the slice outputs, both"
puts "  levels linked flat, functional mode with propagated clocks; nominal without derates, early and"
puts "  late with 5% OCV"

if {[catch {check::run_sessions [info script] [lmap corner $corners {check::session flat $corner func}]} results]} {
  puts "slice_clock: $results"
  puts "REPORT slice_clock FAIL error=session"
  exit 1
}

set words {}
foreach corner $corners {
  set figures [dict get $results "flat $corner func"]
  foreach key {registers late early nominal_min nominal_mean nominal_max} {
    if {![dict exists $figures $key] || ![string is double -strict [dict get $figures $key]]} {
      puts "slice_clock: no figure $key at $corner"
      puts "REPORT slice_clock FAIL error=figures"
      exit 1
    }
  }
  dict with figures {
    puts [format "  %-2s %4d registers: nominal %6.1f to %6.1f ps, mean %6.1f ps; with 5%% OCV early %6.1f, late %6.1f ps" \
      $corner $registers $nominal_min $nominal_max $nominal_mean $early $late]
    lappend words [format "%s_mean_ps=%.1f %s_late_ps=%.1f" $corner $nominal_mean $corner $late]
  }
}
puts "REPORT slice_clock DONE [join $words]"
exit 0
