# ============================================================================
# power.tcl : top supply mesh and its joins to partitions and SRAMs
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Standard cells and mesh
# ============================================================================

# The mesh on M8 and M9 carries the supply, and the die is fed at its M9
# straps. Rails rise to it through M5 straps.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4  -offset 1.35
# M8 at half the M9 pitch, so that each SRAM's stripes reach the mesh at
# twice as many crossings (static drop 3.46% to 1.77% at the reassembly SRAMs)
add_pdn_stripe -grid top -layer M8 -width 1.6  -spacing 1.0   -pitch 10.8 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.6  -spacing 1.0   -pitch 21.6 -offset 4.0

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
# Stacks from M5 to M8 at the default pitch fill the whole crossing, which
# leaves M6 pads wider than 640 nm and V6 cuts 34 nm apart (rule 45 nm)
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.08 -max_rows 7
# Vias of the default pitch between M8 and M9 break the GDS wire check
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ============================================================================
# Partitions
# ============================================================================

# M7 straps cross the partition's M6 supply pins and reach up to the mesh
define_pdn_grid -macro -cells fxr_lane -name lane_grid -grid_over_boundary
add_pdn_stripe -grid lane_grid -layer M7 -width 0.544 -spacing 0.32 -pitch 10.8 -offset 2.0
# Default M6 to M7 vias stand closer than the V6 spacing rule allows
add_pdn_connect -grid lane_grid -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid lane_grid -layers {M7 M8}

# ============================================================================
# SRAMs
# ============================================================================

# M5 stripes cross each SRAM's M4 supply pins
define_pdn_grid -macro -cells fakeregfile_128x64 -name sram_grid -halo {0.54 0.27}
add_pdn_stripe -grid sram_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_connect -grid sram_grid -layers {M4 M5}
add_pdn_connect -grid sram_grid -layers {M5 M8} -cut_pitch 0.08 -max_rows 7

pdngen
