# ============================================================================
# clocks.tcl : fxr_top clock trees against their budgets, slow corner
# ============================================================================

# Only the slow views are read, so that early and late arrivals are both
# the slow corner's, as the budgets are
set ::clock_tree_built 1
source $env(FLOW_COMMON)/setup.tcl

# The tree stage is timed on placed wires, global routing on its routes and
# the later stages on extracted wires
switch -glob -- [file tail $env(FLOW_IN)] {
  *_cts.odb { estimate_parasitics -placement }
  *_grt.odb { estimate_parasitics -global_routing }
  default   { read_spef [file rootname $env(FLOW_IN)].spef }
}

# ============================================================================
# Clock trees
# ============================================================================

proc fxr::late {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc fxr::early {pin} {
  return [get_property [get_pins $pin] arrival_min_rise]
}

# The clock sinks of a port by kind: registers, SRAM clock pins, partition
# clock pins and clock gates, each as a list of pin names
proc fxr::clock_sinks {port} {
  set sinks [dict create register {} sram {} partition {} gate {}]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq "fxr_lane"} {
      set kind partition
      set pins [list $name/core_clk $name/lclk]
    } elseif {$master eq "fakeregfile_128x64"} {
      set kind sram
      set pins [list $name/wclk $name/rclk]
    } elseif {[fxr::is_register $inst]} {
      set kind register
      set pins [list $name/CLK]
    } elseif {[fxr::is_clock_gate $inst]} {
      set kind gate
      set pins [list $name/CLK]
    } else {
      continue
    }
    foreach pin $pins {
      set clocks [get_property [get_pins $pin] clocks]
      if {[llength $clocks] == 1 && [get_name [lindex $clocks 0]] eq $port} {
        dict lappend sinks $kind $pin
      }
    }
  }
  return $sinks
}

# Latest late and earliest early arrival over a list of pins
proc fxr::arrival_range {pins} {
  set latest -1e9
  set earliest 1e9
  foreach pin $pins {
    set latest   [expr {max($latest, [fxr::late $pin])}]
    set earliest [expr {min($earliest, [fxr::early $pin])}]
  }
  return [list $earliest $latest]
}

# Output of the last cell that every sink of the port passes: the end of
# the common trunk
proc fxr::trunk_end {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set end ""
  while {1} {
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] != 1} {
      return $end
    }
    set inst [[lindex $loads 0] getInst]
    if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      return $end
    }
    set end [$inst getName]/Y
    set net [[$inst findITerm Y] getNet]
  }
}

# Insertion of a partition's own core tree, from its timing view
proc fxr::partition_insertion {} {
  foreach lib $::env(FLOW_LIBS) {
    if {[string match *fxr_lane* $lib]} {
      set text [read [set handle [open $lib]]]
      close $handle
      set start [string first {pin ("core_clk")} $text]
      if {$start < 0} {
        set start [string first {pin("core_clk")} $text]
      }
      set stop [string first "\n    pin" $text [expr {$start + 10}]]
      set block [string range $text $start $stop]
      set insertion 0.0
      foreach {- values} [regexp -all -inline {max_clock_tree_path;.*?values\("([^"]*)"\)} [string map {" :" ";"} $block]] {
        foreach value [split $values ", "] {
          if {$value ne ""} {
            set insertion [expr {max($insertion, $value)}]
          }
        }
      }
      return $insertion
    }
  }
  return 0.0
}

proc fxr::clock_lines {} {
  set lines {}
  lappend lines [format "%-9s %-10s %6s %9s %9s %9s" clock sinks count "early ps" "late ps" "spread"]
  foreach port [concat core_clk hclk [lmap lane {0 1 2 3} { set port lclk$lane }]] {
    set sinks [fxr::clock_sinks $port]
    set all {}
    dict for {kind pins} $sinks {
      if {![llength $pins]} continue
      lassign [fxr::arrival_range $pins] earliest latest
      lappend lines [format "%-9s %-10s %6d %9.1f %9.1f %9.1f" $port $kind [llength $pins] $earliest $latest [expr {$latest - $earliest}]]
      if {$kind ne "gate" && $kind ne "partition"} {
        lappend all {*}$pins
      }
    }
    set trunk [fxr::trunk_end $port]
    if {[llength $all] && $trunk ne ""} {
      lassign [fxr::arrival_range $all] earliest latest
      set common [expr {[fxr::late $trunk] - [fxr::early $trunk]}]
      lappend lines [format "%-9s %-10s %6s %9.1f %9.1f %9.1f  common trunk to %s, pessimism %.1f removed" \
        $port top-sinks "" $earliest $latest [expr {$latest - $earliest - $common}] $trunk $common]
    }
  }

  # The partitions' flops: pin arrival and the view's own insertion
  set insertion [fxr::partition_insertion]
  set pins [lmap lane {0 1 2 3} { set pin u_lane$lane/core_clk }]
  lassign [fxr::arrival_range $pins] earliest latest
  lappend lines ""
  lappend lines [format "core_clk to the latest partition pin %.1f ps, partition insertion %.1f ps, its flops from %.1f to %.1f ps" \
    $latest $insertion [expr {$earliest + $insertion}] [expr {$latest + $insertion}]]

  # Lane clock and data from the top pins to the partition pins; the input
  # delays are taken off the data arrivals
  foreach lane {0 1 2 3} {
    set clock_late  [fxr::late u_lane$lane/lclk]
    set clock_early [fxr::early u_lane$lane/lclk]
    set data_late  -1e9
    set data_early 1e9
    foreach bit [concat [fxr::bus_bits lane_data 160] lane_valid] {
      set data_late  [expr {max($data_late, [fxr::late u_lane$lane/$bit] - 1056.0)}]
      set data_early [expr {min($data_early, [fxr::early u_lane$lane/$bit] - 450.0)}]
    }
    set mismatch [expr {max(abs($data_late / 1.05 - $clock_late / 1.05), abs($data_early / 0.95 - $clock_early / 0.95))}]
    lappend lines [format "lclk%d pin to partition %.1f to %.1f ps, data %.1f to %.1f ps, nominal mismatch up to %.1f ps" \
      $lane $clock_early $clock_late $data_early $data_late $mismatch]
  }
  return $lines
}

# ============================================================================
# Report
# ============================================================================

set lines [fxr::clock_lines]
set report $env(FLOW_REPORTS)/clocks_[file rootname [file tail $env(FLOW_IN)]].txt
fxr::write_report $report [join $lines "\n"]
puts [join $lines "\n"]
report_clock_skew -setup >> $report
report_clock_skew -hold >> $report
