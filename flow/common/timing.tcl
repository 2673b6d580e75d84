# ============================================================================
# timing.tcl : placed timing at the slow corner, by clock
# ============================================================================

source $env(FLOW_COMMON)/setup.tcl

estimate_parasitics -placement

set report $env(FLOW_REPORTS)/timing_[file rootname [file tail $env(FLOW_IN)]].txt

# ----------------------------------------------------------------------------
# Slack by capturing clock
# ----------------------------------------------------------------------------
proc slack_summary {clock side} {
  set paths [find_timing_paths -path_delay $side -to [all_registers -clock $clock -data_pins] \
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
    lappend lines [format "%-10s %-6s %10.1f %12.1f %8d %10d" $clock $check $worst $total $failing $count]
  }
}

# Outputs and bounded crossings, each as one group
foreach {name side} {outputs max crossings max} {
  if {$name eq "outputs"} {
    set paths [find_timing_paths -path_delay $side -to [all_outputs] -group_path_count 1000 -endpoint_path_count 1]
  } else {
    set paths [find_timing_paths -path_delay $side -from [all_registers -clock lclk] \
      -to [all_registers -clock core_clk] -group_path_count 1000 -endpoint_path_count 1]
  }
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  lappend lines [format "%-10s %-6s %10s" $name setup [expr {$worst eq "" ? "none" : [format %.1f $worst]}]]
}

# ----------------------------------------------------------------------------
# Totals and worst paths
# ----------------------------------------------------------------------------
lappend lines ""
lappend lines "worst setup slack [format %.1f [worst_slack -max]] ps"
lappend lines "total negative setup slack [format %.1f [total_negative_slack -max]] ps"
set clocks [expr {[info exists ::clock_tree_built] && $::clock_tree_built ? "propagated clocks" : "ideal clocks"}]
lappend lines "worst hold slack [format %.1f [worst_slack -min]] ps ($clocks)"

fxr::write_report $report [join $lines "\n"]
puts [join $lines "\n"]

report_checks -path_delay max -group_path_count 5 -format end >> $report
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
