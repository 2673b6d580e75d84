# ============================================================================
# fxr_lane_1_5_idle.toml : Release 1.5 partition power in the idle window
# ============================================================================

include = "signoff/fxr_lane_1_5_power.toml"

# The idle run prints the ends of its window, after bring-up
[power]
from_ns = "idle_start_ns"
to_ns   = "idle_end_ns"
