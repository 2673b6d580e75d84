# ============================================================================
# pdn.tcl : fxr_lane power grid, rails on M1/M2 and straps on M5/M6
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------
# The M6 straps are the partition's supply pins; the top reaches them from
# its M7 stripes.
define_pdn_grid -name lane_grid -voltage_domains CORE -pins M6

# Cell rails
add_pdn_stripe -grid lane_grid -layer M1 -width $pdn_rail_width -followpins
add_pdn_stripe -grid lane_grid -layer M2 -width $pdn_rail_width -followpins

# Straps every 20 rows, upright on M5 and across on M6
add_pdn_stripe -grid lane_grid -layer M5 -width $pdn_m5_width \
  -spacing $pdn_m5_spacing -pitch $pdn_strap_pitch -offset $pdn_m5_offset
add_pdn_stripe -grid lane_grid -layer M6 -width $pdn_m6_width \
  -spacing $pdn_m6_spacing -pitch $pdn_strap_pitch -offset $pdn_m6_offset

add_pdn_connect -grid lane_grid -layers {M1 M2}
add_pdn_connect -grid lane_grid -layers {M2 M5}
add_pdn_connect -grid lane_grid -layers {M5 M6}

pdngen
