# ============================================================================
# floorplan.tcl : fxr_top outline, partitions, SRAMs, pins, taps and grid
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

# Partition pitch and channels are whole rows, so that every partition sits
# on a row edge
set channel       [fxr::snap $lane_channel $fp_row_height]
set lane_pitch    [expr {[fxr::snap $lane_height $fp_row_height] + $channel}]
set column_height [expr {3 * $lane_pitch + $lane_height}]
set core_area     [expr {($cell_area + $macro_area) / $fp_utilization}]
set core_height   [expr {max(sqrt($core_area / $fp_aspect), $column_height + 2 * $fp_row_height)}]
set core_height   [fxr::snap $core_height $fp_row_height]
set core_width    [fxr::snap [expr {$core_area / $core_height}] $fp_site_width]

# The die-area goal holds the outline of the RTL freeze. Cells added since
# then raise the starting utilization instead of the outline, which the
# utilization check allows up to a tenth of a point above its target.
if {[info exists fp_core_limit]} {
  set core_width  [expr {min($core_width,  [lindex $fp_core_limit 0])}]
  set core_height [expr {min($core_height, [lindex $fp_core_limit 1])}]
}

set core_left   $fp_margin
set core_bottom $fp_margin
set core_right  [expr {$core_left + $core_width}]
set core_top    [expr {$core_bottom + $core_height}]
set die_width   [expr {$core_right + $fp_margin}]
set die_height  [expr {$core_top + $fp_margin}]

initialize_floorplan -site $fp_site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $env(FLOW_PLATFORM)/openRoad/make_tracks.tcl
set_routing_layers -signal $route_bottom-$route_top -clock $route_clock_bottom-$route_top

# ============================================================================
# Partitions
# ============================================================================

# The four partitions stack along the west edge, u_lane0 at the north, with
# their lane pins to the west and their core side to the east
set lane_left  [expr {$core_left + $port_strip}]
set lane_right [expr {$lane_left + $lane_width}]
set column_top [expr {$core_top - [fxr::snap [expr {($core_height - $column_height) / 2}] $fp_row_height]}]

foreach lane {0 1 2 3} {
  set bottom [expr {$column_top - $lane_height - $lane * $lane_pitch}]
  place_macro -macro_name u_lane$lane -location [list $lane_left $bottom] -orientation R0 -exact
  set lane_bottom($lane) $bottom
}

# Plain channels between partitions carry wires only, and so do the strips
# above and below the column, which no strap reaches. Their rows are cut
# back to the port strip and to the core east of the column, and a blockage
# keeps the placer out.
set gaps {}
set gap_top $core_top
foreach lane {0 1 2 3} {
  lappend gaps [list [expr {$lane_bottom($lane) + $lane_height}] $gap_top]
  set gap_top $lane_bottom($lane)
}
lappend gaps [list $core_bottom $gap_top]

