# ============================================================================
# timing.tcl : fxr_top placed timing at the slow corner, by clock
# ============================================================================

source $env(FLOW_COMMON)/setup.tcl

estimate_parasitics -placement

set report $env(FLOW_REPORTS)/timing_[file rootname [file tail $env(FLOW_IN)]].txt

# ----------------------------------------------------------------------------
# Slack by capturing clock
# ----------------------------------------------------------------------------
# Endpoints are every register input and partition pin of the clock, and
# the outputs that it times
proc slack_summary {clock side} {
  set paths [find_timing_paths -path_delay $side -to [get_clocks $clock] \
    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  set worst ""
  set total 0.0
  set failing 0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  return [list $worst $total $failing [llength $paths]]
}

set lines {}
lappend lines [format "%-10s %-6s %10s %12s %8s %10s" clock check "worst ps" "total ps" failing endpoints]
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  foreach side {max min} {
    lassign [slack_summary $clock $side] worst total failing count
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    if {$worst eq ""} {
      lappend lines [format "%-10s %-6s %10s %12s %8d %10d" $clock $check none - 0 0]
    } else {
      lappend lines [format "%-10s %-6s %10.1f %12.1f %8d %10d" $clock $check $worst $total $failing $count]
    }
  }
}

# Standard cells without taps, and their share of the core with the macros
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [fxr::master_area_um2 $master]}]
  } elseif {![string match TAPCELL* [$master getName]]} {
    incr cells
    set cell_area [expr {$cell_area + [fxr::master_area_um2 $master]}]
  }
}
set core [[ord::get_db_block] getCoreArea]
set core_area [expr {[fxr::um [$core dx]] * [fxr::um [$core dy]]}]

lappend lines ""
lappend lines [format "standard cells %d, %.1f um2; utilization with macros %.1f%%" \
  $cells $cell_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
lappend lines "worst setup slack [format %.1f [worst_slack -max]] ps"
lappend lines "total negative setup slack [format %.1f [total_negative_slack -max]] ps"
lappend lines "worst hold slack [format %.1f [worst_slack -min]] ps (ideal clocks)"

fxr::write_report $report [join $lines "\n"]
puts [join $lines "\n"]

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  report_checks -path_delay max -to [get_clocks $clock] -group_path_count 1 \
    -fields {slew cap fanout} -digits 1 >> $report
}
report_checks -path_delay max -group_path_count 20 -format end >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
