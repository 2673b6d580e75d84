# ============================================================================
# core_clock.tcl : core clock insertion and skew across both levels
# ============================================================================

source [file join [file dirname [info script]] sta_design.tcl]

# ----------------------------------------------------------------------------
# Limits of the specification, in ps at the slow corner
# ----------------------------------------------------------------------------
set limit(flat,insertion)      595.0
set limit(flat,skew)           100.0
set limit(top,block_insertion) 235.0
set limit(top,skew)             20.0
set limit(block,insertion)     300.0
set limit(block,skew)           30.0

# Name of each figure on the verdict line
set figure_names {
  flat,insertion      insertion_ps
  flat,skew           skew_ps
  top,block_insertion top_to_partition_ps
  top,skew            top_skew_ps
  block,insertion     partition_insertion_ps
  block,skew          partition_skew_ps
}

set clock_port core_clk

# ----------------------------------------------------------------------------
# One level
# ----------------------------------------------------------------------------
# Sinks are registers, copies of the lower level (by their timing view) and
# other macros. Insertion counts every sink. Skew counts registers alone,
# since a macro may be clocked early on purpose.
if {[info exists ::env(CHECK_SESSION)]} {
  check::read_design
  set kind  [lindex $::env(CHECK_SESSION) 0]
  set block [check::setting CHECK_BLOCK]
  set root  [sta::get_port_pin [get_ports $clock_port]]

  lassign [check::clock_tree $clock_port] order parent sinks
  set registers {}
  set block_pins {}
  set macros {}
  foreach sink $sinks {
    set cell [get_property [$sink instance] ref_name]
    if {$cell eq $block} {
      lappend block_pins $sink
    } elseif {[check::is_register $sink] && ![get_property [$sink instance] is_macro]} {
      lappend registers $sink
    } else {
      lappend macros $sink
    }
  }
  if {![llength $registers]} {
    error "$clock_port reaches no register"
  }

  set words [list registers=[llength $registers] block_pins=[llength $block_pins] macros=[llength $macros]]
  foreach {group pins} [list register $registers block $block_pins macro $macros] {
    if {![llength $pins]} {
      continue
    }
    set lates  [lmap pin $pins {expr {[check::late $pin] - [check::late $root]}}]
    set earlys [lmap pin $pins {expr {[check::early $pin] - [check::early $root]}}]
    set latest [tcl::mathfunc::max {*}$lates]
    lappend words ${group}_insertion=$latest ${group}_earliest=[tcl::mathfunc::min {*}$earlys]
    puts [format "  %-6s %-8s %6d sinks: late arrival up to %6.1f ps, early arrival from %6.1f ps" \
      $kind $group [llength $pins] $latest [tcl::mathfunc::min {*}$earlys]]
  }
  set insertion [tcl::mathfunc::max {*}[lmap pin $sinks {expr {[check::late $pin] - [check::late $root]}}]]
  set skew [check::tree_skew $order $parent $registers]
  puts [format "  %-6s insertion %6.1f ps over every sink, register skew %6.1f ps" $kind $insertion $skew]
  check::result {*}$words insertion=$insertion skew=$skew
  exit 0
}

# ----------------------------------------------------------------------------
# Tightened limits
# ----------------------------------------------------------------------------
# CHECK_CORE_CLOCK_LIMIT_<FIGURE> can lower one limit, for a run that must
# show a miss. A value above the specification's is refused.
set tightened {}
foreach {key name} $figure_names {
  set setting CHECK_CORE_CLOCK_LIMIT_[string toupper $name]
  set value [check::setting $setting $limit($key)]
  if {![regexp {^[0-9]+(\.[0-9]+)?$} $value] || $value <= 0 || $value > $limit($key)} {
    puts [format "core_clock: %s=%s is not a limit in ps above 0 and at most the specification's %.0f ps" \
      $setting $value $limit($key)]
    puts "CHECK core_clock FAIL error=setting"
    exit 1
  }
  if {$value < $limit($key)} {
    puts [format "core_clock: %s limit tightened to %.1f ps from the specification's %.0f ps by %s" \
      $name $value $limit($key) $setting]
    lappend tightened limit_$name=[format %.1f $value]
    set limit($key) $value
  }
}

# ----------------------------------------------------------------------------
# Both levels, the top alone and the partition alone
# ----------------------------------------------------------------------------
puts "core_clock: late (5% OCV) arrival of $clock_port at every sink, from the clock's own pin, at SS in"
puts "  the functional mode with propagated clocks; skew is the tree skew among registers with the common"
puts "  path's pessimism removed. Both levels with the partition linked flat, the top alone (partitions by"
puts "  their timing view, whose clock pin is a sink) and the partition alone."

set kinds {flat top block}
if {[catch {check::run_sessions [info script] [lmap kind $kinds {check::session $kind SS func}]} results]} {
  puts "core_clock: $results"
  puts "CHECK core_clock FAIL error=session"
  exit 1
}

set flat  [dict get $results "flat SS func"]
set top   [dict get $results "top SS func"]
set block [dict get $results "block SS func"]

set measured [dict create \
  flat,insertion      [dict get $flat insertion] \
  flat,skew           [dict get $flat skew] \
  top,block_insertion [expr {[dict exists $top block_insertion] ? [dict get $top block_insertion] : "none"}] \
  top,skew            [dict get $top skew] \
  block,insertion     [dict get $block insertion] \
  block,skew          [dict get $block skew]]

set missed {}
dict for {key value} $measured {
  if {$value eq "none"} {
    puts "  FAIL  $key: no copy of the partition is reached"
    lappend missed [dict get $figure_names $key]
  } elseif {$value > $limit($key)} {
    puts [format "  FAIL  %s %.1f ps over %g ps" $key $value $limit($key)]
    lappend missed [dict get $figure_names $key]
  }
}

set figures {}
if {[llength $missed]} {
  lappend figures missed=[join $missed ,]
}
foreach {key name} $figure_names {
  set value [dict get $measured $key]
  lappend figures $name=[expr {$value eq "none" ? $value : [format %.1f $value]}]
}
set failed [expr {[llength $missed] > 0}]
set verdict [expr {$failed ? "FAIL" : "PASS"}]
puts "CHECK core_clock $verdict [join [concat $figures $tightened]]"
exit $failed
