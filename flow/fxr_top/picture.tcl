# ============================================================================
# picture.tcl : layout picture of a top DEF
# ============================================================================

set platform $::env(FXR_PLATFORM)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $::env(FXR_LANE_LEF)
read_def $::env(FXR_DEF)

# Cells, macros and the upper mesh, without the rails and the lower straps
set hidden {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -width 1200 {*}$hidden $::env(FXR_PICTURE)
