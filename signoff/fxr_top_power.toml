# ============================================================================
# fxr_top_power.toml : top power under a chosen bench run and corner
# ============================================================================

include = "signoff/fxr_top.toml"

[vars]
power_run    = "workload"
power_corner = "SS"

[power]
workload = "$power_run"
corner   = "$power_corner"
