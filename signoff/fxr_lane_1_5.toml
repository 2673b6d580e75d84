# ============================================================================
# fxr_lane_1_5.toml : sign-off of the Release 1.5 partition, 1.25 GHz grade
# ============================================================================

include = "signoff/fxr_lane_1250mhz.limits.toml"
design  = "build/release_1_5/src/designs/fxr_lane.json"

# The 1.5 netlist and layout, laid out anew at 0.8 ns, which a run can
# point elsewhere with -D
[vars]
lane_synth = "build/release_1_5/synth/fxr_lane/fxr_lane.v"
lane_def   = "build/release_1_5/fxr_lane/10_eco.def"
lane_gds   = "build/release_1_5/fxr_lane/fxr_lane.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/fxr_lane.sdc"]
vars = { FXR_MODE = "func", FXR_CORE_PERIOD = "800" }

[[mode]]
name = "shift"
sdc  = ["constraints/fxr_lane.sdc"]
vars = { FXR_MODE = "shift", FXR_CORE_PERIOD = "800" }

# ----------------------------------------------------------------------------
# Port budgets, derived from the top's budgets in the integration notes
# ----------------------------------------------------------------------------
# Lane inputs against lclk at the pin: the top's window of 450 ps either
# side of the edge, narrowed by 30 ps either side for the top's mismatch
[[timing.port]]
name     = ["lane_data*", "lane_valid"]
modes    = ["func"]
input_ns = [0.420, 1.086]
against  = "pin"

# Core side: the top keeps half of the 800 ps cycle, 400 ps, for the
# packed words' wire, input register and the skew between the levels, and
# 560 ps for the status outputs, which pass its deskew start logic first
[[timing.port]]
name      = ["pk_*"]
modes     = ["func"]
output_ns = [0.0, 0.400]

[[timing.port]]
name      = ["st_*"]
modes     = ["func"]
output_ns = [0.0, 0.560]

[[timing.port]]
name       = ["scan_in*", "scan_en", "scan_mode"]
modes      = ["func"]
input_pct  = [0.0, 30.0]

[[timing.port]]
name       = ["scan_out*"]
modes      = ["func"]
output_pct = [0.0, 30.0]

# Scan shift at 100 MHz. The lane inputs count from the pin here too, as
# the top has no register of its own on their clock.
[[timing.port]]
name      = ["lane_data*", "lane_valid"]
modes     = ["shift"]
input_ns  = [0.0, 3.0]
against   = "pin"

[[timing.port]]
name      = ["scan_in*", "scan_en", "scan_mode"]
modes     = ["shift"]
input_ns  = [0.0, 3.0]

[[timing.port]]
name      = ["pk_*", "st_*", "scan_out*"]
modes     = ["shift"]
output_ns = [0.0, 3.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["lrst_n", "core_rst_n"]
modes  = ["func"]
reason = "asynchronous resets, each through a two-stage synchronizer in every domain that it reaches"

[[crossing]]
scheme = "other"
from   = ["lrst_n", "core_rst_n"]
modes  = ["shift"]
reason = "scan mode hands the reset ports straight to the flops, past their synchronizers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_fifo.wr_gray*", "u_fifo.rd_gray_q*"]
reason = "FIFO pointers in a cyclic Gray code, one bit changing a step, each into a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_fifo.req_q*", "u_fifo.wr_ack*"]
reason = "two-sided clear: request and acknowledge levels, each held until the other side answers"

[[crossing]]
scheme = "qualified"
from   = ["u_fifo.g_entry*"]
reason = "FIFO words, read only after the write pointer that announces them has passed its synchronizer"

# ----------------------------------------------------------------------------
# Scan inserted in layout
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------
[files]
synth = "$lane_synth"
def   = "$lane_def"
gds   = "$lane_gds"
