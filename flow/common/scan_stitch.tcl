# ============================================================================
# scan_stitch.tcl : scan chains stitched by location, one clock each
# ============================================================================

# Needs from the block's settings: scan_chains, scan_max_length,
# scan_port_buffer, scan_sync_first.

set block [ord::get_db_block]
if {![info exists scan_port_buffer]} {
  set scan_port_buffer $scan_out_buffer
}

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------
proc stitch_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Columns of flops, serpentine in y, walked west to east or east to west.
proc stitch_sweep {flops band westward} {
  set columns {}
  foreach flop $flops {
    lassign [stitch_center $flop] x y
    dict lappend columns [expr {int($x / $band)}] [list $y $flop]
  }
  set keys [lsort -integer [dict keys $columns]]
  if {$westward} {
    set keys [lreverse $keys]
  }
  set order {}
  set upward 0
  foreach key $keys {
    set column [lsort -real -index 0 [dict get $columns $key]]
    if {!$upward} {
      set column [lreverse $column]
    }
    foreach pair $column {
      lappend order [lindex $pair 1]
    }
    set upward [expr {!$upward}]
  }
  return $order
}

# A chain starts and ends at the east edge, where its ports are: westward
# through its northern half and back eastward through its southern half.
proc stitch_order {flops band} {
  set ys [lsort -real [lmap flop $flops { lindex [stitch_center $flop] 1 }]]
  set middle [lindex $ys [expr {[llength $ys] / 2}]]
  set north {}
  set south {}
  foreach flop $flops {
    if {[lindex [stitch_center $flop] 1] >= $middle} {
      lappend north $flop
    } else {
      lappend south $flop
    }
  }
  return [concat [stitch_sweep $north $band 1] [stitch_sweep $south $band 0]]
}

proc stitch_net {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# A new port buffer goes a few microns inside its pin; detailed placement
# legalizes it.
proc stitch_place_near {inst port} {
  set pin_box [[[ord::get_db_block] findBTerm $port] getBBox]
  set core    [[ord::get_db_block] getCoreArea]
  set x [expr {min(max([$pin_box xMin], [$core xMin] + [fxr::dbu 3.0]), [$core xMax] - [fxr::dbu 3.0])}]
  $inst setLocation $x [$pin_box yMin]
  $inst setPlacementStatus PLACED
}

proc stitch_port_net {block port} {
  set bterm [$block findBTerm $port]
  set net   [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  return $net
}

# ----------------------------------------------------------------------------
# Flops by clock
# ----------------------------------------------------------------------------
set by_clock {}
foreach inst [$block getInsts] {
  if {[regexp {^SDF} [[$inst getMaster] getName]]} {
    set root [fxr::clock_root $inst]
    if {$root eq ""} {
      error "scan stitch: [$inst getName] has no clock port"
    }
    dict lappend by_clock $root $inst
  }
}

set chains_of {}
foreach chain $scan_chains {
  lassign $chain index clock
  dict lappend chains_of $clock $index
}
foreach clock [dict keys $by_clock] {
  if {![dict exists $chains_of $clock]} {
    error "scan stitch: no chain for the flops of $clock"
  }
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
set band        [fxr::dbu 2.0]
set description {}
set listing     {}

dict for {clock indexes} $chains_of {
  # North to south: the first chain of a clock takes its northern flops
  set flops [lsort -real -decreasing -index 0 \
    [lmap flop [dict get $by_clock $clock] { list [lindex [stitch_center $flop] 1] $flop }]]
  set flops [lmap pair $flops { lindex $pair 1 }]
  set count [llength $indexes]
  set share [expr {int(ceil(double([llength $flops]) / $count))}]

  set part 0
  foreach index $indexes {
    set members [lrange $flops $part [expr {$part + $share - 1}]]
    incr part $share
    set order   [stitch_order $members $band]
    if {[llength $order] > $scan_max_length} {
      error "scan stitch: chain $index holds [llength $order] flops, over $scan_max_length"
    }

    # No chain ends on a synchronizer's first stage, whose output may feed
    # only its second stage: the last other flop moves to the end
    if {[string match $scan_sync_first [[lindex $order end] getName]]} {
      set last [llength $order]
      while {[incr last -1] >= 0 && [string match $scan_sync_first [[lindex $order $last] getName]]} {}
      if {$last < 0} {
        error "scan stitch: chain $index holds only synchronizer stages"
      }
      set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
    }

    # Scan input through a buffer of its own to the first flop, each QN to
    # the next SI
    set in_net [stitch_port_net $block "scan_in\[$index\]"]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_port_buffer] "scan_in_buffer_$index"]
    set previous [odb::dbNet_create $block "scan_in_buffered_$index"]
    [$buffer findITerm A] connect $in_net
    [$buffer findITerm Y] connect $previous
    stitch_place_near $buffer "scan_in\[$index\]"
    foreach flop $order {
      [$flop findITerm SI] connect $previous
      set previous [stitch_net $block [$flop findITerm QN] "[$flop getName]_scan_q"]
    }

    # Last flop to the scan output through a buffer of its own
    set port_net [stitch_port_net $block "scan_out\[$index\]"]
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        $iterm disconnect
        if {[regexp {^TIE} [[$driver getMaster] getName]]} {
          set used 0
          foreach other [$driver getITerms] {
            if {[$other getNet] ne "NULL" && [[$other getNet] getSigType] ni {POWER GROUND}} {
              set used 1
            }
          }
          if {!$used} {
            odb::dbInst_destroy $driver
          }
        }
      }
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_port_buffer] "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
    stitch_place_near $buffer "scan_out\[$index\]"

    set length [llength $order]
    lappend description [format "%-12s %-13s %6d  %-9s %6d" "scan_in\[$index\]" "scan_out\[$index\]" $length $clock $length]
    foreach flop $order {
      lappend listing "$index [$flop getName]"
    }
    puts "scan chain $index: $length flops on $clock"
  }
}

global_connect

fxr::write_report $env(FLOW_REPORTS)/scan_chains.txt [join [concat \
  [list "# scan_in     scan_out      length  clock     inversions"] $description] "\n"]
fxr::write_report $env(FLOW_REPORTS)/scan_order.txt [join $listing "\n"]
