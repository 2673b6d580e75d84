# ============================================================================
# report.tcl : fxr_lane extracted timing by mode and corner
# ============================================================================

# One mode a session, on the final layout with its own parasitics, at the
# slow and the fast corner.
set flow_late_sdc 1
set ::clock_tree_built 1
set mode $env(FLOW_MODE)
set ::FXR_MODE $mode
source $env(FLOW_COMMON)/setup.tcl
source $env(FLOW_BLOCK)/corners.tcl

read_spef $env(FLOW_SPEF)

set lines {}
lappend lines [format "%-6s %-6s %-10s %10s %10s %8s" mode corner clock "setup ps" "hold ps" failing]
foreach corner {slow fast} {
  foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    set sinks [all_registers -clock $clock -data_pins]
    set setup [lindex [find_timing_paths -path_delay max -corner $corner -to $sinks -sort_by_slack] 0]
    set hold  [lindex [find_timing_paths -path_delay min -corner $corner -to $sinks -sort_by_slack] 0]
    set failing [llength [find_timing_paths -path_delay min_max -corner $corner -to $sinks \
      -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
    lappend lines [format "%-6s %-6s %-10s %10.1f %10.1f %8d" $mode $corner $clock \
      [get_property $setup slack] [get_property $hold slack] $failing]
  }
  set outputs [lindex [find_timing_paths -path_delay max -corner $corner -to [all_outputs] -sort_by_slack] 0]
  lappend lines [format "%-6s %-6s %-10s %10.1f %10s %8s" $mode $corner outputs [get_property $outputs slack] "" ""]
}

set report $env(FLOW_REPORTS)/timing_final_$mode.txt
fxr::write_report $report [join $lines "\n"]
puts [join $lines "\n"]

foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count 3 -format end >> $report
  report_checks -path_delay min -corner $corner -group_path_count 3 -format end >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
