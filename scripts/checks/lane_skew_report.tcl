# ============================================================================
# lane_skew_report.tcl : per-lane capture skew report for hand-off
# ============================================================================

source [file join [file dirname [info script]] sta_design.tcl]
source [file join [file dirname [info script]] lane_capture.tcl]

set capture_flops 161
set corners {SS FF}
set lane_numbers {0 1 2 3}

# ----------------------------------------------------------------------------
# One level at one corner
# ----------------------------------------------------------------------------
# Flat: every lane from the top pins, and from where data and clock enter
# its partition. Block: the partition alone at its own pins.
if {[info exists ::env(CHECK_SESSION)]} {
  check::read_design
  set kind [lindex $::env(CHECK_SESSION) 0]
  if {$kind eq "flat"} {
    set lanes {}
    foreach lane $lane_numbers {
      lappend lanes lane$lane lclk$lane [list "lane${lane}_data\[*\]" lane${lane}_valid] u_lane$lane/
    }
  } else {
    set lanes [list block lclk {lane_data[*] lane_valid} ""]
  }

  set words {}
  foreach {name clock patterns prefix} $lanes {
    dict for {key value} [lane::measure $clock $patterns $prefix] {
      lappend words ${name}_$key=$value
    }
  }
  lane::without_derates
  foreach {name clock patterns prefix} $lanes {
    set nominal [lane::measure $clock $patterns $prefix]
    lappend words ${name}_nominal=[dict get $nominal spread]
    if {$prefix ne ""} {
      lappend words ${name}_inner_nominal=[dict get $nominal inner_spread]
    }
  }
  check::result {*}$words
  exit 0
}

