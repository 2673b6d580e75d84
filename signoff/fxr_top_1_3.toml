# ============================================================================
# fxr_top_1_3.toml : sign-off of the Release 1.3 top level
# ============================================================================

include = "signoff/fxr_top.limits.toml"
design = "build/release_1_3/src/design.json"
patience = 3

# The 1.3 netlist, the changed layout and the changed partition's views,
# which a run can point elsewhere with -D
[vars]
top_synth = "build/release_1_3/synth/fxr_top/fxr_top.v"
top_def   = "build/release_1_3/fxr_top/11_eco_1_3.def"
top_gds   = "build/release_1_3/fxr_top/fxr_top.gds"
top_start = "build/fxr_top/10_final.def"
lane_lef  = "build/release_1_3/fxr_lane/fxr_lane.lef"
lane_lib  = "build/release_1_3/fxr_lane/fxr_lane"
lane_gds  = "build/release_1_3/fxr_lane/fxr_lane.gds"
lane_run  = "build/signoff/fxr_lane_1_3/report.json"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc = ["constraints/fxr_top.sdc"]
vars = { FXR_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/fxr_top.sdc"]
vars = { FXR_MODE = "shift" }

# ============================================================================
# Files
# ============================================================================

[files]
synth = "$top_synth"
def   = "$top_def"
gds   = "$top_gds"

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name  = "fakeregfile_128x64"
model = ["build/release_1_3/src/sim/fakeregfile_128x64.v"]

[[macro]]
# The changed partition's own whole run must have judged this GDS
name   = "fxr_lane"
lef    = "$lane_lef"
gds    = "$lane_gds"
report = "$lane_run"
lib    = { slow = "${lane_lib}_slow.lib", typical = "${lane_lib}_typical.lib", fast = "${lane_lib}_fast.lib" }

# ============================================================================
# Crossings
# ============================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.commit_request", "u_regs.register_request", "u_regs.commit_ack", "u_regs.commit_busy", "u_regs.core_ready", "u_regs.register_ack"]
reason = "request and acknowledge levels between hclk and core_clk, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.shadow_map", "u_regs.request_word", "u_regs.request_write", "u_regs.core_read_data"]
reason = "map, register word and read data are held stable from before the request or acknowledge is raised until it is seen back"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "hresetn"]
to     = ["u_core_reset.u_sync.sync_meta", "u_regs.u_hresetn_core_sync.sync_meta"]
modes  = ["func"]
reason = "the core reset and the core's view of the bus reset pass two-stage synchronizers in core_clk"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "lrst*_n"]
to     = ["u_lane*.core_rst_n", "u_lane*.lrst_n"]
reason = "each partition synchronizes its core and lane resets in every clock they reach, which its own sign-off checks"

# ============================================================================
# Structure
# ============================================================================

[[allow]]
what   = "unread_input"
names  = ["htrans[0]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "the slave tells a transfer from IDLE and BUSY by htrans[1] alone, and no writable register holds a bit above 19 (MAP0 to MAP3 hold 20 bits, COMMIT three), so hwdata[31:20] is never stored"

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "the top's four chains are stitched after the first placement, and the ports are tied low in the RTL"

# ============================================================================
# Metal change on Release 1.2
# ============================================================================
# 1.3 is wired from spare cells of clusters 14, 15, 21 and 25, so the top
# keeps every cell, place and port of 1.2.
#   base_layers  no cell added, removed, moved or resized, fill included
#   ports        chip integration keeps the 1.2 port list
#   pins         and the 1.2 pin shapes
#   pin_order    and the pins' edges and order
#   outline      the die and core are those of 1.2
#   clock_tree   the tree's cells, places and sinks are those of 1.2, but
#                for the one sink added, named under except
# The touched nets are routed again on M2 to M5 and reach their cell pins
# on M1. Every layer from V5 up keeps the 1.2 wires.
[frozen]
start  = "$top_start"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]
except = ["spare_14_flop"]
reason = "spare_14_flop becomes STATUS.LOST and takes its clock from clknet_leaf_36_core_clk, an ungated core_clk leaf beside its cluster; its scan input and enable stay tied low, so it joins no chain"
