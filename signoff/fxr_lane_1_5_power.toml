# ============================================================================
# fxr_lane_1_5_power.toml : Release 1.5 partition power under the top's bench
# ============================================================================

include = "signoff/fxr_lane_1250mhz.limits.toml"

# The design file names the top's bench with the partition as u_lane0; the
# idle power check writes it from the patched design files.
design  = "$power_design"

[vars]
power_design = "build/release_1_5/checks/idle_power/fxr_lane_power.json"
power_run    = "workload"
power_corner = "SS"
lane_synth   = "build/release_1_5/synth/fxr_lane/fxr_lane.v"
lane_def     = "build/release_1_5/fxr_lane/10_eco.def"

[[mode]]
name = "func"
sdc  = ["constraints/fxr_lane.sdc"]
vars = { FXR_MODE = "func", FXR_CORE_PERIOD = "800" }

[power]
workload = "$power_run"
corner   = "$power_corner"

[files]
synth = "$lane_synth"
def   = "$lane_def"

# The top's SRAMs, which the bench's RTL around the partition holds
[[macro]]
name  = "fakeregfile_128x64"
model = ["build/release_1_5/src/sim/fakeregfile_128x64.v"]
