# ============================================================================
# procs.tcl : design queries shared by the layout stages
# ============================================================================

namespace eval fxr {}

# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------
proc fxr::dbu {microns} {
  set per_um [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {round($microns * $per_um)}]
}

proc fxr::um {dbu} {
  set per_um [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {double($dbu) / $per_um}]
}

proc fxr::snap {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Design repair with the case analysis of the given ports lifted, so that
# the buffer trees of mode controls are held to the slew and capacitance
# limits too; the functional mode's value 0 is set again after it
proc fxr::repair_with_ports_free {free_ports} {
  foreach port $free_ports {
    unset_case_analysis [get_ports $port]
  }
  ::repair_design
  foreach port $free_ports {
    set_case_analysis 0 [get_ports $port]
  }
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
proc fxr::is_register {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

proc fxr::is_clock_gate {inst} {
  return [regexp {^ICG} [[$inst getMaster] getName]]
}

# The scan flop that replaces a plain flop of the same drive and flavour;
# empty for any other cell.
proc fxr::scan_twin {master_name} {
  if {[regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavour]} {
    return "SDFHx${drive}_ASAP7_75t_${flavour}"
  }
  return ""
}

proc fxr::master_area_um2 {master} {
  return [expr {[fxr::um [$master getWidth]] * [fxr::um [$master getHeight]]}]
}

# Area of the given instances, counting each plain flop as its scan twin.
proc fxr::cell_area_um2 {insts} {
  set db   [ord::get_db]
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set twin   [fxr::scan_twin [$master getName]]
    if {$twin ne ""} {
      set master [$db findMaster $twin]
    }
    set area [expr {$area + [fxr::master_area_um2 $master]}]
  }
  return $area
}

proc fxr::core_insts {} {
  set insts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} {
      lappend insts $inst
    }
  }
  return $insts
}

# ----------------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------------
proc fxr::net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return {}
}

# The clock port that reaches the instance's clock pin, through clock gates,
# buffers and inverters; empty if none does.
proc fxr::clock_root {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$iterm ne "" && $depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq ""} {
      return ""
    }
    set driver [fxr::net_driver $net]
    if {[lindex $driver 0] eq "port"} {
      return [lindex $driver 1]
    }
    if {[lindex $driver 0] ne "pin"} {
      return ""
    }
    set cell [[lindex $driver 1] getInst]
    set name [[$cell getMaster] getName]
    if {[regexp {^ICG} $name]} {
      set iterm [$cell findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $name]} {
      set iterm [$cell findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# Registers and clock gates of one clock port.
proc fxr::domain_insts {port} {
  set insts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {([fxr::is_register $inst] || [fxr::is_clock_gate $inst]) && [fxr::clock_root $inst] eq $port} {
      lappend insts $inst
    }
  }
  return $insts
}

# Buffers, inverters and delay cells, which a port trace passes freely.
proc fxr::is_repeater {inst} {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

# The flop that each port reaches at a D pin, through any chain of
# repeaters and at most two other cells (a reset term, for one); one flop a
# port, in the order of the ports. The nearest flop in cells wins, so a
# side load behind the same port buffer is not followed.
proc fxr::port_flops {port_names} {
  set block [ord::get_db_block]
  set flops {}
  foreach name $port_names {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "fxr::port_flops: port $name has no net"
    }
    set found {}
    set seen  {}
    set nets  [list [list [$bterm getNet] 0]]
    for {set level 0} {$level < 64 && [llength $nets] && ![llength $found]} {incr level} {
      set next {}
      foreach item $nets {
        lassign $item net logic
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          if {[$iterm isOutputSignal] || [dict exists $seen [$inst getName]]} {
            continue
          }
          if {[fxr::is_register $inst]} {
            if {[[$iterm getMTerm] getName] eq "D"} {
              lappend found $inst
            }
            continue
          }
          if {[fxr::is_clock_gate $inst]} {
            continue
          }
          set cost [expr {$logic + ([fxr::is_repeater $inst] ? 0 : 1)}]
          if {$cost > 2} {
            continue
          }
          dict set seen [$inst getName] 1
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [list [$output getNet] $cost]
            }
          }
        }
      }
      set nets $next
    }
    if {[llength $found] != 1} {
      error "fxr::port_flops: port $name reaches [llength $found] flops"
    }
    lappend flops [lindex $found 0]
  }
  return $flops
}

