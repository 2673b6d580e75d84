# ============================================================================
# view_figures.tcl : the timer's own figure for each arc of a timing view
# ============================================================================

# Sourced by views.tcl once the view is written, in the same session, so the
# figures come from the same layout, parasitics and corner. The timing-model
# writer leaves out timing arcs that run from one output of a cell to
# another (a full adder's carry output to its sum), so a path through one
# is shorter in the view than in the netlist. Each arc of the view is
# therefore figured twice by the timer, with those arcs (A) and without
# them (B); A - B is what the writer left out of that arc, and
# view_correct.py adds it. The figures are taken as the view's first table
# entry is, with the ports at zero transition, and as the writer defines
# the arc:
#   setup  data delay from the input - clock insertion + setup time
#   hold   clock insertion - data delay from the input + hold time
#   clock_to_output_max, _min  latest and earliest arrival at the output
#          after the clock's edge, at the output's external load
# Clock uncertainty is left out, as the view leaves it to its user. Each
# input is launched by the clock of the arc alone, with no input delay, so
# that the worst path to that clock's registers gives the arc. Exceptions
# are taken as the writer takes them (view_figures_exceptions). The
# clock-to-output arcs of the view carry no derate, since its
# user derates them as any cell, so those figures are taken without the
# derates. A port whose paths meet no cell with such an arc gets B = A
# without a second search.
#
# view_figures ARCS OUT: ARCS lists kind, port and clock port per line (from
# view_correct.py arcs); OUT gets kind, port, clock port, rf, A, B and, for
# an output, the port's load. A check that an exception takes out is written
# as excluded; an arc without any path is an error.

proc view_figures_clock_of {clock_port} {
  foreach clk [all_clocks] {
    foreach source [get_property $clk sources] {
      if {[get_full_name $source] eq $clock_port} { return $clk }
    }
  }
  error "view figures: no clock on port $clock_port"
}

# External load on an output, in fF, as the constraints set it
proc view_figures_load {port} {
  set farads [sta::port_ext_pin_cap $port max]
  if {![string is double -strict $farads]} { error "view figures: no load on [get_full_name $port]" }
  return [expr {$farads * 1e15}]
}

# The words of one constraint line, its object lists found
proc view_figures_words {args} { return $args }

