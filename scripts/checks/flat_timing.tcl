# ============================================================================
# flat_timing.tcl : setup and hold across both levels, linked flat
# ============================================================================

source [file join [file dirname [info script]] sta_design.tcl]

proc compare_slack {first second} {
  return [expr {[get_property $first slack] < [get_property $second slack] ? -1 : 1}]
}

proc failing_endpoints {side} {
  set paths [find_timing_paths -path_delay $side -slack_max 0 \
    -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  return [llength $paths]
}

# ----------------------------------------------------------------------------
# One mode at one corner
# ----------------------------------------------------------------------------
if {[info exists ::env(CHECK_SESSION)]} {
  check::read_design

  set setup       [worst_slack -max]
  set setup_total [total_negative_slack -max]
  set hold        [worst_slack -min]
  set hold_total  [total_negative_slack -min]
  set setup_count [failing_endpoints max]
  set hold_count  [failing_endpoints min]

  puts [format "  %-12s setup %8.1f ps (%d endpoints failing, %.1f ps in total), hold %8.1f ps (%d failing, %.1f ps)" \
    $::env(CHECK_SESSION) $setup $setup_count $setup_total $hold $hold_count $hold_total]
  foreach side {max min} {
    set paths [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 3 -endpoint_path_count 1]
    foreach path [lrange [lsort -command compare_slack $paths] 0 2] {
      puts [format "    %-5s %8.1f ps  %s -> %s" [expr {$side eq "max" ? "setup" : "hold"}] \
        [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    }
  }

  check::result setup=$setup setup_total=$setup_total setup_count=$setup_count \
    hold=$hold hold_total=$hold_total hold_count=$hold_count
  exit 0
}

# ----------------------------------------------------------------------------
# Every mode at the slow and the fast corner
# ----------------------------------------------------------------------------
puts "flat_timing: the top's netlist with every copy of the partition linked in, each level's parasitics"
puts "  (the partition's by read_spef -path for each copy), the top's constraints with the partition's"
puts "  own exceptions applied inside each copy, propagated clocks; one session for each mode and corner"

set code [catch {
  set sessions {}
  foreach mode [check::setting CHECK_MODES "func shift"] {
    foreach corner [check::setting CHECK_CORNERS "SS FF"] {
      lappend sessions [check::session flat $corner $mode]
    }
  }
  check::run_sessions [info script] $sessions
} results]
if {$code} {
  puts "flat_timing: $results"
  puts "CHECK flat_timing FAIL error=session"
  exit 1
}

set setup ""
set hold ""
set setup_total 0.0
set hold_total 0.0
dict for {name words} $results {
  set setup [expr {$setup eq "" ? [dict get $words setup] : min($setup, [dict get $words setup])}]
  set hold  [expr {$hold eq "" ? [dict get $words hold] : min($hold, [dict get $words hold])}]
  set setup_total [expr {min($setup_total, [dict get $words setup_total])}]
  set hold_total  [expr {min($hold_total, [dict get $words hold_total])}]
}

set missed {}
if {$setup < 0} {
  lappend missed wns_ps
}
if {$hold < 0} {
  lappend missed hold_ps
}
set verdict [expr {[llength $missed] ? "FAIL missed=[join $missed ,]" : "PASS"}]
puts [format "CHECK flat_timing %s wns_ps=%.1f tns_ps=%.1f hold_ps=%.1f hold_tns_ps=%.1f sessions=%d" \
  $verdict $setup $setup_total $hold $hold_total [dict size $results]]
exit [expr {[llength $missed] ? 1 : 0}]
