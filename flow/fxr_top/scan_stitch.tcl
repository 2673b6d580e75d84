# ============================================================================
# scan_stitch.tcl : top scan chains stitched by location
# ============================================================================

# Chains 16 to 18 take the top's core_clk flops and chain 19 its hclk
# flops. Chains 0 to 15 run inside the partitions and reach the ports
# through the RTL.
set block [ord::get_db_block]
set core_chains {16 17 18}
set bus_chain   19
set chain_limit 1600

# The clock port behind a net, through buffers, inverters and clock gates
proc clock_root {net} {
  global root_of
  if {[info exists root_of($net)]} {
    return $root_of($net)
  }
  set root ""
  foreach bterm [$net getBTerms] {
    set root [$bterm getName]
  }
  if {$root eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
          set root [clock_root [$input getNet]]
        }
      }
    }
  }
  set root_of($net) $root
  return $root
}

# ============================================================================
# Flops by domain
# ============================================================================

set domain_flops [dict create core_clk {} hclk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $domain_flops $root]} {
    error "scan flop [$inst getName] is clocked from '$root', which has no top chain"
  }
  dict lappend domain_flops $root $inst
}

# ============================================================================
# Order
# ============================================================================

# Flops run in a serpentine through horizontal bands, so that each step of
# a chain is short. The core flops are cut into three chains of equal
# length in that order.
proc serpentine {flops bands} {
  set lowest 1e12
  set highest -1e12
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set lowest  [expr {min($lowest, $y)}]
    set highest [expr {max($highest, $y)}]
  }
  set band_height [expr {($highest - $lowest) / double($bands) + 1}]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [expr {int(($highest - $y) / $band_height)}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  return [lmap entry [lsort -index 1 -real [lsort -index 0 -integer $keyed]] {lindex $entry 2}]
}

# A chain never ends on a synchronizer's first stage, whose output must
# feed its second stage alone
proc chain_end_safe {flops} {
  set last [lindex $flops end]
  if {![string match *sync_meta* [$last getName]]} {
    return $flops
  }
  for {set index [expr {[llength $flops] - 2}]} {$index >= 0} {incr index -1} {
    if {![string match *sync_meta* [[lindex $flops $index] getName]]} {
      set swap [lindex $flops $index]
      lset flops $index $last
      lset flops end $swap
      return $flops
    }
  }
  error "every flop of a chain is a synchronizer's first stage"
}

set core_order [serpentine [dict get $domain_flops core_clk] 24]
set core_count [llength $core_order]
set share [expr {int(ceil($core_count / double([llength $core_chains])))}]
set chains {}
foreach chain $core_chains {
  set first [expr {($chain - [lindex $core_chains 0]) * $share}]
  dict set chains $chain [lrange $core_order $first [expr {$first + $share - 1}]]
}
dict set chains $bus_chain [serpentine [dict get $domain_flops hclk] 4]

# ============================================================================
# Stitch
# ============================================================================

# SDFH has only QN, so each chain inverts at every stage; the shift test
# expects that. The scan_out ports are tied low in the RTL and are taken
# off their tie net here.
set report [open $out/scan_chains.txt w]
dict for {chain flops} $chains {
  if {[llength $flops] == 0} {
    error "chain $chain has no flops"
  }
  if {[llength $flops] > $chain_limit} {
    error "chain $chain has [llength $flops] flops, over $chain_limit"
  }
  set flops [chain_end_safe $flops]
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "scan_[$inst getName]"]
    }
    set previous [$output getNet]
    puts $report "$chain [$inst getName]"
  }
  set port [$block findBTerm "scan_out\[$chain\]"]
  $port disconnect
  $port connect $previous
  puts "scan: chain $chain has [llength $flops] flops"
}
close $report

# Tie cells left without a load go
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
      odb::dbInst_destroy $inst
    }
  }
}