# Exceptions as the writer reads them: it leaves out those with -to or
# -through, and its arcs count the clock latency under a bound from a port
# alone too (-ignore_clock_latency notwithstanding), so both are taken off;
# a false path from points alone (no hold check from a reset) stays.
proc view_figures_exceptions {sdc_file} {
  write_sdc $sdc_file
  set channel [open $sdc_file]
  set text [regsub -all {\\\n\s*} [read $channel] " "]
  close $channel
  set taken_off 0
  set kept 0
  foreach line [split $text "\n"] {
    if {![regexp {^(set_max_delay|set_min_delay|set_false_path|set_multicycle_path)\s(.*)$} $line -> command rest]} {
      continue
    }
    set words [uplevel #0 "view_figures_words $rest"]
    set sides {}
    set points {}
    set has_to 0
    for {set i 0} {$i < [llength $words]} {incr i} {
      set word [lindex $words $i]
      switch -glob -- $word {
        -setup - -hold { lappend sides $word }
        -ignore_clock_latency {}
        -from - -rise_from - -fall_from { lappend points $word [lindex $words [incr i]] }
        -to - -rise_to - -fall_to - -through - -rise_through - -fall_through {
          lappend points $word [lindex $words [incr i]]
          set has_to 1
        }
        -* { error "view figures: option $word of $command not handled" }
        default {}
      }
    }
    if {$has_to || $command in {set_max_delay set_min_delay}} {
      switch -- $command {
        set_max_delay { set sides -setup }
        set_min_delay { set sides -hold }
      }
      unset_path_exceptions {*}$sides {*}$points
      incr taken_off
    } elseif {$command eq "set_false_path"} {
      incr kept
    } else {
      error "view figures: $command from points alone not handled"
    }
  }
  puts "view figures: $taken_off exceptions taken off, $kept false paths from points alone kept"
}

# Library arcs from an output pin to another output pin of the same cell,
# among the cells of the design: a list of {lib_cell from to}
proc view_figures_output_arcs {} {
  set found {}
  set cells [dict create]
  foreach inst [get_cells -hierarchical *] {
    set lib_cell [get_lib_cells -quiet -of_objects $inst]
    if {$lib_cell ne ""} { dict set cells [get_full_name $lib_cell] $lib_cell }
  }
  dict for {name lib_cell} $cells {
    foreach edge [get_timing_edges -of_objects $lib_cell] {
      if {![regexp {^\S+ (\S+) -> (\S+)$} [get_full_name $edge] -> from to]} {
        error "view figures: unparsed arc [get_full_name $edge]"
      }
      set from_pin [get_lib_pins -quiet "$name/$from"]
      if {$from_pin eq ""} { error "view figures: no pin $from on $name" }
      if {[get_property $from_pin direction] eq "output"} {
        lappend found [list $name $from $to]
      }
    }
  }
  return [lsort -unique $found]
}

# One figure: {setup|hold PORT CLOCK BASE RF} or {output PORT CLOCK SIDE RF};
# a number, or excluded
proc view_figures_one {kind port clk base rf} {
  switch -- $kind {
    setup - hold {
      set side [expr {$kind eq "setup" ? "max" : "min"}]
      set path [find_timing_paths -${rf}_from $port -to $clk -path_delay $side]
      if {$path eq ""} {
        # A check that the constraints take out (a false hold path from a
        # reset) is excluded, when the other check has its path; no path at
        # all is an error.
        set other_side [expr {$side eq "max" ? "min" : "max"}]
        if {[find_timing_paths -${rf}_from $port -to $clk -path_delay $other_side] eq ""} {
          error "view figures: no $kind path from [get_full_name $port] to [get_full_name $clk] ($rf)"
        }
        return excluded
      }
      set slack [get_property $path slack]
      return [expr {$kind eq "setup" ? $base - $slack : -$slack}]
    }
    max - min {
      set path [find_timing_paths -from $clk -${rf}_to $port -path_delay $kind]
      if {$path eq ""} { error "view figures: no path from [get_full_name $clk] to [get_full_name $port] ($rf, $kind)" }
      return [get_property [lindex [get_property $path points] end] arrival]
    }
  }
}

proc view_figures_format {value} {
  if {$value eq "excluded"} { return excluded }
  return [format %.3f $value]
}

# Output-to-output arcs off (1) or on again (0)
proc view_figures_switch {output_arcs off} {
  foreach arc $output_arcs {
    lassign $arc lib_cell from to
    if {$off} {
      set_disable_timing -from $from -to $to [get_lib_cells $lib_cell]
    } else {
      unset_disable_timing -from $from -to $to [get_lib_cells $lib_cell]
    }
  }
}

# Figures of a list of requests into the dict variable FIGURES_VAR, pass A or B
proc view_figures_pass {requests pass figures_var} {
  upvar $figures_var figures
  foreach request $requests {
    lassign $request kind name port clk clock_port base meets
    if {$pass eq "B" && !$meets} {
      # No such instance on the port's paths: B is A
      set kinds [expr {$kind eq "clock_to_output_max" ? {clock_to_output_max clock_to_output_min} : [list $kind]}]
      foreach figure_kind $kinds {
        foreach rf {rise fall} {
          set key [list $figure_kind $name $clock_port $rf]
          dict lappend figures $key [lindex [dict get $figures $key] 0]
        }
      }
      continue
    }
    if {$kind eq "clock_to_output_max"} {
      foreach side {max min} {
        foreach rf {rise fall} {
          dict lappend figures [list clock_to_output_$side $name $clock_port $rf] \
            [view_figures_one $side $port $clk $base $rf]
        }
      }
      continue
    }
    foreach other [all_clocks] {
      catch {unset_input_delay -clock $other $port}
    }
    set_input_delay 0 -clock $clk $port
    foreach rf {rise fall} {
      dict lappend figures [list $kind $name $clock_port $rf] [view_figures_one $kind $port $clk $base $rf]
    }
    unset_input_delay -clock $clk $port
  }
}

proc view_figures {arcs_file out_file} {
  view_figures_exceptions $out_file.sdc
  foreach clk [all_clocks] {
    set_clock_uncertainty -setup 0 $clk
    set_clock_uncertainty -hold 0 $clk
  }
  set arcs [open $arcs_file]
  set lines [split [string trim [read $arcs]] "\n"]
  close $arcs

  # Cells whose output-to-output arcs the writer leaves out, and their
  # instances, by name
  set output_arcs [view_figures_output_arcs]
  set marked [dict create]
  foreach arc $output_arcs {
    set ref [lindex [split [lindex $arc 0] /] end]
    foreach inst [get_cells -hierarchical -quiet -filter "ref_name == $ref" *] {
      dict set marked [get_full_name $inst] 1
    }
  }
  puts "view figures: [llength $output_arcs] output-to-output library arcs, on [dict size $marked] instances"

  # Requests {kind name port clock base meets}, inputs and outputs apart
  set inputs {}
  set outputs {}
  set meeting 0
  foreach line $lines {
    lassign [split $line "\t"] kind name clock_port
    set port [get_ports [list $name]]
    if {[llength $port] != 1} { error "view figures: no port $name" }
    set clk [view_figures_clock_of $clock_port]
    set base [get_property $clk period]
    switch -- $kind {
      setup - hold { set cone [get_fanout -from $port -flat -only_cells] }
      clock_to_output_max { set cone [get_fanin -to $port -flat -only_cells] }
      default { error "view figures: unknown arc kind $kind" }
    }
    set meets 0
    foreach inst $cone {
      if {[dict exists $marked [get_full_name $inst]]} { set meets 1; break }
    }
    incr meeting $meets
    set request [list $kind $name $port $clk $clock_port $base $meets]
    if {$kind eq "clock_to_output_max"} { lappend outputs $request } else { lappend inputs $request }
  }
  puts "view figures: [llength $inputs] input and [llength $outputs] output arcs, $meeting of them through such an instance"

  # Inputs with the derates, outputs without; pass A with every arc, pass B
  # with the output-to-output arcs off
  set figures [dict create]
  view_figures_pass $inputs A figures
  view_figures_switch $output_arcs 1
  view_figures_pass $inputs B figures
  view_figures_switch $output_arcs 0
  unset_timing_derate
  view_figures_pass $outputs A figures
  view_figures_switch $output_arcs 1
  view_figures_pass $outputs B figures
  view_figures_switch $output_arcs 0

  set out [open $out_file w]
  set loads [dict create]
  foreach request $outputs {
    dict set loads [lindex $request 1] [view_figures_load [lindex $request 2]]
  }
  dict for {key values} $figures {
    if {[llength $values] != 2} { error "view figures: [llength $values] figures for $key" }
    lassign $values a b
    set line [join [list {*}$key [view_figures_format $a] [view_figures_format $b]] "\t"]
    if {[string match clock_to_output* [lindex $key 0]]} {
      append line "\t[format %.3f [dict get $loads [lindex $key 1]]]"
    }
    puts $out $line
  }
  close $out
  puts "view figures: [dict size $figures] figures in $out_file"
}
