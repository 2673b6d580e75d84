# ============================================================================
# lane_capture_skew.tcl : lane capture spread, insertion and skew
# ============================================================================

source [file join [file dirname [info script]] sta_design.tcl]
source [file join [file dirname [info script]] lane_capture.tcl]

# ----------------------------------------------------------------------------
# Limits of the specification, in ps at the slow corner
# ----------------------------------------------------------------------------
set limit(flat,spread)     120.0
set limit(flat,insertion)  350.0
set limit(flat,skew)        80.0
set limit(block,nominal)    45.0
set limit(block,insertion) 260.0
set limit(block,skew)       80.0

# Name of each figure on the verdict line
set figure_names {
  flat,spread     spread_ps
  flat,insertion  insertion_ps
  flat,skew       skew_ps
  block,nominal   partition_nominal_spread_ps
  block,insertion partition_insertion_ps
  block,skew      partition_skew_ps
}

set capture_flops 161

# Clock port and lane ports of each lane, at each level
set lanes(flat) {}
foreach lane {0 1 2 3} {
  lappend lanes(flat) lclk$lane [list "lane${lane}_data\[*\]" lane${lane}_valid]
}
set lanes(block) [list lclk {lane_data[*] lane_valid}]

# ----------------------------------------------------------------------------
# One level
# ----------------------------------------------------------------------------
if {[info exists ::env(CHECK_SESSION)]} {
  check::read_design
  set kind [lindex $::env(CHECK_SESSION) 0]

  set words {}
  set measured {}
  foreach {clock patterns} $lanes($kind) {
    set figures [lane::measure $clock $patterns]
    dict set measured $clock [lmap key {count spread insertion skew} {dict get $figures $key}]
  }

  # The partition's share of the spread is nominal, without the derates
  lane::without_derates
  foreach {clock patterns} $lanes($kind) {
    lassign [dict get $measured $clock] count spread insertion skew
    set nominal [dict get [lane::measure $clock $patterns] spread]
    puts [format "  %-6s %-6s %3d capture flops: spread %6.1f ps (nominal %6.1f), insertion %6.1f ps, skew %6.1f ps" \
      $kind $clock $count $spread $nominal $insertion $skew]
    lappend words ${clock}_count=$count ${clock}_spread=$spread ${clock}_nominal=$nominal \
      ${clock}_insertion=$insertion ${clock}_skew=$skew
  }
  check::result {*}$words
  exit 0
}

# ----------------------------------------------------------------------------
# Whole lane from the top pins, and the partition at its own pins
# ----------------------------------------------------------------------------
puts "lane_capture_skew: for every lane input, its path delay to the capture flop's D pin minus the lane"
puts "  clock's arrival at that flop, both from their own pins, at SS in the functional mode with"
puts "  propagated clocks. Spread is the latest data against the earliest clock less the earliest data"
puts "  against the latest clock (5% OCV; nominal without it); insertion is the latest late clock arrival"
puts "  and skew the tree skew with the common path's pessimism removed. End to end in the top with the"
puts "  partition linked flat, and the partition alone at its own pins."

if {[catch {check::run_sessions [info script] [list [check::session flat SS func] [check::session block SS func]]} results]} {
  puts "lane_capture_skew: $results"
  puts "CHECK lane_capture_skew FAIL error=session"
  exit 1
}

set missed {}
set miscounted 0
set worst {}
foreach kind {flat block} {
  set words [dict get $results "$kind SS func"]
  foreach {clock patterns} $lanes($kind) {
    if {[dict get $words ${clock}_count] != $capture_flops} {
      puts "  FAIL  $kind $clock has [dict get $words ${clock}_count] capture flops, not $capture_flops"
      set miscounted 1
    }
    foreach figure {spread nominal insertion skew} {
      set value [dict get $words ${clock}_$figure]
      dict set worst $kind,$figure [expr {[dict exists $worst $kind,$figure] ? max([dict get $worst $kind,$figure], $value) : $value}]
      if {[info exists limit($kind,$figure)] && $value > $limit($kind,$figure)} {
        puts [format "  FAIL  %s %s %s %.1f ps over %.0f ps" $kind $clock $figure $value $limit($kind,$figure)]
        set name [dict get $figure_names $kind,$figure]
        if {$name ni $missed} {
          lappend missed $name
        }
      }
    }
  }
}

# A wrong count of capture flops is no figure that a pending row can cover
set figures {}
if {$miscounted} {
  lappend figures error=capture_flops
}
if {[llength $missed]} {
  lappend figures missed=[join $missed ,]
}
foreach {key name} $figure_names {
  lappend figures $name=[format %.1f [dict get $worst $key]]
}
set failed [expr {$miscounted || [llength $missed] > 0}]
set verdict [expr {$failed ? "FAIL" : "PASS"}]
puts "CHECK lane_capture_skew $verdict [join $figures]"
exit $failed
