# ============================================================================
# fxr_top_2_0_idle.toml : Release 2.0 top power in the idle window
# ============================================================================

include = "signoff/fxr_top_2_0_power.toml"

# The idle run prints the ends of its window, after bring-up
[power]
from_ns = "idle_start_ns"
to_ns   = "idle_end_ns"
