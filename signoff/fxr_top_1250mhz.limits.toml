# Dombay-FXR top level: the specification's limits, 1.25 GHz speed grade
kind = "block"
kit = "asap7"
cells = 34000                  # twice the planned 17,000 of top logic

[limits]
ir_drop_pct = 2.0              # the top's share of 3% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 3.0

# Clocks, functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8              # 1.25 GHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "lclk*"
modes = ["func"]
period_ns = 1.506
uncertainty_ns = [0.008, 0.045]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.100]

# Clocks, scan shift at 100 MHz on every root
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "lclk*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.045]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.100]

# Lanes: stable 450 ps either side of the forwarded clock's rising edge at the pin
[[timing.port]]
name = ["lane*"]
modes = ["func"]
input_ns = [0.450, 1.056]
against = "pin"

# Slices to the framer
[[timing.port]]
name = ["slice*"]
modes = ["func"]
output_ns = [0.0, 0.450]

# AHB-Lite
[[timing.port]]
name = ["h*"]
modes = ["func"]
input_ns = [0.0, 1.250]
output_ns = [0.0, 1.250]

# Scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Every port; scan ports in the functional mode get 30% of their clock
[[timing.port]]
name = ["*"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# The 400G rate of 820 words per microsecond per slice, counted in
# 1.25 GHz cycles
[[goal]]
figure = "bench_slice_words_per_1000"
min = 656

[[goal]]
figure = "bench_pin_to_slice_cycles"
max = 28

# Outline at RTL freeze: synthesized top cells, SRAMs and partition
# outlines at 53% starting utilization (268.434 um x 159.300 um die)
[[goal]]
figure = "die_area_um2"
max = 42762
