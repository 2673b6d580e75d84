# ============================================================================
# fxr_top_1_5_power.toml : Release 1.5 top power under a chosen bench run
# ============================================================================

include = "signoff/fxr_top_1_5.toml"

[vars]
power_run    = "workload"
power_corner = "SS"

[power]
workload = "$power_run"
corner   = "$power_corner"
