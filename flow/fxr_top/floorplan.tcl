# ============================================================================
# floorplan.tcl : top outline, partitions, SRAMs, pins and taps
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# Positions stay on the placement grid, so that macro edges meet row edges
proc snap {value step} {
  return [expr {round(double($value) / $step) * $step}]
}

# ============================================================================
# Sizes
# ============================================================================

set site         [[lindex [[ord::get_db] getLibs] 0] findSite asap7sc7p5t]
set site_width   [microns [$site getWidth]]
set row_height   [microns [$site getHeight]]

set lane_master  [[ord::get_db] findMaster fxr_lane]
set lane_width   [microns [$lane_master getWidth]]
set lane_height  [microns [$lane_master getHeight]]
set sram_master  [[ord::get_db] findMaster fakeregfile_128x64]
set sram_width   [microns [$sram_master getWidth]]
set sram_height  [microns [$sram_master getHeight]]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# 53% of the core holds cells, SRAMs and partition outlines, at 1.7:1
set utilization   0.53
set aspect        1.7
set channel       8.0
set core_margin   1.08
set port_strip    5.4
set column_height [expr {4 * $lane_height + 3 * $channel}]

set core_area   [expr {($cell_area + $macro_area) / $utilization}]
set core_height [expr {max(sqrt($core_area / $aspect), $column_height + 2 * $row_height)}]
set core_height [snap $core_height $row_height]
set core_width  [snap [expr {$core_area / $core_height}] $site_width]

