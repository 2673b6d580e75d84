# ============================================================================
# fxr_top_1_5.toml : sign-off of the Release 1.5 top level, 1.25 GHz grade
# ============================================================================

include = "signoff/fxr_top_1250mhz.limits.toml"
design = "build/release_1_5/src/design.json"
patience = 3

# The 1.5 netlist, layout and partition views, laid out anew at 0.8 ns,
# which a run can point elsewhere with -D
[vars]
top_synth = "build/release_1_5/synth/fxr_top/fxr_top.v"
top_def   = "build/release_1_5/fxr_top/10_final.def"
top_gds   = "build/release_1_5/fxr_top/fxr_top.gds"
lane_lef  = "build/release_1_5/fxr_lane/fxr_lane.lef"
lane_lib  = "build/release_1_5/fxr_lane/fxr_lane"
lane_gds  = "build/release_1_5/fxr_lane/fxr_lane.gds"
lane_run  = "build/signoff/fxr_lane_1_5/report.json"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc = ["constraints/fxr_top.sdc"]
vars = { FXR_MODE = "func", FXR_CORE_PERIOD = "800" }

[[mode]]
name = "shift"
sdc = ["constraints/fxr_top.sdc"]
vars = { FXR_MODE = "shift", FXR_CORE_PERIOD = "800" }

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
model = ["build/release_1_5/src/sim/fakeregfile_128x64.v"]

[[macro]]
# The partition's own whole run must have judged this GDS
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
reason = "map, register word and read data are held stable from before the request or acknowledge is raised until it is seen back: a bus reset clears the map and word only after the core has stopped taking requests, and the read data has no reset and loads only when the core takes a request, which comes after the bus side has copied the last answer"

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
