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

# Output pins on the way from a clock pin back to its port, nearest first
proc fxr::clock_path {pin} {
  set block [ord::get_db_block]
  lassign [split $pin /] name term
  set iterm [[$block findInst $name] findITerm $term]
  set path {}
  while {1} {
    set driver [fxr::net_driver [$iterm getNet]]
    if {[lindex $driver 0] ne "pin"} {
      return $path
    }
    set cell [[lindex $driver 1] getInst]
    lappend path [$cell getName]/[[[lindex $driver 1] getMTerm] getName]
    set iterm [$cell findITerm [expr {[fxr::is_clock_gate $cell] ? "CLK" : "A"}]]
  }
}

# Skew between the latest late and the earliest early sink, less the
# pessimism of the path that they share
proc fxr::pair_skew {pins} {
  set latest ""
  set earliest ""
  foreach pin $pins {
    if {$latest eq "" || [fxr::late $pin] > [fxr::late $latest]} {
      set latest $pin
    }
    if {$earliest eq "" || [fxr::early $pin] < [fxr::early $earliest]} {
      set earliest $pin
    }
  }
  set common ""
  set early_path [fxr::clock_path $earliest]
  foreach point [fxr::clock_path $latest] {
    if {[lsearch -exact $early_path $point] >= 0} {
      set common $point
      break
    }
  }
  set pessimism [expr {$common eq "" ? 0.0 : [fxr::late $common] - [fxr::early $common]}]
  return [list [expr {[fxr::late $latest] - [fxr::early $earliest] - $pessimism}] $latest $earliest $common]
}

# Insertion of a partition's own core tree, from its timing view: the
# first row of the min or max tree path, at the given slew of its pin
proc fxr::partition_insertion {side slew} {
  foreach lib $::env(FLOW_LIBS) {
    if {![string match *fxr_lane* $lib]} continue
    set handle [open $lib]
    set text [read $handle]
    close $handle
    regexp {index_1\("([^"]*)"\)} [string range $text [string first "template_2" $text] end] -> slews
    set start [string first {pin("core_clk")} $text]
    set block [string range $text $start [string first "\n    pin(" $text [expr {$start + 10}]]]
    regexp "${side}_clock_tree_path;.*?values\\(\"(\[^\"\]*)\"" $block -> values
    set slews  [split $slews ,]
    set values [split $values ,]
    for {set index 1} {$index < [llength $slews] - 1 && [lindex $slews $index] < $slew} {incr index} {}
    set low  [lindex $slews [expr {$index - 1}]]
    set high [lindex $slews $index]
    set share [expr {min(1.0, max(0.0, ($slew - $low) / ($high - $low)))}]
    set first [lindex $values [expr {$index - 1}]]
    return [expr {$first + $share * ([lindex $values $index] - $first)}]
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
    if {[llength $all] > 1} {
      lassign [fxr::pair_skew $all] skew latest earliest common
      lappend lines [format "%-9s %-10s %6s %29.1f  %s late, %s early, shared to %s" \
        $port top-skew "" $skew $latest $earliest $common]
    }
  }

  # The partitions' flops: pin arrival and the view's own insertion
  set earliest 1e9
  set latest  -1e9
  set pin_latest -1e9
  foreach lane {0 1 2 3} {
    set pin [get_pins u_lane$lane/core_clk]
    set late  [fxr::late u_lane$lane/core_clk]
    set early [fxr::early u_lane$lane/core_clk]
    set pin_latest [expr {max($pin_latest, $late)}]
    set latest   [expr {max($latest, $late + [fxr::partition_insertion max [get_property $pin slew_max_rise]])}]
    set earliest [expr {min($earliest, $early + [fxr::partition_insertion min [get_property $pin slew_min_rise]])}]
  }
  lappend lines ""
  lappend lines [format "core_clk to the latest partition pin %.1f ps; the partitions' flops from %.1f to %.1f ps" \
    $pin_latest $earliest $latest]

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
