# ============================================================================
# floorplan_column.tcl : fxr_lane column outline, pins, lane strip, taps, grid
# ============================================================================

# The derivative's partition (Release 2.0): a core about four times as tall
# as wide, lane pins on the south edge and the core side on the north edge,
# the lane-clock strip a band along the south edge. Settings in
# outline_column.tcl.

source $env(FLOW_COMMON)/setup.tcl

set block [ord::get_db_block]

# ============================================================================
# Outline
# ============================================================================

# The outline follows the synthesized cells, each flop counted as the scan
# flop that replaces it after the floorplan, at the starting utilization
# and the outline's aspect (core width over height).
set cell_area   [fxr::cell_area_um2 [fxr::core_insts]]
set core_area   [expr {$cell_area / $fp_utilization}]
set core_height [fxr::snap [expr {sqrt($core_area / $fp_aspect)}] $fp_row_height]
set core_width  [fxr::snap [expr {$core_area / $core_height}] $fp_site_width]
set die_width   [expr {$core_width + 2 * $fp_margin_x}]
set die_height  [expr {$core_height + 2 * $fp_margin_y}]
if {$die_width * $die_height > $fp_die_area_goal} {
  error [format "floorplan: die %.3f x %.3f um is over the die-area goal of %.1f um2" \
    $die_width $die_height $fp_die_area_goal]
}

initialize_floorplan -site $fp_site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $fp_margin_x $fp_margin_y \
                   [expr {$fp_margin_x + $core_width}] [expr {$fp_margin_y + $core_height}]]

source $env(FLOW_PLATFORM)/openRoad/make_tracks.tcl

# ============================================================================
# Pins
# ============================================================================

# Pins of one edge, spread evenly over the core width in the given order
# from west to east, each on the nearest track of the upright pin layer.
proc place_edge_pins {names y} {
  global pin_layer pin_size pin_track_start pin_track_pitch fp_margin_x core_width
  set left   [expr {$fp_margin_x + 0.5}]
  set right  [expr {$fp_margin_x + $core_width - 0.5}]
  set pitch  [expr {($right - $left) / ([llength $names] - 1)}]
  if {$pitch < 2 * $pin_track_pitch} {
    error "floorplan: [llength $names] pins do not fit one edge"
  }
  set index 0
  foreach name $names {
    set x     [expr {$left + $index * $pitch}]
    set track [expr {round(($x - $pin_track_start) / $pin_track_pitch)}]
    set x     [expr {$pin_track_start + $track * $pin_track_pitch}]
    place_pin -pin_name $name -layer $pin_layer -location [list $x $y] \
      -pin_size $pin_size -force_to_die_boundary
    incr index
  }
}

place_edge_pins $pins_south 0
place_edge_pins $pins_north $die_height

# Every port must have a side
set sided [concat $pins_south $pins_north]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $sided} {
    error "floorplan: port [$bterm getName] has no edge"
  }
}

# ============================================================================
# Lane-clock strip
# ============================================================================

# The lclk registers (capture flops, FIFO entries, write pointer and their
# clock gates) and the FIFO's read multiplexer are held in a band along the
# south edge, so that the lane tree stays short and apart from core_clk
# logic, and only the multiplexer's outputs cross north to the core logic.
# Its height follows the area of these cells at the starting utilization.
set lane_insts [fxr::domain_insts $strip_clock]
set read_sources {}
foreach inst $lane_insts {
  foreach pattern $strip_read_sources {
    if {[fxr::is_register $inst] && [string match $pattern [$inst getName]]} {
      lappend read_sources $inst
      break
    }
  }
}
set read_insts   [fxr::read_cone $read_sources]
set strip_area   [expr {[fxr::cell_area_um2 $lane_insts] + [fxr::cell_area_um2 $read_insts]}]
set strip_height [fxr::snap [expr {$strip_area / ($fp_utilization * $core_width)}] $fp_row_height]
set strip_y0     $fp_margin_y
set strip_y1     [expr {$fp_margin_y + $strip_height}]

# The region fences the strip for placement: its members stay inside and
# every other cell stays out.
set region [odb::dbRegion_create $block $strip_region]
$region setRegionType INCLUSIVE
odb::dbBox_create $region \
  [fxr::dbu $fp_margin_x] [fxr::dbu $strip_y0] \
  [fxr::dbu [expr {$fp_margin_x + $core_width}]] [fxr::dbu $strip_y1]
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
  [format "%-28s %10.1f" "die area um2" [expr {$die_width * $die_height}]] \
  [format "%-28s %10.1f" "utilization %" [expr {100 * $cell_area / ($core_width * $core_height)}]] \
  [format "%-28s %10d" "lclk registers and gates" [llength $lane_insts]] \
  [format "%-28s %10d" "read multiplexer cells" [llength $read_insts]] \
  [format "%-28s %10.1f" "strip cell area um2" $strip_area] \
  [format "%-28s %10.3f" "lane strip height um" $strip_height] \
  ] "\n"]

write_db $env(FLOW_OUT)
