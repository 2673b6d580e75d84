# ============================================================================
# cts.tcl : fxr_lane clock trees and repair behind them
# ============================================================================

set flow_late_sdc 1
source $env(FLOW_COMMON)/setup.tcl
source $env(FLOW_BLOCK)/corners.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Lane strip
# ----------------------------------------------------------------------------
# The strip fences out every cell that is not its member, so the trees'
# buffers and later repair cells would stand east of it, far from the
# registers that they drive. Its registers are placed and its columns fixed
# by now, so the fence is taken away.
set region [$block findRegion $strip_region]
foreach group [$region getGroups] {
  odb::dbGroup_destroy $group
}
odb::dbRegion_destroy $region

# ----------------------------------------------------------------------------
# Capture port buffers
# ----------------------------------------------------------------------------
# Each capture flop's port buffer must drive that flop's delay units alone.
# lane_valid also feeds the data gate's enable term, which placement puts
# far east, and that wire made valid 28 ps later than the data bits. Such
# loads move behind a buffer of their own beside the port buffer.
set side_buffers {}
foreach port $capture_ports flop [fxr::port_flops $capture_ports] {
  set driver [fxr::port_buffer $port]
  set net [[$driver findITerm Y] getNet]
  set others {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [$iterm getInst] ne $flop && ![fxr::is_delay_cell [$iterm getInst]]} {
      lappend others [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  if {![llength $others]} {
    continue
  }
  set name [string map {[ _ ] _} $port]_side
  set side_buffer [insert_buffer -buffer_cell $port_buffer -load_pins $others \
    -buffer_name $name -net_name $name]
  set_dont_touch $side_buffer
  set inst [$block findInst [get_full_name $side_buffer]]
  set box  [$driver getBBox]
  $inst setLocation [$box xMax] [$box yMin]
  $inst setPlacementStatus PLACED
  lappend side_buffers $inst
}
puts "capture port buffers: [llength $side_buffers] split"

# Repair moves cells for wire, so the new buffers are held where they land
detailed_placement
foreach inst $side_buffers {
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Core clock trunk
# ----------------------------------------------------------------------------
# The root gate and the free branch of core_clk both start at the pin, so
# no cell of their paths is common and the 5% derates fall on all of both.
# A trunk buffer beside the pin feeds them both, and its delay is then
# common to every pair of core registers.
set trunk [insert_buffer -buffer_cell $cts_trunk_buffer -net [get_nets -of_objects [get_ports core_clk]] \
  -buffer_name core_clk_trunk -net_name core_clk_trunk]
set_dont_touch $trunk
set trunk [$block findInst [get_full_name $trunk]]
lassign [fxr::inward_of_pin core_clk $cts_trunk_inset] trunk_x trunk_y
$trunk setLocation $trunk_x $trunk_y
$trunk setPlacementStatus PLACED
detailed_placement
$trunk setPlacementStatus FIRM

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
# Clock wires are estimated on M5, where the trees' trunks will run. The
# bound on skew comes with the layout tool's own options.
set_wire_rc -clock -layer $cts_wire_layer
clock_tree_synthesis -buf_list $cts_buffers {*}$env(FLOW_CTS_OPTIONS)

# Spare flops are held from here on, once the tree builder is done with
# the clock nets, since it cannot connect a held flop
foreach inst [$block getInsts] {
  if {[string match spare_*_flop [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# Port budgets now count from the registers' mean clock arrival
set ::clock_tree_built 1
read_sdc $env(FLOW_SDC)

# ----------------------------------------------------------------------------
# Repair and legalize, slow and fast corners
# ----------------------------------------------------------------------------
estimate_parasitics -placement
source $env(FLOW_BLOCK)/shift_hold.tcl
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set stage [file rootname $env(FLOW_OUT)]
write_db      $env(FLOW_OUT)
write_def     $stage.def
write_verilog -remove_cells [list $tap_master] $stage.v
