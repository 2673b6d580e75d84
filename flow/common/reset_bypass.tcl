# ============================================================================
# reset_bypass.tcl : plain AND-OR for the scan bypass of the resets
# ============================================================================

# Synthesis maps a scan bypass multiplexer of a reset as a three-term
# AO222 or OA222 whose third term is the consensus of the other two. That
# term keeps the raw reset port sensitizable with scan_mode held at 0, so
# timing and the crossing check see the asynchronous reset reach functional
# flops in the functional mode. Each such cell selected by scan_mode is
# rebuilt here without the redundant term and kept as it is.

set block [ord::get_db_block]
set db    [ord::get_db]

proc bypass_pin_net {inst pin} {
  return [[$inst findITerm $pin] getNet]
}

# Net of the inverter input that drives the net, or empty
proc bypass_inverted {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^INV} [[[$iterm getInst] getMaster] getName]]} {
      return [[[$iterm getInst] findITerm A] getNet]
    }
  }
  return ""
}

# Every such cell whose selects are scan_mode and its complement
set select  [[$block findBTerm scan_mode] getNet]
set rebuilt 0
foreach driver [$block getInsts] {
  set master [[$driver getMaster] getName]
  if {![regexp {^(AO|OA)222x[0-9]+_ASAP7_75t_(R|L|SL)$} $master -> form flavour]} {
    continue
  }
  set a1  [bypass_pin_net $driver A1]
  set a2  [bypass_pin_net $driver A2]
  set b1  [bypass_pin_net $driver B1]
  set b2  [bypass_pin_net $driver B2]
  set c1  [bypass_pin_net $driver C1]
  set c2  [bypass_pin_net $driver C2]
  set out [bypass_pin_net $driver Y]
  set by_scan [expr {($a1 eq $select && [bypass_inverted $b1] eq $select)
                  || ($b1 eq $select && [bypass_inverted $a1] eq $select)}]
  set consensus [expr {($c1 eq $a2 && $c2 eq $b2) || ($c1 eq $b2 && $c2 eq $a2)}]
  if {!$by_scan || !$consensus} {
    continue
  }

  set cell_name [$driver getName]
  odb::dbInst_destroy $driver
  set plain [odb::dbInst_create $block [$db findMaster ${form}22x2_ASAP7_75t_$flavour] $cell_name]
  foreach {pin pin_net} [list A1 $a1 A2 $a2 B1 $b1 B2 $b2 Y $out] {
    [$plain findITerm $pin] connect $pin_net
  }
  $plain setDoNotTouch 1
  incr rebuilt
}

global_connect
puts "reset bypass: $rebuilt multiplexers rebuilt"
