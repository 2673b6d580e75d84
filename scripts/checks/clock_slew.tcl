# ============================================================================
# clock_slew.tcl : slew at every clock tree pin against the SDC's limit
# ============================================================================

source [file join [file dirname [info script]] sta_design.tcl]

# ----------------------------------------------------------------------------
# One level in one mode at one corner
# ----------------------------------------------------------------------------
# The constraints' own set_max_transition -clock_path gives each clock its
# limit, recorded as they are read.
# Ports and partition pins, buffers and inverters, gates and muxes, and
# the clock pins of registers and SRAMs
proc pin_kind {pin} {
  if {[get_property $pin is_port] || [get_property $pin is_hierarchical]} {
    return port
  }
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_memory]} {
    return sram
  }
  if {[get_property $cell is_macro]} {
    return port
  }
  if {[check::is_register $pin]} {
    return register
  }
  set master [get_lib_cells -quiet -of_objects $cell]
  if {$master ne "" && ([get_property $master is_buffer] || [get_property $master is_inverter])} {
    return buffer
  }
  return gate
}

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
  set kinds {port buffer gate register sram}
  dict for {clock limit} $::clock_limits {
    foreach source [get_property [get_clocks $clock] sources] {
      lassign [check::clock_tree [get_full_name $source]] order
      set worst 0.0
      set worst_pin ""
      set over 0
      foreach kind $kinds {
        dict set count $kind 0
        dict set kind_worst $kind 0.0
      }
      foreach pin $order {
        set kind [pin_kind $pin]
        set slew [get_property $pin slew_max]
        dict incr count $kind
        if {$slew > [dict get $kind_worst $kind]} {
          dict set kind_worst $kind $slew
        }
        if {$slew > $worst} {
          set worst $slew
          set worst_pin [get_full_name $pin]
        }
        if {$slew > $limit} {
          incr over
          if {$over <= 5} {
            puts [format "  %-16s %-8s over %.1f ps: %s %.1f ps" $::env(CHECK_SESSION) $clock $limit \
              [get_full_name $pin] $slew]
          }
        }
      }
      incr limited
      puts [format "  %-16s %-8s %6d tree pins, slew up to %6.1f ps at %s, %d over %.1f ps" \
        $::env(CHECK_SESSION) $clock [llength $order] $worst $worst_pin $over $limit]
      set parts {}
      foreach kind $kinds {
        if {[dict get $count $kind]} {
          lappend parts [format "%s %d up to %.1f" $kind [dict get $count $kind] [dict get $kind_worst $kind]]
          lappend words ${clock}_${kind}=[dict get $kind_worst $kind]
        }
      }
      puts [format "  %-16s %-8s by kind: %s" $::env(CHECK_SESSION) $clock [join $parts {, }]]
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
    lappend kinds flat top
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

set unlimited 0
set worst 0.0
set over 0
set by_kind {}
dict for {name words} $results {
  if {[dict get $words limited] == 0} {
    puts "  FAIL  $name: the constraints mention a clock slew limit, but none was set"
    set unlimited 1
  }
  lassign $name level corner
  dict for {key value} $words {
    if {[regexp {_(port|buffer|gate|register|sram)$} $key -> kind]} {
      set key "$level $corner $kind"
      if {![dict exists $by_kind $key] || $value > [dict get $by_kind $key]} {
        dict set by_kind $key $value
      }
    } elseif {[string match *_worst $key]} {
      set worst [expr {max($worst, $value)}]
    } elseif {[string match *_over $key] && $value > 0} {
      puts "  FAIL  $name: $value pins of [string range $key 0 end-5] over the limit"
      incr over $value
    }
  }
}

puts "clock_slew: largest slew in ps by level, corner and kind of pin, both modes"
foreach level {block top flat} {
  foreach corner {SS TT FF} {
    set parts {}
    foreach kind {port buffer gate register sram} {
      if {[dict exists $by_kind "$level $corner $kind"]} {
        lappend parts [format "%s %.1f" $kind [dict get $by_kind "$level $corner $kind"]]
      }
    }
    if {[llength $parts]} {
      puts [format "  %-5s %s  %s" $level $corner [join $parts {, }]]
    }
  }
}

# A session without a limit is no figure that a pending row can cover
if {$unlimited} {
  set verdict "FAIL error=unset_limit"
} elseif {$over} {
  set verdict "FAIL missed=pins_over"
} else {
  set verdict "PASS"
}
puts [format "CHECK clock_slew %s worst_ps=%.1f pins_over=%d sessions=%d" $verdict $worst $over [dict size $results]]
exit [expr {$verdict ne "PASS"}]