foreach lib [$db getLibs] {
  if {[$lib findSite $fp_site] ne "NULL"} {
    set site [$lib findSite $fp_site]
    break
  }
}
set west_sites [expr {round(($lane_left - $core_left) / $fp_site_width)}]
set east_sites [expr {round(($core_right - $lane_right) / $fp_site_width)}]
foreach gap $gaps {
  lassign $gap bottom top
  if {$top - $bottom < $fp_row_height} continue
  create_blockage -region [list $lane_left $bottom $lane_right $top]
  foreach row [$block getRows] {
    set y [fxr::um [lindex [$row getOrigin] 1]]
    if {$y < $bottom - 0.001 || $y + $fp_row_height > $top + 0.001} continue
    set name   [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block ${name}_west $site [fxr::dbu $core_left] [fxr::dbu $y] \
      $orient HORIZONTAL $west_sites [$site getWidth]
    odb::dbRow_create $block ${name}_east $site [fxr::dbu $lane_right] [fxr::dbu $y] \
      $orient HORIZONTAL $east_sites [$site getWidth]
  }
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
set pair_width [expr {2 * $sram_width + $pair_channel}]

proc place_pair {owner left bottom} {
  set right [expr {$left + $::sram_width + [fxr::snap $::pair_channel $::fp_site_width]}]
  place_macro -macro_name [dict get $::srams $owner 0] -location [list $left $bottom]  -orientation MY -exact
  place_macro -macro_name [dict get $::srams $owner 1] -location [list $right $bottom] -orientation R0 -exact
}

# Deskew pairs stand east of their partition, at its height
set deskew_left [fxr::snap [expr {$lane_right + $deskew_gap}] $fp_site_width]
foreach lane {0 1 2 3} {
  set bottom [expr {$lane_bottom($lane) + [fxr::snap [expr {($lane_height - $sram_height) / 2}] $fp_row_height]}]
  place_pair u_deskew$lane $deskew_left $bottom
}

# Reassembly pairs stand near the east edge, each in its slice's band of
# output pins, slice 0 at the north
set band_height [expr {$core_height / 4}]
set reasm_left  [fxr::snap [expr {$core_right - $output_strip - $pair_width}] $fp_site_width]
foreach slice {0 1 2 3} {
  set band_centre($slice) [expr {$core_top - ($slice + 0.5) * $band_height}]
  set bottom [fxr::snap [expr {$band_centre($slice) - $sram_height / 2 - $core_bottom}] $fp_row_height]
  place_pair u_reasm$slice $reasm_left [expr {$core_bottom + $bottom}]
}

# ============================================================================
# Pins
# ============================================================================

# Each lane pin lies exactly west of the partition pin that it feeds, so that
# the matched port buffers see equal wires across a lane
foreach lane {0 1 2 3} {
  foreach iterm [[$block findInst u_lane$lane] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set box [[$iterm getMTerm] getBBox]
    if {[$box xMin] > 0} continue
    set y [expr {$lane_bottom($lane) + [fxr::um [expr {([$box yMin] + [$box yMax]) / 2}]]}]
    foreach bterm [$net getBTerms] {
      place_pin -pin_name [$bterm getName] -layer $pin_layer_side -location [list 0 $y] -force_to_die_boundary
    }
  }
}

# Slice pins fill the middle of their band on the east edge, in bit order,
# closer than the set pitch where a band is too short for it
set slice_pins 131
set track_pitch 0.048
set pitch [expr {min($slice_pin_pitch, floor(0.95 * $band_height / ($slice_pins - 1) / $track_pitch) * $track_pitch)}]
foreach slice {0 1 2 3} {
  set names [concat [fxr::bus_bits slice${slice}_data 128] slice${slice}_valid slice${slice}_start slice${slice}_fill]
  set y [expr {$band_centre($slice) + ([llength $names] - 1) * $pitch / 2}]
  foreach name $names {
    place_pin -pin_name $name -layer $pin_layer_side -location [list $die_width $y] -force_to_die_boundary
    set y [expr {$y - $pitch}]
  }
}

# Bus, core clock, reset and scan pins spread along the north edge east of
# the partition column, over the deskew and central logic
set north_left  [expr {$deskew_left + $pair_width}]
set north_right [expr {$reasm_left - 2.0}]
set north_pitch [expr {($north_right - $north_left) / ([llength $pins_north] - 1)}]
set x $north_left
foreach name $pins_north {
  place_pin -pin_name $name -layer $pin_layer_north -location [list $x $die_height] -force_to_die_boundary
  set x [expr {$x + $north_pitch}]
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

set lines {}
lappend lines [format "standard cells %9.1f um2 (flops as scan flops)" $cell_area]
lappend lines [format "SRAMs and partitions %9.1f um2" $macro_area]
lappend lines [format "core %.3f x %.3f um, die %.3f x %.3f um, aspect %.2f" \
  $core_width $core_height $die_width $die_height [expr {$core_width / $core_height}]]
lappend lines [format "utilization %.1f%%" [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
fxr::write_report $env(FLOW_REPORTS)/floorplan.txt [join $lines "\n"]
puts [join $lines "\n"]

write_db $env(FLOW_OUT)
