# ============================================================================
# floorplan_column.tcl : fxr_top column outline, macros, pins, taps and grid
# ============================================================================

source $env(FLOW_COMMON)/setup.tcl

set block [ord::get_db_block]
set db    [ord::get_db]

# ============================================================================
# Sizes
# ============================================================================

set lane_master [$db findMaster fxr_lane]
set lane_width  [fxr::um [$lane_master getWidth]]
set lane_height [fxr::um [$lane_master getHeight]]
set sram_master [$db findMaster fakeregfile_128x64]
set sram_width  [fxr::um [$sram_master getWidth]]
set sram_height [fxr::um [$sram_master getHeight]]

# Plain flops are counted as the scan flops that replace them
set cell_area  [fxr::cell_area_um2 [fxr::core_insts]]
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + [fxr::master_area_um2 [$inst getMaster]]}]
  }
}

# Partition pitch on the grid that the sites, the M3 tracks and the top's
# straps divide
set lane_pitch [expr {round(($lane_width + $lane_channel) / $lane_pitch_grid) * $lane_pitch_grid}]
set channel    [expr {$lane_pitch - $lane_width}]
if {abs($lane_pitch / $lane_x_grid - round($lane_pitch / $lane_x_grid)) > 1e-6 || $channel > 10.0} {
  error [format "floorplan: partition pitch %.3f um is off the %.3f um grid or leaves a channel over 10 um" \
    $lane_pitch $lane_x_grid]
}
set row_width  [expr {3 * $lane_pitch + $lane_width}]

# ============================================================================
# Outline
# ============================================================================

# The core follows the cells and macros at the starting utilization and
# the outline's aspect (width over height), and is never narrower than the
# row of partitions
set core_area   [expr {($cell_area + $macro_area) / $fp_utilization}]
set core_height [fxr::snap [expr {sqrt($core_area / $fp_aspect)}] $fp_row_height]
set core_width  [fxr::snap [expr {max($core_area / $core_height, $row_width + 2.0)}] $fp_site_width]

set core_left   $fp_margin
set core_bottom $fp_margin
set core_right  [expr {$core_left + $core_width}]
set core_top    [expr {$core_bottom + $core_height}]
set die_width   [expr {$core_right + $fp_margin}]
set die_height  [expr {$core_top + $fp_margin}]
if {$die_width * $die_height > $fp_die_area_goal} {
  error [format "floorplan: die %.3f x %.3f um is over the die-area goal of %.1f um2" \
    $die_width $die_height $fp_die_area_goal]
}

initialize_floorplan -site $fp_site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $env(FLOW_PLATFORM)/openRoad/make_tracks.tcl
set_routing_layers -signal $route_bottom-$route_top -clock $route_clock_bottom-$route_top

# ============================================================================
# Partitions
# ============================================================================

# The four partitions stand side by side along the south edge, u_lane0 at
# the west, unturned, with their lane pins to the south and their core
# side to the north. The row stands near the middle of the core, above the
# port strip, at the strap phase.
set row_steps   [expr {round((($core_width - $row_width) / 2 - $lane_strap_phase) / $lane_pitch_grid)}]
set row_left    [expr {$core_left + $lane_strap_phase + $row_steps * $lane_pitch_grid}]
set row_right   [expr {$row_left + $row_width}]
set lane_bottom [expr {$core_bottom + [fxr::snap $port_strip $fp_row_height]}]
set lane_top    [expr {$lane_bottom + $lane_height}]

foreach lane {0 1 2 3} {
  set lane_left($lane) [expr {$row_left + $lane * $lane_pitch}]
  place_macro -macro_name u_lane$lane -location [list $lane_left($lane) $lane_bottom] -orientation R0 -exact
}

# Plain channels between partitions carry wires only. Rows beside the
# partitions are cut back to the core west and east of the row, and a
# blockage keeps the placer out of the channels.
foreach lane {0 1 2} {
  create_blockage -region [list [expr {$lane_left($lane) + $lane_width}] $lane_bottom \
    $lane_left([expr {$lane + 1}]) $lane_top]
}

foreach lib [$db getLibs] {
  if {[$lib findSite $fp_site] ne "NULL"} {
    set site [$lib findSite $fp_site]
    break
  }
}
set west_sites [expr {round(($row_left - $core_left) / $fp_site_width)}]
set east_sites [expr {round(($core_right - $row_right) / $fp_site_width)}]
foreach row [$block getRows] {
  set y [fxr::um [lindex [$row getOrigin] 1]]
  if {$y < $lane_bottom - 0.001 || $y + $fp_row_height > $lane_top + 0.001} continue
  set name   [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block ${name}_west $site [fxr::dbu $core_left] [fxr::dbu $y] \
    $orient HORIZONTAL $west_sites [$site getWidth]
  odb::dbRow_create $block ${name}_east $site [fxr::dbu $row_right] [fxr::dbu $y] \
    $orient HORIZONTAL $east_sites [$site getWidth]
}

# ============================================================================
# SRAMs
# ============================================================================

# SRAMs are found by cell and named by their owner (u_deskew2, u_reasm0)
# and their half (u_ram0 holds the low 64 bits)
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  if {[regexp {^(u_(?:deskew|reasm)\d)[./]u_ram(\d)} [$inst getName] -> owner half]} {
    dict set srams $owner $half [$inst getName]
  }
}

# A pair makes one 128-bit word. The west macro is mirrored, so that both
# pin edges face the channel between them, where the pair's logic sits.
set pair_gap   [fxr::snap $pair_channel $fp_site_width]
set pair_width [expr {2 * $sram_width + $pair_gap}]

