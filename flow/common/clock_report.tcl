# ============================================================================
# clock_report.tcl : insertion, skew and capture spread of built trees
# ============================================================================

# Needs from the block's settings: capture_ports. Writes
# $clock_report_file. Insertion is the late arrival at the latest register
# and skew the latest late arrival less the earliest early one, both from
# the clock pin with the derates of the constraints.

proc arrival_of {pin clock edge} {
  with_output_to_variable text { report_arrival -digits 3 $pin }

  foreach line [split $text "\n"] {
    if {[regexp "^\\($clock \\^\\) r (\[-0-9.]+):(\[-0-9.]+)" $line -> early late]} {
      return [list $early $late]
    }
  }
  return {}
}

set lines {}
lappend lines [format "%-10s %8s %12s %12s %10s" clock sinks "earliest ps" "insertion ps" "skew ps"]
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  set earliest ""
  set latest   ""
  set count    0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set times [arrival_of $pin $clock rise]
    if {![llength $times]} {
      continue
    }
    lassign $times early late
    incr count
    set earliest [expr {$earliest eq "" ? $early : min($earliest, $early)}]
    set latest   [expr {$latest eq "" ? $late : max($latest, $late)}]
  }
  lappend lines [format "%-10s %8d %12.1f %12.1f %10.1f" $clock $count $earliest $latest [expr {$latest - $earliest}]]
}

# Lane capture: data less clock at each capture flop, late on both
set spread {}
set clock_latest ""
foreach flop [fxr::port_flops $capture_ports] {
  set data  [arrival_of [$flop getName]/D lclk rise]
  set clk   [arrival_of [$flop getName]/CLK lclk rise]
  if {![llength $data] || ![llength $clk]} {
    error "clock report: no arrival at [$flop getName]"
  }
  lappend spread [expr {[lindex $data 1] - [lindex $clk 1]}]
  set clock_latest [expr {$clock_latest eq "" ? [lindex $clk 1] : max($clock_latest, [lindex $clk 1])}]
}
set spread [lsort -real $spread]
lappend lines ""
lappend lines [format "lane capture: %d flops, data less clock %.1f to %.1f ps, spread %.1f ps, clock insertion %.1f ps" \
  [llength $spread] [lindex $spread 0] [lindex $spread end] [expr {[lindex $spread end] - [lindex $spread 0]}] $clock_latest]

fxr::write_report $clock_report_file [join $lines "\n"]
puts [join $lines "\n"]
