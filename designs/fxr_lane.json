{
  "top": "fxr_lane",
  "files": [
    "rtl/common/fxr_sync.v",
    "rtl/common/fxr_reset_sync.v",
    "rtl/common/fxr_clock_gate.v",
    "rtl/lane/fxr_lane_reset.v",
    "rtl/lane/fxr_lane_capture.v",
    "rtl/lane/fxr_lane_fifo.v",
    "rtl/lane/fxr_lane_hunt.v",
    "rtl/lane/fxr_lane_align.v",
    "rtl/lane/fxr_lane_lock.v",
    "rtl/lane/fxr_lane_pack.v",
    "rtl/lane/fxr_lane.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "lclk", "period_ns": 1.506, "target_ns": 1.506}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "lrst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "fxr_lane_tb",
    "files": ["tb/fxr_lane_tb.sv"],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "plusargs": {
      "basic": "+test=basic +seed=1",
      "rates": "+test=rates +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "hunt": "+test=hunt +seed=5 +verilator+rand+reset+2 +verilator+seed+5",
      "am_errors": "+test=am_errors +seed=6 +verilator+rand+reset+2 +verilator+seed+6",
      "idle_loss": "+test=idle_loss +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
      "lane_reset": "+test=lane_reset +seed=8 +verilator+rand+reset+2 +verilator+seed+8",
      "core_reset": "+test=core_reset +seed=9 +verilator+rand+reset+2 +verilator+seed+9",
      "clock_stop": "+test=clock_stop +seed=10 +verilator+rand+reset+2 +verilator+seed+10",
      "random_start": "+test=random_start +seed=11 +verilator+rand+reset+2 +verilator+seed+11",
      "offsets_even": "+test=offsets_even +seed=12 +verilator+rand+reset+2 +verilator+seed+12",
      "offsets_odd": "+test=offsets_odd +seed=14 +verilator+rand+reset+2 +verilator+seed+14",
      "ratio": "+test=ratio +seed=13 +verilator+rand+reset+2 +verilator+seed+13"
    }
  },
  "spec": "doc/plan.rst",
  "model": null,
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/fxr_lane/lane.mk", "sdc": ["constraints/fxr_lane.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