proc place_pair {owner left bottom} {
  set right [expr {$left + $::sram_width + $::pair_gap}]
  place_macro -macro_name [dict get $::srams $owner 0] -location [list $left $bottom]  -orientation MY -exact
  place_macro -macro_name [dict get $::srams $owner 1] -location [list $right $bottom] -orientation R0 -exact
}

# Each deskew pair stands north of its partition, centred over the packed
# word pins
set deskew_bottom [expr {$lane_top + [fxr::snap $deskew_gap $fp_row_height]}]
set deskew_top    [expr {$deskew_bottom + $sram_height}]
foreach lane {0 1 2 3} {
  set left [expr {$core_left + [fxr::snap [expr {$lane_left($lane) + ($lane_width - $pair_width) / 2 - $core_left}] $fp_site_width]}]
  place_pair u_deskew$lane $left $deskew_bottom
}

# Each reassembly pair stands below the output strip along the north edge,
# centred in its slice's band of output pins, slice 0 at the west
set band_width   [expr {$core_width / 4}]
set reasm_bottom [expr {$core_bottom + floor(($core_top - $output_strip - $sram_height - $core_bottom) / $fp_row_height) * $fp_row_height}]
foreach slice {0 1 2 3} {
  set band_centre($slice) [expr {$core_left + ($slice + 0.5) * $band_width}]
  set left [expr {$core_left + [fxr::snap [expr {$band_centre($slice) - $pair_width / 2 - $core_left}] $fp_site_width]}]
  place_pair u_reasm$slice $left $reasm_bottom
}

# ============================================================================
# Pins
# ============================================================================

# Lane pins face the decoder on the south edge, each exactly below the
# partition pin that it feeds, so that the top wire is straight and the
# matched port buffers see equal wires across a lane
set sided {}
foreach lane {0 1 2 3} {
  foreach iterm [[$block findInst u_lane$lane] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![fxr::pin_on_edge [$iterm getMTerm] $lane_pin_edge]} continue
    set box [[$iterm getMTerm] getBBox]
    set x [expr {$lane_left($lane) + [fxr::um [expr {([$box xMin] + [$box xMax]) / 2}]]}]
    foreach bterm [$net getBTerms] {
      place_pin -pin_name [$bterm getName] -layer $lane_pin_layer -location [list $x 0] -force_to_die_boundary
      lappend sided [$bterm getName]
    }
  }
}

# Slice outputs face the framer on the north edge, in the middle of their
# band in bit order, closer than the set pitch where a band is too narrow
set slice_pins  131
set track_pitch 0.048
set pitch [expr {min($slice_pin_pitch, floor(0.95 * $band_width / ($slice_pins - 1) / $track_pitch) * $track_pitch)}]
foreach slice {0 1 2 3} {
  set names [concat [fxr::bus_bits slice${slice}_data 128] slice${slice}_valid slice${slice}_start slice${slice}_fill]
  set x [expr {$band_centre($slice) - ([llength $names] - 1) * $pitch / 2}]
  foreach name $names {
    place_pin -pin_name $name -layer $pin_layer_north -location [list $x $die_height] -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
  lappend sided {*}$names
}

# AHB-Lite spreads along the east edge between the deskew and reassembly
# rows, beside the register block
set east_top    [expr {$reasm_bottom - 2.0}]
set east_bottom [expr {$deskew_top + 2.0}]
set east_pitch  [expr {($east_top - $east_bottom) / ([llength $pins_east] - 1)}]
set y $east_top
foreach name $pins_east {
  place_pin -pin_name $name -layer $pin_layer_side -location [list $die_width $y] -force_to_die_boundary
  set y [expr {$y - $east_pitch}]
}
lappend sided {*}$pins_east

# The core clock pin stands in the gap between the partitions' north edges
# and the deskew row, level with the partitions' own clock pins. Their
# trees are the deepest, so the trunk reaches them first and runs east
# along the gap; the top's registers lie north of it. Reset and scan pins
# stand on either side of it.
set clock_y [expr {$lane_top + ($deskew_bottom - $lane_top) / 2}]
set y [expr {$clock_y - [lsearch -exact $pins_west core_clk] * $west_pin_pitch}]
foreach name $pins_west {
  place_pin -pin_name $name -layer $pin_layer_side -location [list 0 $y] -force_to_die_boundary
  set y [expr {$y + $west_pin_pitch}]
}
lappend sided {*}$pins_west

# Every port must have a side
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $sided} {
    error "floorplan: port [$bterm getName] has no edge"
  }
}

# ============================================================================
# Taps and grid
# ============================================================================

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $tap_halo_x -halo_width_y $tap_halo_y

source $env(FLOW_BLOCK)/power.tcl

# ============================================================================
# Results
# ============================================================================

fxr::write_report $env(FLOW_REPORTS)/floorplan.txt [join [list \
  [format "%-32s %10.1f" "standard cells, scan flops um2" $cell_area] \
  [format "%-32s %10.1f" "SRAMs and partitions um2" $macro_area] \
  [format "%-32s %10.3f" "core width um" $core_width] \
  [format "%-32s %10.3f" "core height um" $core_height] \
  [format "%-32s %10.3f" "die width um" $die_width] \
  [format "%-32s %10.3f" "die height um" $die_height] \
  [format "%-32s %10.1f" "die area um2" [expr {$die_width * $die_height}]] \
  [format "%-32s %10.2f" "aspect, height over width" [expr {$core_height / $core_width}]] \
  [format "%-32s %10.1f" "utilization %" [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]] \
  [format "%-32s %10.3f" "partition channel um" $channel] \
  [format "%-32s %10.3f" "partition row west edge um" $row_left] \
  [format "%-32s %10.3f" "core_clk pin height um" $clock_y] \
  ] "\n"]
puts [read [set handle [open $env(FLOW_REPORTS)/floorplan.txt]]]
close $handle

write_db $env(FLOW_OUT)
