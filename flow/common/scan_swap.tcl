# ============================================================================
# scan_swap.tcl : replace every plain flop by its scan twin
# ============================================================================

# The kit's scan flop has more pins than the plain one, so the swap builds a
# new instance of the same name and joins the old nets to it. SE goes to
# scan_en now; SI stays open until the chains are stitched by location.
set block       [ord::get_db_block]
set db          [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped     0

foreach inst [$block getInsts] {
  set twin [fxr::scan_twin [[$inst getMaster] getName]]
  if {$twin eq ""} {
    continue
  }

  # Old connections and membership
  set name  [$inst getName]
  set group [$inst getGroup]
  set pins  {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend pins [[$iterm getMTerm] getName] $net
    }
  }

  # New cell
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name]
  foreach {pin net} $pins {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
  incr swapped
}

global_connect
puts "scan swap: $swapped flops"
