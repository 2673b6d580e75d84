# ============================================================================
# fxr_lane_idle.toml : partition power in the idle run's quiet window
# ============================================================================

include = "signoff/fxr_lane_power.toml"

# The idle run prints the ends of its window, after bring-up
[power]
from_ns = "idle_start_ns"
to_ns   = "idle_end_ns"
