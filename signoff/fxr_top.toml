# ============================================================================
# fxr_top.toml : sign-off configuration of the top level
# ============================================================================

include = "signoff/fxr_top.limits.toml"
design = "design.json"
patience = 3

# The partition's views, which a run can point elsewhere with -D
[vars]
lane_lef = "build/fxr_lane/fxr_lane.lef"
lane_lib = "build/fxr_lane/fxr_lane"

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
synth = "build/fxr_top/synth.v"
def   = "build/fxr_top/placed.def"

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name = "fxr_lane"
lef  = "$lane_lef"
lib  = { slow = "${lane_lib}_slow.lib", typical = "${lane_lib}_typical.lib", fast = "${lane_lib}_fast.lib" }

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "the top's four chains are stitched after the first placement, and the ports are tied low in the RTL"
