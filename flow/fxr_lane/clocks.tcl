# ============================================================================
# clocks.tcl : clock figures of one stage at the slow corner
# ============================================================================

# A session of the slow corner alone, since the arrival report needs a
# single corner. Routed stages read their extracted parasitics.
source $env(FLOW_COMMON)/setup.tcl

if {[info exists env(FLOW_SPEF)]} {
  read_spef $env(FLOW_SPEF)
} else {
  estimate_parasitics -placement
}

set clock_report_file $env(FLOW_CLOCK_REPORT)
source $env(FLOW_COMMON)/clock_report.tcl