# ----------------------------------------------------------------------------
# Report helpers
# ----------------------------------------------------------------------------
# A simple reStructuredText table, each column as wide as its widest cell
proc rst_table {rows} {
  set widths {}
  foreach row $rows {
    set column 0
    foreach cell $row {
      set width [string length $cell]
      if {$column >= [llength $widths]} {
        lappend widths $width
      } elseif {$width > [lindex $widths $column]} {
        lset widths $column $width
      }
      incr column
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set lines [list $rule]
  set index 0
  foreach row $rows {
    set cells {}
    foreach cell $row width $widths {
      lappend cells [format %-*s $width $cell]
    }
    lappend lines [string trimright [join $cells "  "]]
    if {$index == 0} {
      lappend lines $rule
    }
    incr index
  }
  lappend lines $rule
  return [join $lines \n]
}

# Paragraph text broken into lines of at most 75 characters
proc wrap {text} {
  set lines {}
  set line ""
  foreach word [split $text " "] {
    if {$line ne "" && [string length "$line $word"] > 75} {
      lappend lines $line
      set line $word
    } else {
      set line [string trimleft "$line $word"]
    }
  }
  lappend lines $line
  return [join $lines \n]
}

proc figure {words key} {
  if {![dict exists $words $key] || ![string is double -strict [dict get $words $key]]} {
    error "no figure $key"
  }
  return [dict get $words $key]
}

proc in_ps {value} {
  return [format %.1f $value]
}

# Verdict over the worst of the values, or empty without a limit
proc verdict {values limit} {
  if {$limit eq ""} {
    return [list "" ""]
  }
  set worst [tcl::mathfunc::max {*}$values]
  if {$worst > $limit} {
    lappend ::missed "[format %.1f $worst] ps over $limit ps"
    return [list $limit missed]
  }
  return [list $limit met]
}

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------
puts "lane_skew_report: capture spread, lclk insertion and skew of every lane, end to end and in the"
puts "  partition, at SS and FF in the functional mode; the report is written only when every figure"
puts "  is measured"

set report [check::setting CHECK_REPORT]
set target [check::setting CHECK_REPORT_TARGET lane-skew-report]
set report_title [check::setting CHECK_REPORT_TITLE "Dombay-FXR lane capture skew"]
set code [catch {
  set sessions {}
  foreach corner $corners {
    lappend sessions [check::session flat $corner func] [check::session block $corner func]
  }
  set results [check::run_sessions [info script] $sessions]
} message]
if {$code} {
  puts "lane_skew_report: $message"
  puts "REPORT lane_skew_report FAIL error=session"
  exit 1
}

# ----------------------------------------------------------------------------
# Limits of the specification and the plan's partition shares, in ps
# ----------------------------------------------------------------------------
# Rows: label, key, limit; lane keys are prefixed by laneN_
set flat_rows {
  {"Spread, end to end, 5% OCV"          spread          120}
  {"Spread, end to end, nominal"         nominal         ""}
  {"Spread in the partition, 5% OCV"     inner_spread    ""}
  {"Spread in the partition, nominal"    inner_nominal   45}
  {"lclk insertion, end to end"          insertion       350}
  {"lclk insertion in the partition"     inner_insertion 260}
  {"lclk skew at the capture flops"      skew            80}
}
set block_rows {
  {"Spread, 5% OCV"                      spread          ""}
  {"Spread, nominal"                     nominal         45}
  {"lclk insertion"                      insertion       260}
  {"lclk skew at the capture flops"      skew            80}
}

# ----------------------------------------------------------------------------
# Report text
# ----------------------------------------------------------------------------
set missed {}
set code [catch {
  set sections {}
  set section 3
  foreach corner $corners {
    set words [dict get $results "flat $corner func"]
    foreach lane $lane_numbers {
      if {[figure $words lane${lane}_count] != $capture_flops} {
        error "lane $lane reaches [figure $words lane${lane}_count] capture flops, not $capture_flops"
      }
    }
    set rows [list [list Figure {*}[lmap lane $lane_numbers {string cat "Lane " $lane}] Limit Result]]
    foreach row $flat_rows {
      lassign $row label key limit
      set values [lmap lane $lane_numbers {figure $words lane${lane}_$key}]
      set missed_before [llength $missed]
      lassign [verdict $values $limit] shown result
      if {[llength $missed] > $missed_before} {
        lset missed end "$corner end to end, $label: [lindex $missed end]"
      }
      lappend rows [list $label {*}[lmap value $values {in_ps $value}] $shown $result]
    }
    if {$corner eq "SS"} {
      set title "Slow corner (SS, 0.63 V, 100 C)"
      set lead "The figures at SS in the functional mode, the corner of the specification's targets, are given below in ps."
    } else {
      set title "Fast corner (FF)"
      set lead "The figures at FF in the functional mode are given below in ps and are held to the same limits."
    }
    set heading "$section. $title"
    lappend sections [join [list $heading [string repeat = [string length $heading]] "" [wrap $lead] "" [rst_table $rows]] \n]
    incr section
  }

  set rows [list [list Figure {*}$corners Limit Result]]
  foreach corner $corners {
    set words [dict get $results "block $corner func"]
    if {[figure $words block_count] != $capture_flops} {
      error "the partition reaches [figure $words block_count] capture flops, not $capture_flops"
    }
  }
  foreach row $block_rows {
    lassign $row label key limit
    set values [lmap corner $corners {figure [dict get $results "block $corner func"] block_$key}]
    set missed_before [llength $missed]
    lassign [verdict $values $limit] shown result
    if {[llength $missed] > $missed_before} {
      lset missed end "partition alone, $label: [lindex $missed end]"
    }
    lappend rows [list $label {*}[lmap value $values {in_ps $value}] $shown $result]
  }
  set heading "$section. Partition alone"
  lappend sections [join [list $heading [string repeat = [string length $heading]] "" \
    [wrap "The partition timed alone at its own pins, with its own constraints, gives the figures below in ps."] \
    "" [rst_table $rows]] \n]
} message]
if {$code} {
  puts "lane_skew_report: $message"
  puts "REPORT lane_skew_report FAIL error=figures"
  exit 1
}

# ----------------------------------------------------------------------------
# Provenance
# ----------------------------------------------------------------------------
set code [catch {
  set commit [exec git rev-parse --short=12 HEAD]
  # A report written outside the tree, as the hand-off set's copy is, has
  # nothing to leave out of the tree's state
  set root [file normalize [exec git rev-parse --show-toplevel]]
  set exclude {}
  if {[string first "$root/" [file normalize $report]] == 0} {
    set exclude [list ":(exclude)$report"]
  }
  set changed [exec git status --porcelain --untracked-files=no -- . {*}$exclude]
  set state [expr {$changed eq "" ? "" : " with uncommitted changes"}]
  set inputs {}
  foreach name {CHECK_TOP_NETLIST CHECK_BLOCK_NETLIST CHECK_TOP_SPEF_SS CHECK_TOP_SPEF_FF
                CHECK_BLOCK_SPEF_SS CHECK_BLOCK_SPEF_FF CHECK_TOP_SDC CHECK_BLOCK_SDC_FILE} {
    set path [check::setting $name]
    if {[lsearch -exact -index 0 $inputs $path] < 0} {
      lappend inputs [list $path [string range [lindex [exec sha1sum [check::need_file $path]] 0] 0 11]]
    }
  }
} message]
if {$code} {
  puts "lane_skew_report: $message"
  puts "REPORT lane_skew_report FAIL error=provenance"
  exit 1
}

set rows [list {File SHA-1}]
foreach input $inputs {
  lappend rows [list "``[lindex $input 0]``" [lindex $input 1]]
}

set text [join [list \
  ".. Generated by make $target (scripts/checks/lane_skew_report.tcl)" \
  "   from the final layouts. Run the target again rather than edit this file." \
  "" \
  "=====================================================" \
  $report_title \
  "=====================================================" \
  "" \
  "1. Layouts" \
  "==========" \
  "" \
  [wrap "This report was generated by ``make $target`` at commit ``$commit``$state from the netlists, parasitics and constraints below."] \
  "" \
  [rst_table $rows] \
  "" \
  "2. Method" \
  "=========" \
  "" \
  "Each lane input is timed from its top pin to the D pin of its capture flop" \
  "in the functional mode, with the partition's netlist and parasitics linked" \
  "into every copy and the clocks propagated. Its data-minus-clock arrival is" \
  "the data path's delay less the delay of the lane clock from its own pin to" \
  "that flop. The spread over the 161 inputs is the latest data against the" \
  "earliest clock less the earliest data against the latest clock, with 5%" \
  "OCV on cells and wires, and nominal without it. The partition's part is" \
  "taken the same way from the first pin inside the partition on each path," \
  "which is its port buffer's input. Insertion is the latest late-derated" \
  "clock arrival at a capture flop, and skew the largest late arrival less" \
  "the smallest early one among the capture flops, with the common path's" \
  "pessimism removed. The limits of 120, 350 and 80 ps are the" \
  "specification's, and 45 and 260 ps are the partition's shares of them" \
  "in the plan." \
  "" \
  {*}[lmap section $sections {string cat $section \n}] \
  ] \n]

set temporary $report.new
set handle [open $temporary w]
puts -nonewline $handle [string trimright $text]\n
close $handle
file rename -force $temporary $report

foreach miss $missed {
  puts "  MISSED $miss"
}
puts "REPORT lane_skew_report WRITTEN $report commit=$commit[expr {$state eq "" ? "" : "+changes"}] missed=[llength $missed]"
exit 0
