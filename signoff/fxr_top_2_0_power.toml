# ============================================================================
# fxr_top_2_0_power.toml : Release 2.0 top power under a chosen bench run
# ============================================================================

include = "signoff/fxr_top_2_0.toml"

[vars]
power_run    = "workload"
power_corner = "SS"

[power]
workload = "$power_run"
corner   = "$power_corner"
