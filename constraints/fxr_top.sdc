# ============================================================================
# fxr_top.sdc : top-level constraints, functional and scan shift modes
# ============================================================================

# FXR_MODE (func or shift) comes from sign-off's modes and from the layout
# flow. Left unset, it gives the functional clocks with scan_en and
# scan_mode free, so that shift paths are repaired along with the others.
if {[info exists ::env(FXR_MODE)]} {
  set fxr_mode $::env(FXR_MODE)
} elseif {[info exists ::FXR_MODE]} {
  set fxr_mode $::FXR_MODE
} else {
  set fxr_mode flow
}

# Times in ps, loads in fF
set shift_period 10000

# The speed grade sets the functional core_clk period in ps: 1000 for the
# 1.0 GHz grade (default), 800 for the 1.25 GHz grade. FXR_CORE_PERIOD comes
# from sign-off's mode variables or from the flow's environment, and every
# core budget and crossing bound below follows from it.
if {[info exists ::FXR_CORE_PERIOD]} {
  set func_core_period $::FXR_CORE_PERIOD
} elseif {[info exists ::env(FXR_CORE_PERIOD)]} {
  set func_core_period $::env(FXR_CORE_PERIOD)
} else {
  set func_core_period 1000
}
if {$func_core_period ni {1000 800}} {
  error "fxr_top.sdc: no speed grade with a core_clk period of $func_core_period ps"
}

# ============================================================================
# Clocks
# ============================================================================

if {$fxr_mode eq "shift"} {
  set core_period $shift_period
  set lane_period $shift_period
  set bus_period  $shift_period
} else {
  set core_period $func_core_period
  set lane_period 1506
  set bus_period  2500
}

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name hclk     -period $bus_period  [get_ports hclk]
foreach lane {0 1 2 3} {
  create_clock -name lclk$lane -period $lane_period [get_ports lclk$lane]
}

set_clock_uncertainty -setup 30  [get_clocks core_clk]
set_clock_uncertainty -setup 100 [get_clocks hclk]
set_clock_uncertainty -setup 45  [get_clocks lclk*]
set_clock_uncertainty -hold  8   [all_clocks]

# Clock-path transition limit at every pin of the trees (buffers, gates,
# muxes, register and SRAM clock pins), in every mode at the functional
# values, since the trees are the same. 65 ps keeps sign-off's 60 ps at
# register clock pins at the typical corner and stays inside the cells'
# characterized range with the duty cycle that each clock needs (plan,
# section 9.1); the bus clock's longer period would allow more, but its
# registers share that bound. The duty-cycle bound is 8% of the functional
# core period, which gives 64 ps at 1.25 GHz (plan, section 13). The tree
# stage aims at it.
set clock_slew_limit [expr {min(65, int(0.08 * $func_core_period))}]
set_max_transition -clock_path $clock_slew_limit [get_clocks {core_clk lclk*}]
set_max_transition -clock_path $clock_slew_limit [get_clocks hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ============================================================================
# Modes
# ============================================================================

if {$fxr_mode eq "func"} {
  # Scan enable and scan mode are held low in functional operation
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_mode]
} elseif {$fxr_mode eq "shift"} {
  # Shift holds both high, which bypasses the reset synchronizers
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports scan_mode]
}

# ============================================================================
# Drivers, loads and derates
# ============================================================================