# A chain of cells before one load pin, in order from the driver to the
# pin, named PREFIX_delay and a number that insert_buffer appends. insert_buffer takes buffers only, so an
# inverter goes in as a carrier buffer with the same pins and is swapped.
proc fxr::insert_delay_chain {pin masters carrier prefix} {
  set block [ord::get_db_block]
  set insts {}
  foreach master $masters {
    set name ${prefix}_delay
    if {[regexp {^INV} $master]} {
      set cell [insert_buffer -buffer_cell $carrier -load_pins [list $pin] -buffer_name $name -net_name $name]
      replace_cell $cell $master
    } else {
      set cell [insert_buffer -buffer_cell $master -load_pins [list $pin] -buffer_name $name -net_name $name]
    }
    lappend insts [$block findInst [get_full_name $cell]]
  }
  foreach inst $insts {
    set_dont_touch [get_cells [$inst getName]]
  }
  return $insts
}

# True for a cell of such a chain
proc fxr::is_delay_cell {inst} {
  return [regexp {_delay[0-9]+$} [$inst getName]]
}

# A place the given distance (um) inside the die from a port's pin, away
# from the edge that holds it, in database units: west of a pin on the east
# edge, south of one on the north edge, and so on. The other coordinate is
# the pin's lower edge.
proc fxr::inward_of_pin {port_name distance} {
  set block [ord::get_db_block]
  set box   [[$block findBTerm $port_name] getBBox]
  set die   [$block getDieArea]
  set step  [fxr::dbu $distance]
  set gaps  [list \
    [expr {[$die xMax] - [$box xMax]}] east \
    [expr {[$box xMin] - [$die xMin]}] west \
    [expr {[$die yMax] - [$box yMax]}] north \
    [expr {[$box yMin] - [$die yMin]}] south]
  set edge [lindex [lsort -integer -stride 2 -index 0 $gaps] 1]
  switch $edge {
    east  { return [list [expr {[$box xMin] - $step}] [$box yMin]] }
    west  { return [list [expr {[$box xMax] + $step}] [$box yMin]] }
    north { return [list [$box xMin] [expr {[$box yMin] - $step}]] }
    south { return [list [$box xMin] [expr {[$box yMax] + $step}]] }
  }
}

# The combinational cells that the given registers drive, up to the next
# registers, clock gates or ports (a FIFO's read multiplexer)
proc fxr::read_cone {sources} {
  set cone  {}
  set front $sources
  while {[llength $front]} {
    set next {}
    foreach inst $front {
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
          continue
        }
        foreach load [[$output getNet] getITerms] {
          set cell [$load getInst]
          if {[$load isOutputSignal] || [fxr::is_register $cell] || [fxr::is_clock_gate $cell]
              || [dict exists $cone [$cell getName]]} {
            continue
          }
          dict set cone [$cell getName] $cell
          lappend next $cell
        }
      }
    }
    set front $next
  }
  return [dict values $cone]
}

# True if a macro pin's shape touches the given edge (west, east, south or
# north) of its cell
proc fxr::pin_on_edge {mterm edge} {
  set box    [$mterm getBBox]
  set master [$mterm getMaster]
  switch $edge {
    west  { return [expr {[$box xMin] == 0}] }
    east  { return [expr {[$box xMax] == [$master getWidth]}] }
    south { return [expr {[$box yMin] == 0}] }
    north { return [expr {[$box yMax] == [$master getHeight]}] }
  }
  error "pin_on_edge: no edge $edge"
}

# The buffer that buffer_ports put on an input port.
proc fxr::port_buffer {port_name} {
  set net   [[[ord::get_db_block] findBTerm $port_name] getNet]
  set loads [$net getITerms]
  set first [[lindex $loads 0] getInst]
  if {[llength $loads] != 1 || ![regexp {^BUF} [[$first getMaster] getName]]} {
    error "fxr::port_buffer: port $port_name is not buffered"
  }
  return $first
}

# Port names of the design, buses in bit order.
proc fxr::bus_bits {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
proc fxr::write_report {file text} {
  set handle [open $file w]
  puts $handle $text
  close $handle
}
