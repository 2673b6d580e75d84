# ============================================================================
# floorplan.tcl : fxr_lane outline, pins, lane strip, taps and grid
# ============================================================================

source $env(FLOW_COMMON)/setup.tcl

set block [ord::get_db_block]

# ============================================================================
# Outline
# ============================================================================

# The outline follows the synthesized cells, each flop counted as the scan
# flop that replaces it after the floorplan.
set cell_area   [fxr::cell_area_um2 [fxr::core_insts]]
set core_area   [expr {$cell_area / $fp_utilization}]
set core_height [fxr::snap [expr {sqrt($core_area / $fp_aspect)}] $fp_row_height]
set core_width  [fxr::snap [expr {$core_area / $core_height}] $fp_site_width]

# The die-area goal holds the outline of the RTL freeze. Cells added since
# then raise the starting utilization instead of the outline, which the
# utilization check allows up to a tenth of a point above its target.
if {[info exists fp_core_limit]} {
  set core_width  [expr {min($core_width,  [lindex $fp_core_limit 0])}]
  set core_height [expr {min($core_height, [lindex $fp_core_limit 1])}]
}
set die_width   [expr {$core_width + 2 * $fp_margin_x}]
set die_height  [expr {$core_height + 2 * $fp_margin_y}]

initialize_floorplan -site $fp_site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $fp_margin_x $fp_margin_y \
                   [expr {$fp_margin_x + $core_width}] [expr {$fp_margin_y + $core_height}]]

source $env(FLOW_PLATFORM)/openRoad/make_tracks.tcl

# ============================================================================
# Pins
# ============================================================================

# Pins of one edge, spread evenly over the core height in the given order
# from north to south, each on the nearest routing track.
proc place_edge_pins {names x} {
  global pin_layer pin_size pin_track_start pin_track_pitch fp_margin_y core_height
  set top    [expr {$fp_margin_y + $core_height - 0.5}]
  set bottom [expr {$fp_margin_y + 0.5}]
  set pitch  [expr {($top - $bottom) / ([llength $names] - 1)}]
  if {$pitch < 2 * $pin_track_pitch} {
    error "floorplan: [llength $names] pins do not fit one edge"
  }
  set index 0
  foreach name $names {
    set y     [expr {$top - $index * $pitch}]
    set track [expr {round(($y - $pin_track_start) / $pin_track_pitch)}]
    set y     [expr {$pin_track_start + $track * $pin_track_pitch}]
    place_pin -pin_name $name -layer $pin_layer -location [list $x $y] \
      -pin_size $pin_size -force_to_die_boundary
    incr index
  }
}

place_edge_pins $pins_west 0
place_edge_pins $pins_east $die_width

# Every port must have a side
set sided [concat $pins_west $pins_east]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $sided} {
    error "floorplan: port [$bterm getName] has no edge"
  }
}

# ============================================================================
# Lane-clock strip
# ============================================================================

# The lclk registers (capture flops, FIFO entries, write pointer and their
# clock gates) are held in a strip along the west edge, so that the lane
# tree stays short and apart from core_clk logic. Its width follows the
# FIFO depth through the area of these cells and the read multiplexer at
# the starting utilization.
set lane_insts   [fxr::domain_insts $strip_clock]

# The FIFO's read multiplexer joins the strip, so that the entries of a bit
# meet beside them and only the multiplexer's outputs cross to the core
# logic. Left outside, every entry's word ran to the strip's east edge, and
# global routing overflowed the horizontal layers there.
set read_sources {}
foreach inst $lane_insts {
  foreach pattern $strip_read_sources {
    if {[fxr::is_register $inst] && [string match $pattern [$inst getName]]} {
      lappend read_sources $inst
      break
    }
  }
}
set read_insts [fxr::read_cone $read_sources]
set strip_area [expr {[fxr::cell_area_um2 $lane_insts] + [fxr::cell_area_um2 $read_insts]}]
set strip_width  [fxr::snap [expr {$strip_area / ($fp_utilization * $core_height)}] $fp_site_width]
set strip_x0     $fp_margin_x
set strip_x1     [expr {$fp_margin_x + $strip_width}]

# The region fences the strip for placement: its members stay inside and
# every other cell stays out.
set region [odb::dbRegion_create $block $strip_region]
$region setRegionType INCLUSIVE
odb::dbBox_create $region \
  [fxr::dbu $strip_x0] [fxr::dbu $fp_margin_y] \
  [fxr::dbu $strip_x1] [fxr::dbu [expr {$fp_margin_y + $core_height}]]
set group [odb::dbGroup_create $region $strip_region]
foreach inst [concat $lane_insts $read_insts] {
  $group addInst $inst
}

# ============================================================================
# Taps and power grid
# ============================================================================

tapcell -distance $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master $tap_master

source $env(FLOW_BLOCK)/pdn.tcl

set_routing_layers -signal $route_bottom-$route_top -clock $route_clock_bottom-$route_top

# ============================================================================
# Results
# ============================================================================

fxr::write_report $env(FLOW_REPORTS)/floorplan.txt [join [list \
  [format "%-28s %10.1f" "cell area, scan flops um2" $cell_area] \
  [format "%-28s %10.3f" "core width um" $core_width] \
  [format "%-28s %10.3f" "core height um" $core_height] \
  [format "%-28s %10.3f" "die width um" $die_width] \
  [format "%-28s %10.3f" "die height um" $die_height] \
  [format "%-28s %10d" "lclk registers and gates" [llength $lane_insts]] \
  [format "%-28s %10d" "read multiplexer cells" [llength $read_insts]] \
  [format "%-28s %10.1f" "strip cell area um2" $strip_area] \
  [format "%-28s %10.3f" "lane strip width um" $strip_width] \
  ] "\n"]

write_db $env(FLOW_OUT)
