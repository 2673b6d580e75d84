# Dombay-FXR lane partition: the specification's limits, 1.25 GHz speed grade
kind = "block"
kit = "asap7"
cells = 48000                  # twice the planned 24,000

[limits]
ir_drop_pct = 1.0              # the partition's share of 3% per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8              # 1.25 GHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "lclk"
modes = ["func"]
period_ns = 1.506
uncertainty_ns = [0.008, 0.045]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "lclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.045]

# Outline at RTL freeze: synthesized cells, flops counted as scan flops,
# at 59% starting utilization (119.232 um x 31.860 um die)
[[goal]]
figure = "die_area_um2"
max = 3799
