# ============================================================================
# fxr_top_1_3_idle.toml : Release 1.3 top power in the idle window
# ============================================================================

include = "signoff/fxr_top_1_3_power.toml"

# The idle run prints the ends of its window, after bring-up
[power]
from_ns = "idle_start_ns"
to_ns   = "idle_end_ns"
