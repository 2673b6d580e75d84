# ============================================================================
# clock_slew.tcl : slew at every clock tree pin against the SDC's limit
# ============================================================================

source [file join [file dirname [info script]] sta_design.tcl]

# ----------------------------------------------------------------------------
# One level in one mode at one corner
# ----------------------------------------------------------------------------
# The constraints' own set_max_transition -clock_path gives each clock its
# limit, recorded as they are read.
if {[info exists ::env(CHECK_SESSION)]} {
  set ::clock_limits {}
  rename set_max_transition plain_set_max_transition
  proc set_max_transition {args} {
    if {"-clock_path" in $args} {
      set value [lindex [lsearch -all -inline -not -regexp $args {^-}] 0]
      foreach clock [lindex $args end] {
        dict set ::clock_limits [get_name $clock] $value
      }
    }
    plain_set_max_transition {*}$args
  }
  check::read_design

  set words {}
  set limited 0
  dict for {clock limit} $::clock_limits {
    foreach source [get_property [get_clocks $clock] sources] {
      lassign [check::clock_tree [get_full_name $source]] order
      set worst 0.0
      set worst_pin ""
      set over 0
      foreach pin $order {
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
          set worst $slew
          set worst_pin [get_full_name $pin]
        }
        if {$slew > $limit} {
          incr over
        }
      }
      incr limited
      puts [format "  %-16s %-8s %6d tree pins, slew up to %6.1f ps at %s, %d over %.1f ps" \
        $::env(CHECK_SESSION) $clock [llength $order] $worst $worst_pin $over $limit]
      lappend words ${clock}_worst=$worst ${clock}_over=$over ${clock}_limit=$limit
    }
  }
  check::result limited=$limited {*}$words
  exit 0
}

# ----------------------------------------------------------------------------
# Levels whose constraints limit clock slew
# ----------------------------------------------------------------------------
proc mentions_clock_limit {sdc} {
  set handle [open [check::need_file $sdc]]
  set text [read $handle]
  close $handle
  foreach line [split $text "\n"] {
    if {![regexp {^\s*#} $line] && [string match *set_max_transition* $line] && [string match *-clock_path* $line]} {
      return 1
    }
  }
  return 0
}

if {[catch {
  set top_sdc   [check::setting CHECK_TOP_SDC]
  set block_sdc [check::setting CHECK_BLOCK_SDC_FILE]
  set kinds {}
  if {[mentions_clock_limit $top_sdc]} {
    lappend kinds flat
  }
  if {[mentions_clock_limit $block_sdc]} {
    lappend kinds block
  }
} message]} {
  puts "clock_slew: $message"
  puts "CHECK clock_slew FAIL error=unreadable"
  exit 1
}
if {![llength $kinds]} {
  puts "clock_slew: neither $top_sdc nor $block_sdc sets set_max_transition -clock_path, so no clock\
slew limit applies"
  puts "CHECK clock_slew N/A reason=no_clock_path_limit_in_the_constraints"
  exit 0
}

puts "clock_slew: the largest slew (rise or fall, late) at every pin that each limited clock reaches from"
puts "  its port through buffers, gates and muxes, sinks included, at each corner and mode with the"
puts "  final parasitics; a level is measured where its own constraints set the limit ([join $kinds {, }])."

set code [catch {
  set sessions {}
  foreach kind $kinds {
    foreach mode [check::setting CHECK_MODES "func shift"] {
      foreach corner [check::setting CHECK_CORNERS "SS TT FF"] {
        lappend sessions [check::session $kind $corner $mode]
      }
    }
  }
  check::run_sessions [info script] $sessions
} results]
if {$code} {
  puts "clock_slew: $results"
  puts "CHECK clock_slew FAIL error=session"
  exit 1
}

set failed 0
set worst 0.0
set over 0
dict for {name words} $results {
  if {[dict get $words limited] == 0} {
    puts "  FAIL  $name: the constraints mention a clock slew limit, but none was set"
    set failed 1
  }
  dict for {key value} $words {
    if {[string match *_worst $key]} {
      set worst [expr {max($worst, $value)}]
    } elseif {[string match *_over $key] && $value > 0} {
      puts "  FAIL  $name: $value pins of [string range $key 0 end-5] over the limit"
      incr over $value
      set failed 1
    }
  }
}

set verdict [expr {$failed ? "FAIL" : "PASS"}]
puts [format "CHECK clock_slew %s worst_ps=%.1f pins_over=%d sessions=%d" $verdict $worst $over [dict size $results]]
exit $failed
