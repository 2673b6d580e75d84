# ============================================================================
# fxr_lane_power.toml : partition power under a run of the top's bench
# ============================================================================

include = "signoff/fxr_lane.limits.toml"

# The design file names the top's bench with the partition as u_lane0; the
# idle power check writes it from design.json and designs/fxr_lane.json.
design  = "$power_design"

[vars]
power_design = "build/checks/idle_power/fxr_lane_power.json"
power_run    = "workload"
power_corner = "SS"
lane_synth   = "build/synth/fxr_lane/fxr_lane.v"
lane_def     = "build/fxr_lane/9_final.def"

[[mode]]
name = "func"
sdc  = ["constraints/fxr_lane.sdc"]
vars = { FXR_MODE = "func" }

[power]
workload = "$power_run"
corner   = "$power_corner"

[files]
synth = "$lane_synth"
def   = "$lane_def"

# The top's SRAMs, which the bench's RTL around the partition holds
[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]