# Timing views are written without the driver, which would otherwise count
# into every arc of the view (FXR_VIEW set).
if {![info exists ::FXR_VIEW]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so its arcs carry twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

source /opt/signoff/sdc.tcl

# ============================================================================
# Lanes
# ============================================================================

# Data and valid are stable from 450 ps before to 450 ps after the rising
# edge of the forwarded clock at the pins, so they are timed against the
# clock port itself and not against the mean arrival of a tree.
foreach lane {0 1 2 3} {
  set lane_inputs [get_ports [list lane${lane}_data[*] lane${lane}_valid]]
  if {$fxr_mode eq "shift"} {
    set_input_delay {*}[at_mean_arrival lclk$lane] -max 3000 $lane_inputs
    set_input_delay {*}[at_mean_arrival lclk$lane] -min 0    $lane_inputs
  } else {
    set_input_delay -clock lclk$lane -max [expr {$lane_period - 450}] $lane_inputs
    set_input_delay -clock lclk$lane -min 450 $lane_inputs
  }
}

# ============================================================================
# Slices
# ============================================================================

set slice_outputs [get_ports slice*]
if {$fxr_mode eq "shift"} {
  set_output_delay {*}[at_mean_arrival core_clk] -max 3000 $slice_outputs
} else {
  set_output_delay {*}[at_mean_arrival core_clk] -max 450 $slice_outputs
}
set_output_delay {*}[at_mean_arrival core_clk] -min 0 $slice_outputs

# ============================================================================
# AHB-Lite
# ============================================================================

# hresetn is released synchronously by the fabric and is timed like the
# other bus inputs
set bus_inputs  [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set bus_outputs [get_ports {hreadyout hrdata[*] hresp}]
if {$fxr_mode eq "shift"} {
  set bus_delay 3000
} else {
  set bus_delay 1250
}
set_input_delay  {*}[at_mean_arrival hclk] -max $bus_delay $bus_inputs
set_input_delay  {*}[at_mean_arrival hclk] -min 0          $bus_inputs
set_output_delay {*}[at_mean_arrival hclk] -max $bus_delay $bus_outputs
set_output_delay {*}[at_mean_arrival hclk] -min 0          $bus_outputs

# ============================================================================
# Scan
# ============================================================================

# Chains 4i and 4i+1 shift on lclk<i>, chains 4i+2, 4i+3 and 16 to 18 on
# core_clk, chain 19 on hclk. In the functional mode the ports get 30% of
# their clock.
if {$fxr_mode eq "shift"} {
  set scan_share 3000
} else {
  set scan_share [list core_clk [expr {int(ceil($core_period * 0.3))}] lclk [expr {int(ceil($lane_period * 0.3))}] hclk 750]
}
for {set chain 0} {$chain < 20} {incr chain} {
  if {$chain == 19} {
    set chain_clock hclk
    set kind hclk
  } elseif {$chain < 16 && $chain % 4 < 2} {
    set chain_clock lclk[expr {$chain / 4}]
    set kind lclk
  } else {
    set chain_clock core_clk
    set kind core_clk
  }
  if {$fxr_mode eq "shift"} {
    set delay $scan_share
  } else {
    set delay [dict get $scan_share $kind]
  }
  set_input_delay  {*}[at_mean_arrival $chain_clock] -max $delay [get_ports scan_in[$chain]]
  set_input_delay  {*}[at_mean_arrival $chain_clock] -min 0      [get_ports scan_in[$chain]]
  set_output_delay {*}[at_mean_arrival $chain_clock] -max $delay [get_ports scan_out[$chain]]
  set_output_delay {*}[at_mean_arrival $chain_clock] -min 0      [get_ports scan_out[$chain]]
}

# ============================================================================
# Resets
# ============================================================================

# core_rst_n and the lane resets are asynchronous and pass a two-stage
# synchronizer in every domain they reach. The bound keeps the raw edge
# within one core cycle of each first stage.
set async_resets [get_ports {core_rst_n lrst0_n lrst1_n lrst2_n lrst3_n}]
set_max_delay $func_core_period -ignore_clock_latency -from $async_resets
set_false_path -hold -from $async_resets

# ============================================================================
# Crossings
# ============================================================================

# Bus requests, commit maps and read data cross between hclk and core_clk
# through request and acknowledge synchronizers with the data held stable.
# One core period bounds the skew among the held bits, so every bit has
# settled before the synchronized request is seen.
set_max_delay $func_core_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
set_max_delay $func_core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]

# hresetn also reaches the core, through the core's own synchronizer and,
# in shift mode, straight past it. The bound counts from the hclk edge, so it
# holds the port's input delay plus one core period.
set_max_delay [expr {$bus_delay + $func_core_period}] -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks core_clk]
set_false_path -hold -from [get_ports hresetn] -to [get_clocks core_clk]