set die_width  [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set core_left   $core_margin
set core_bottom $core_margin
set core_right  [expr {$core_left + $core_width}]
set core_top    [expr {$core_bottom + $core_height}]

puts [format "cells %.0f um2, macros %.0f um2, core %.1f x %.1f um, die %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# ============================================================================
# Partitions
# ============================================================================

# Four partitions stack along the west edge, u_lane0 at the north, with
# their lane pins on the west and their core side facing east
set lane_left  [expr {$core_left + $port_strip}]
set column_top [expr {$core_top - [snap [expr {($core_height - $column_height) / 2}] $row_height]}]

foreach lane {0 1 2 3} {
  set lane_bottom [expr {$column_top - ($lane + 1) * $lane_height - $lane * $channel}]
  set lane_bottom [expr {$core_bottom + [snap [expr {$lane_bottom - $core_bottom}] $row_height]}]
  place_macro -macro_name u_lane$lane -location [list $lane_left $lane_bottom] -orientation R0 -exact
  set lane_y($lane) $lane_bottom
}

# Plain channels between partitions carry wires only, and so do the strips
# above and below the column, which no strap reaches. Their rows are cut
# back to the port strip and to the core east of the column, and a
# blockage keeps the placer out.
set lane_right [expr {$lane_left + $lane_width}]
set gaps {}
set gap_top $core_top
foreach lane {0 1 2 3} {
  lappend gaps [list [expr {$lane_y($lane) + $lane_height}] $gap_top]
  set gap_top $lane_y($lane)
}
lappend gaps [list $core_bottom $gap_top]

foreach gap $gaps {
  lassign $gap bottom top
  if {$top - $bottom < $row_height} continue
  create_blockage -region [list $lane_left $bottom $lane_right $top]
  foreach row [$block getRows] {
    set y [microns [lindex [$row getOrigin] 1]]
    if {$y < $bottom - 0.001 || $y + $row_height > $top + 0.001} continue
    set name   [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    set west_sites [expr {round(($lane_left - $core_left) / $site_width)}]
    set east_sites [expr {round(($core_right - $lane_right) / $site_width)}]
    odb::dbRow_create $block ${name}_west $site [expr {round($core_left * $dbu)}] [expr {round($y * $dbu)}] \
      $orient HORIZONTAL $west_sites [$site getWidth]
    odb::dbRow_create $block ${name}_east $site [expr {round($lane_right * $dbu)}] [expr {round($y * $dbu)}] \
      $orient HORIZONTAL $east_sites [$site getWidth]
  }
}

# ============================================================================
# SRAMs
# ============================================================================

# A pair makes one 128-bit word. The left macro is mirrored, so that both
# pin edges face the 10 um channel between them, where the pair's logic sits.
set pair_channel 10.0
set pair_width   [expr {2 * $sram_width + $pair_channel}]

# SRAMs are found by cell and named by their owner, such as u_deskew2 or
# u_reasm0, and their half, ram0 or ram1
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  if {[regexp {^(u_(?:deskew|reasm)\d)[./]u_ram(\d)} [$inst getName] -> owner half]} {
    dict set srams $owner $half [$inst getName]
  }
}

proc place_pair {owner left bottom} {
  set right [expr {$left + $::sram_width + [snap $::pair_channel $::site_width]}]
  place_macro -macro_name [dict get $::srams $owner 0] -location [list $left $bottom]  -orientation MY -exact
  place_macro -macro_name [dict get $::srams $owner 1] -location [list $right $bottom] -orientation R0 -exact
}

# Deskew pairs stand east of their partition, at its height
set deskew_gap  5.4
set deskew_left [snap [expr {$lane_left + $lane_width + $deskew_gap}] $site_width]
foreach lane {0 1 2 3} {
  set bottom [snap [expr {$lane_y($lane) + ($lane_height - $sram_height) / 2}] $row_height]
  place_pair u_deskew$lane $deskew_left $bottom
}

# Reassembly pairs stand near the east edge, each in its slice's band of
# output pins, slice 0 at the north
set output_strip 10.8
set band_height  [expr {$core_height / 4}]
set reasm_left   [snap [expr {$core_right - $output_strip - $pair_width}] $site_width]
foreach slice {0 1 2 3} {
  set centre [expr {$core_top - ($slice + 0.5) * $band_height}]
  set bottom [expr {$core_bottom + [snap [expr {$centre - $sram_height / 2 - $core_bottom}] $row_height]}]
  place_pair u_reasm$slice $reasm_left $bottom
  set band_centre($slice) $centre
}

# ============================================================================
# Pins
# ============================================================================

# Each lane pin lies exactly west of the partition pin that it feeds, so
# that the matched port buffers see equal wires across every lane
foreach lane {0 1 2 3} {
  set inst [$block findInst u_lane$lane]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set box [[$iterm getMTerm] getBBox]
    if {[$box xMin] > 0} continue
    set y [expr {$lane_y($lane) + [microns [expr {([$box yMin] + [$box yMax]) / 2}]]}]
    foreach bterm [$net getBTerms] {
      place_pin -pin_name [$bterm getName] -layer M4 -location [list 0 $y] -force_to_die_boundary
    }
  }
}

# Slice pins fill the middle of their band on the east edge, in bit order
set slice_pitch 0.288
foreach slice {0 1 2 3} {
  set names {}
  for {set bit 0} {$bit < 128} {incr bit} {
    lappend names "slice${slice}_data\[$bit\]"
  }
  lappend names slice${slice}_valid slice${slice}_start slice${slice}_fill
  set y [expr {$band_centre($slice) + ([llength $names] - 1) * $slice_pitch / 2}]
  foreach name $names {
    place_pin -pin_name $name -layer M4 -location [list $die_width $y] -force_to_die_boundary
    set y [expr {$y - $slice_pitch}]
  }
}

# The bus, core clock, reset and scan pins stand on the north edge east of
# the partition column, with core_clk in the middle of the core
set north {}
for {set chain 0} {$chain < 20} {incr chain} {
  lappend north "scan_in\[$chain\]"
}
lappend north scan_en scan_mode hclk hresetn hsel hready hwrite
foreach {bus width} {htrans 2 hsize 3 haddr 12 hwdata 32} {
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend north "${bus}\[$bit\]"
  }
}
lappend north core_clk core_rst_n hreadyout hresp
for {set bit 0} {$bit < 32} {incr bit} {
  lappend north "hrdata\[$bit\]"
}
for {set chain 0} {$chain < 20} {incr chain} {
  lappend north "scan_out\[$chain\]"
}

set north_left  [expr {$deskew_left + $pair_width}]
set north_right [expr {$reasm_left - 2.0}]
set north_pitch [expr {($north_right - $north_left) / ([llength $north] - 1)}]
set x $north_left
foreach name $north {
  place_pin -pin_name $name -layer M5 -location [list $x $die_height] -force_to_die_boundary
  set x [expr {$x + $north_pitch}]
}

# ============================================================================
# Taps
# ============================================================================

tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.08 \
  -halo_width_y 0.54

source [file join [file dirname [info script]] power.tcl]

write_db  $out/floorplan.odb
write_def $out/floorplan.def
