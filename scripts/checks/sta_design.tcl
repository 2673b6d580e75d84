# ============================================================================
# sta_design.tcl : timing sessions shared by the sign-off checks
# ============================================================================

namespace eval check {}

suppress_msg 1212

proc check::setting {name args} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {[llength $args]} {
    return [lindex $args 0]
  }
  error "missing setting $name"
}

proc check::need_file {path} {
  if {![file isfile $path]} {
    error "no file $path"
  }
  return $path
}

proc check::copies {cell} {
  return [get_cells -hierarchical -quiet -filter "ref_name == $cell" *]
}

# ============================================================================
# Sessions
# ============================================================================

# Settings of one session: flat (the top with every copy of the lower
# level linked in), top (the lower level by its timing view) or block.
proc check::session {kind corner mode} {
  set top   [check::setting CHECK_TOP]
  set block [check::setting CHECK_BLOCK]
  set settings [dict create CHECK_SESSION "$kind $corner $mode" CHECK_MODE $mode CHECK_CORNER $corner]
  switch $kind {
    flat {
      dict set settings CHECK_LIBS     [check::setting CHECK_LIBS_$corner]
      dict set settings CHECK_NETLISTS [list [check::setting CHECK_TOP_NETLIST] [check::setting CHECK_BLOCK_NETLIST]]
      dict set settings CHECK_DESIGN   $top
      dict set settings CHECK_SPEF     [list [check::setting CHECK_TOP_SPEF_$corner] "$block=[check::setting CHECK_BLOCK_SPEF_$corner]"]
      dict set settings CHECK_SDC      [check::setting CHECK_TOP_SDC]
      dict set settings CHECK_BLOCK_SDC "$block=[check::setting CHECK_BLOCK_SDC_FILE]"
    }
    top {
      dict set settings CHECK_LIBS     [concat [check::setting CHECK_LIBS_$corner] [check::setting CHECK_BLOCK_VIEW_$corner]]
      dict set settings CHECK_NETLISTS [list [check::setting CHECK_TOP_NETLIST]]
      dict set settings CHECK_DESIGN   $top
      dict set settings CHECK_SPEF     [list [check::setting CHECK_TOP_SPEF_$corner]]
      dict set settings CHECK_SDC      [check::setting CHECK_TOP_SDC]
      dict set settings CHECK_BLOCK_SDC ""
    }
    block {
      dict set settings CHECK_LIBS     [check::setting CHECK_LIBS_$corner]
      dict set settings CHECK_NETLISTS [list [check::setting CHECK_BLOCK_NETLIST]]
      dict set settings CHECK_DESIGN   $block
      dict set settings CHECK_SPEF     [list [check::setting CHECK_BLOCK_SPEF_$corner]]
      dict set settings CHECK_SDC      [check::setting CHECK_BLOCK_SDC_FILE]
      dict set settings CHECK_BLOCK_SDC ""
    }
    default {
      error "unknown session kind $kind"
    }
  }
  return $settings
}

# Runs the calling script once for each session, at most CHECK_THREADS at
# a time, echoes their reports and returns the RESULT words of each as a
# dict. A session that ends without its results stops the check.
proc check::run_sessions {script sessions} {
  set threads [check::setting CHECK_THREADS 4]
  set results {}
  for {set first 0} {$first < [llength $sessions]} {incr first $threads} {
    set running {}
    foreach settings [lrange $sessions $first [expr {$first + $threads - 1}]] {
      set saved {}
      dict for {name value} $settings {
        if {[info exists ::env($name)]} {
          dict set saved $name $::env($name)
        }
        set ::env($name) $value
      }
      set handle [open |[list [info nameofexecutable] -no_splash -exit $script 2>@1] r]
      dict for {name value} $settings {
        if {[dict exists $saved $name]} {
          set ::env($name) [dict get $saved $name]
        } else {
          unset ::env($name)
        }
      }
      lappend running [dict get $settings CHECK_SESSION] $handle
    }
    foreach {name handle} $running {
      set words {}
      set found 0
      set last {}
      while {[gets $handle line] >= 0} {
        set last [lrange [lappend last $line] end-3 end]
        if {[regexp {^RESULT (.*)$} $line -> pairs]} {
          set found 1
          foreach pair $pairs {
            lassign [split $pair =] key value
            dict set words $key $value
          }
        } elseif {[regexp {^(  |[a-z_]+:)} $line]} {
          puts $line
        }
      }
      if {[catch {close $handle} message] || !$found} {
        error "session $name gave no result ([string range $message 0 200]):\n  [join $last "\n  "]"
      }
      dict set results $name $words
    }
  }
  return $results
}

