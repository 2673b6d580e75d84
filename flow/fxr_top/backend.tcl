# ============================================================================
# backend.tcl : fxr_top corners and reports after placement
# ============================================================================

# ============================================================================
# Corners
# ============================================================================

# The common setup has read the slow views. The fast ones follow, and each
# corner is a scene with its own set, so that repairs see hold at both.
foreach lib $env(FLOW_FAST_LIBS) {
  if {[lsearch -exact $env(FLOW_LIBS) $lib] < 0} {
    read_liberty $lib
  }
}
define_scene slow -mode default -liberty $env(FLOW_LIBS)
define_scene fast -mode default -liberty $env(FLOW_FAST_LIBS)

# ============================================================================
# Parasitics
# ============================================================================

# Placed and globally routed stages estimate, routed ones extract. The
# timer takes extracted wires through a SPEF file, one beside each stage's
# database.
proc fxr::parasitics {stage} {
  if {$stage eq "placement" || $stage eq "global_routing"} {
    estimate_parasitics -$stage
  } else {
    set spef [file rootname $::env(FLOW_OUT)].spef
    extract_parasitics -ext_model_file $::env(FLOW_RCX_RULES)
    write_spef $spef
    read_spef $spef
  }
}

# ============================================================================
# Timing
# ============================================================================

proc fxr::slack_line {clock side scene} {
  set paths [find_timing_paths -path_delay $side -to [get_clocks $clock] -scenes $scene \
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
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  if {$worst eq ""} {
    return [format "%-6s %-10s %-6s %10s %12s %8d %10d" $scene $clock $check none - 0 0]
  }
  return [format "%-6s %-10s %-6s %10.1f %12.1f %8d %10d" $scene $clock $check $worst $total $failing [llength $paths]]
}

proc fxr::timing_lines {} {
  set lines {}
  lappend lines [format "%-6s %-10s %-6s %10s %12s %8s %10s" corner clock check "worst ps" "total ps" failing endpoints]
  foreach scene {slow fast} {
    foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
      foreach side {max min} {
        lappend lines [fxr::slack_line $clock $side $scene]
      }
    }
  }
  return $lines
}

# ============================================================================
# Scan enable tree
# ============================================================================

proc fxr::scan_enable_line {} {
  set buffers 0
  set widest 0
  set nets [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      set loads 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
          incr buffers
          lappend next [[$inst findITerm Y] getNet]
        }
      }
      set widest [expr {max($widest, $loads)}]
    }
    set nets $next
  }
  return "scan_en tree: $buffers buffers, at most $widest loads a net"
}

# ============================================================================
# Stage report
# ============================================================================

proc fxr::stage_report {stage} {
  set cells 0
  set area 0.0
  set macro_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + [fxr::master_area_um2 $master]}]
    } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      incr cells
      set area [expr {$area + [fxr::master_area_um2 $master]}]
    }
  }
  set core [[ord::get_db_block] getCoreArea]
  set core_area [expr {[fxr::um [$core dx]] * [fxr::um [$core dy]]}]

  set lines [fxr::timing_lines]
  lappend lines ""
  lappend lines [fxr::scan_enable_line]
  lappend lines [format "standard cells %d, %.1f um2; utilization with macros %.1f%%" \
    $cells $area [expr {100 * ($area + $macro_area) / $core_area}]]

  set report $::env(FLOW_REPORTS)/$stage.txt
  fxr::write_report $report [join $lines "\n"]
  puts [join $lines "\n"]

  foreach scene {slow fast} {
    set side [expr {$scene eq "slow" ? "max" : "min"}]
    report_checks -path_delay $side -scenes $scene -group_path_count 5 -format end >> $report
    report_checks -path_delay $side -scenes $scene -fields {slew cap fanout} -digits 1 >> $report
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
}
