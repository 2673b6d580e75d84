# ============================================================================
# scan_swap.tcl : plain flops of the top swapped for scan flops
# ============================================================================

# SDFHx<n> has the pins D, CLK and QN of DFFHQNx<n> and the same inverting
# function while SE is low. It has two pins more, which swapMaster refuses,
# so each flop is made anew under its own name on the same nets. Flops inside
# the partitions are the partitions' own.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0

foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive flavour]} continue
  set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set instance_name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $instance_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

set left {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^DFF|^DLL|^DHL} $name]} {
    lappend left "[$inst getName] ($name)"
  }
}
if {[llength $left]} {
  error "flops without a scan twin: [lrange $left 0 9]"
}
puts "scan: $swapped flops swapped to SDFH"
