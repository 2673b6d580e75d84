# ============================================================================
# lane_capture.tcl : lane capture spread, insertion and skew
# ============================================================================

namespace eval lane {}

# Path delays from the lane ports to their capture flops' D pins, late or
# early, one search for the whole lane: {port {delay data_pin clock_pin
# inner}}. Inner is the part of the delay from the first pin whose name
# starts with the prefix, or "" without one. A search frees the paths of
# the one before, so each is read at once.
proc lane::capture_paths {ports side prefix} {
  set found {}
  set paths [find_timing_paths -from $ports -path_delay $side \
    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach path $paths {
    set clock_pin [get_property $path endpoint_clock_pin]
    if {$clock_pin eq "" || ![check::is_register $clock_pin]} {
      continue
    }
    set points [get_property $path points]
    set arrival_end [get_property [lindex $points end] arrival]
    set delay [expr {$arrival_end - [get_property [lindex $points 0] arrival]}]
    set inner ""
    if {$prefix ne ""} {
      foreach point $points {
        if {[string match $prefix* [get_full_name [get_property $point pin]]]} {
          set inner [expr {$arrival_end - [get_property $point arrival]}]
          break
        }
      }
    }
    set port [get_full_name [get_property $path startpoint]]
    dict lappend found $port [list $delay [get_property $path endpoint] $clock_pin $inner]
  }
  return $found
}

# First pin of a clock pin's tree path whose name starts with the prefix
proc lane::tree_entry {parent sink prefix} {
  set entry ""
  set pin $sink
  while {$pin ne ""} {
    if {[string match $prefix* [get_full_name $pin]]} {
      set entry $pin
    }
    set pin [dict get $parent $pin]
  }
  if {$entry eq ""} {
    error "the clock reaches [get_full_name $sink] without passing $prefix"
  }
  return $entry
}

# Data-minus-clock arrival over the lane's capture flops: its spread (the
# latest data against the earliest clock less the earliest data against
# the latest clock), the latest clock and the skew among the clock pins.
# Each port must reach exactly one flop. With a prefix, the same figures
# are also taken from where data and clock enter that instance (inner_*).
proc lane::measure {clock patterns {prefix ""}} {
  set ports [get_ports $patterns]
  set root  [sta::get_port_pin [get_ports $clock]]
  set late  [lane::capture_paths $ports max $prefix]
  set early [lane::capture_paths $ports min $prefix]
  lassign [check::clock_tree $clock] order parent sinks

  set figures [dict create]
  set clock_pins {}
  foreach port $ports {
    set name [get_full_name $port]
    foreach side {late early} {
      if {![dict exists [set $side] $name] || [llength [dict get [set $side] $name]] != 1} {
        error "$name does not reach exactly one capture flop ($side paths)"
      }
    }
    lassign [lindex [dict get $late $name] 0] data_late - clock_pin inner_late
    lassign [lindex [dict get $early $name] 0] data_early - - inner_early
    set ends [list {} $data_late $data_early $root]
    if {$prefix ne ""} {
      if {$inner_late eq "" || $inner_early eq ""} {
        error "the path from $name never enters $prefix"
      }
      lappend ends inner_ $inner_late $inner_early [lane::tree_entry $parent $clock_pin $prefix]
    }
    foreach {tag from_late from_early start} $ends {
      set clock_late  [expr {[check::late $clock_pin] - [check::late $start]}]
      set clock_early [expr {[check::early $clock_pin] - [check::early $start]}]
      set up   [expr {$from_late - $clock_early}]
      set down [expr {$from_early - $clock_late}]
      foreach {key value pick} [list ${tag}high $up max ${tag}low $down min ${tag}insertion $clock_late max] {
        if {[dict exists $figures $key]} {
          set value [tcl::mathfunc::$pick [dict get $figures $key] $value]
        }
        dict set figures $key $value
      }
    }
    lappend clock_pins $clock_pin
  }

  set result [dict create count [llength $ports] \
    spread [expr {[dict get $figures high] - [dict get $figures low]}] \
    insertion [dict get $figures insertion] \
    skew [check::tree_skew $order $parent $clock_pins]]
  if {$prefix ne ""} {
    dict set result inner_spread [expr {[dict get $figures inner_high] - [dict get $figures inner_low]}]
    dict set result inner_insertion [dict get $figures inner_insertion]
  }
  return $result
}

proc lane::without_derates {} {
  foreach side {-early -late} {
    set_timing_derate $side 1.0 -cell_delay
    set_timing_derate $side 1.0 -net_delay
  }
}