proc check::result {args} {
  puts "RESULT $args"
}

# ============================================================================
# Design
# ============================================================================

proc check::read_design {} {
  foreach lib [check::setting CHECK_LIBS] {
    read_liberty [check::need_file $lib]
  }
  foreach netlist [check::setting CHECK_NETLISTS] {
    read_verilog [check::need_file $netlist]
  }
  link_design [check::setting CHECK_DESIGN]
  check::read_parasitics
  check::read_constraints

  # A load that the constraints set after the parasitics is timed wrongly
  # until they are read again.
  check::read_parasitics
}

# A word CELL=FILE annotates every copy of a lower level, a bare FILE the top
proc check::read_parasitics {} {
  foreach word [check::setting CHECK_SPEF] {
    if {[regexp {^([^=]+)=(.+)$} $word -> cell path]} {
      set copies [check::copies $cell]
      if {![llength $copies]} {
        error "no copy of $cell for $path"
      }
      foreach copy $copies {
        read_spef -path [get_full_name $copy] [check::need_file $path]
      }
    } else {
      read_spef [check::need_file $word]
    }
  }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The port budgets' helper finds the register nearest the mean clock
# arrival anew at every call, which took five minutes a read at the top.
# Its answer depends only on the clock trees, so it is kept per clock.
rename ::source ::check::plain_source

proc ::source {args} {
  set code [catch {uplevel 1 [list ::check::plain_source {*}$args]} result options]
  if {[info procs ::at_mean_arrival] ne "" && ![string match *check::mean_arrival* [info body ::at_mean_arrival]]} {
    catch {rename ::check::fresh_mean_arrival ""}
    rename ::at_mean_arrival ::check::fresh_mean_arrival
    proc ::at_mean_arrival {clock} {
      if {![info exists ::check::mean_arrival($clock)]} {
        set ::check::mean_arrival($clock) [::check::fresh_mean_arrival $clock]
      }
      return $::check::mean_arrival($clock)
    }
  }
  return -options $options $result
}

proc check::read_constraints {} {
  set mode [check::setting CHECK_MODE func]
  set ::FXR_MODE $mode
  set ::env(FXR_MODE) $mode
  set ::clock_tree_built 1
  foreach sdc [check::setting CHECK_SDC] {
    read_sdc [check::need_file $sdc]
  }
  check::read_block_exceptions
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Exceptions inside the lower level
# ----------------------------------------------------------------------------
# A word CELL=SDC applies the exceptions of a lower level's own constraints
# to every copy of it. Clocks, port budgets and settings belong to the top,
# so only exceptions between the level's own cells and pins are kept, and
# one that names a port or a clock is left to the top's constraints. An SDC
# command that is not listed here stops the check.
set check::boundary_commands {
  create_clock create_generated_clock set_clock_uncertainty set_clock_latency
  set_clock_transition set_propagated_clock set_case_analysis set_driving_cell
  set_load set_input_transition set_timing_derate set_input_delay
  set_output_delay set_max_transition set_max_capacitance set_max_fanout
  group_path source
}
set check::boundary_queries {
  get_ports get_clocks all_inputs all_outputs all_clocks all_registers
}
set check::exception_commands {
  set_max_delay set_min_delay set_false_path set_multicycle_path
}
set check::boundary_token "<boundary>"

proc check::ignored {args} {
  return ""
}

proc check::boundary {args} {
  return $::check::boundary_token
}

proc check::boundary_clock {args} {
  return [list -clock $::check::boundary_token]
}

proc check::block_objects {instance command args} {
  with_output_to_variable said [list current_instance $instance]
  set code [catch {$command {*}$args} result]
  with_output_to_variable said current_instance
  if {$code} {
    error $result
  }
  return $result
}

proc check::block_exception {command args} {
  foreach word $args {
    if {[string first $::check::boundary_token $word] >= 0} {
      incr ::check::exceptions_left
      return
    }
  }
  $command {*}$args
  incr ::check::exceptions_kept
}

proc check::read_block_exceptions {} {
  set ::check::exceptions_kept 0
  set ::check::exceptions_left 0
  set words [check::setting CHECK_BLOCK_SDC ""]
  foreach word $words {
    if {![regexp {^([^=]+)=(.+)$} $word -> cell sdc]} {
      error "CHECK_BLOCK_SDC: expected CELL=SDC, got $word"
    }
    set handle [open [check::need_file $sdc]]
    set text [read $handle]
    close $handle
    set copies [check::copies $cell]
    if {![llength $copies]} {
      error "no copy of $cell for $sdc"
    }
    foreach copy $copies {
      set child [interp create]
      foreach command $::check::boundary_commands {
        $child alias $command check::ignored
      }
      foreach command $::check::boundary_queries {
        $child alias $command check::boundary
      }
      $child alias at_mean_arrival check::boundary_clock
      foreach command {get_cells get_pins get_nets} {
        $child alias $command check::block_objects [get_full_name $copy] $command
      }
      foreach command $::check::exception_commands {
        $child alias $command check::block_exception $command
      }
      $child eval [list set ::FXR_MODE $::FXR_MODE]
      set code [catch {$child eval $text} message]
      interp delete $child
      if {$code} {
        error "exceptions of $cell from $sdc in [get_full_name $copy]: $message"
      }
    }
  }
  if {[llength $words]} {
    puts "  lower level: $::check::exceptions_kept exceptions applied inside its copies,\
$::check::exceptions_left left to the top's constraints"
  }
}

# ============================================================================
# Clock trees
# ============================================================================

# Every pin that a clock port reaches through wires and cell arcs, in the
# order reached, with the pin it is reached from. A sink is a clock pin
# that ends the tree at a register or macro (it has a timing check or a
# clock-to-output arc).
proc check::clock_tree {port} {
  set root [sta::get_port_pin [get_ports $port]]
  set parent [dict create $root ""]
  set order [list $root]
  set sinks {}
  for {set index 0} {$index < [llength $order]} {incr index} {
    set pin [lindex $order $index]
    set onward 0
    set checked 0
    foreach vertex [$pin vertices] {
      set edges [$vertex out_edge_iterator]
      while {[$edges has_next]} {
        set edge [$edges next]
        set role [$edge role]
        if {$role eq "wire" || $role eq "combinational"} {
          set next [$edge to_pin]
          if {[sta::is_clock $next]} {
            set onward 1
            if {![dict exists $parent $next]} {
              dict set parent $next $pin
              lappend order $next
            }
          }
        } elseif {$role in {setup hold recovery removal "Reg Clk to Q"}} {
          set checked 1
        }
      }
      $edges finish
    }
    if {!$onward && $checked} {
      lappend sinks $pin
    }
  }
  return [list $order $parent $sinks]
}

proc check::late {pin} {
  return [get_property $pin arrival_max_rise]
}

proc check::early {pin} {
  return [get_property $pin arrival_min_rise]
}

proc check::is_register {pin} {
  return [get_property $pin is_register_clock]
}

# Largest late arrival minus smallest early arrival over two different
# sinks, less the late-early difference at the last pin their paths share
# (the common path's pessimism). Nodes are visited leaves first.
proc check::tree_skew {order parent sinks} {
  if {[llength $sinks] < 2} {
    return 0.0
  }
  set below {}
  foreach sink $sinks {
    dict set below $sink [list [list [check::late $sink] [check::early $sink] $sink]]
  }
  set worst ""
  foreach pin [lreverse $order] {
    if {![dict exists $below $pin]} {
      continue
    }
    set branches [dict get $below $pin]
    if {[llength $branches] > 1} {
      set by_late  [lsort -real -decreasing -index 0 $branches]
      set by_early [lsort -real -increasing -index 1 $branches]
      lassign [lindex $by_late 0] late_0 - id_late
      lassign [lindex $by_early 0] - early_0 id_early
      if {$id_late ne $id_early} {
        set spread [expr {$late_0 - $early_0}]
      } else {
        set spread [expr {max([lindex $by_late 0 0] - [lindex $by_early 1 1],
                              [lindex $by_late 1 0] - [lindex $by_early 0 1])}]
      }
      set common [expr {[check::late $pin] - [check::early $pin]}]
      set skew [expr {$spread - $common}]
      if {$worst eq "" || $skew > $worst} {
        set worst $skew
      }
    }
    set up [dict get $parent $pin]
    if {$up eq ""} {
      continue
    }
    set late  [tcl::mathfunc::max {*}[lmap branch $branches {lindex $branch 0}]]
    set early [tcl::mathfunc::min {*}[lmap branch $branches {lindex $branch 1}]]
    dict lappend below $up [list $late $early $pin]
  }
  return $worst
}
