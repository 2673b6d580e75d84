{
  "top": "fxr_top",
  "files": [
    "rtl/common/fxr_sync.v",
    "rtl/common/fxr_reset_sync.v",
    "rtl/common/fxr_clock_gate.v",
    "rtl/common/fxr_sram_128x64.v",
    "rtl/lane/fxr_lane_capture.v",
    "rtl/lane/fxr_lane_fifo.v",
    "rtl/lane/fxr_lane_reset.v",
    "rtl/lane/fxr_lane_hunt.v",
    "rtl/lane/fxr_lane_lock.v",
    "rtl/lane/fxr_lane_align.v",
    "rtl/lane/fxr_lane_pack.v",
    "rtl/lane/fxr_lane.v",
    "rtl/top/fxr_deskew.v",
    "rtl/top/fxr_deskew_ctrl.v",
    "rtl/top/fxr_expand.v",
    "rtl/top/fxr_reasm.v",
    "rtl/top/fxr_out_ctrl.v",
    "rtl/top/fxr_regs.v",
    "rtl/top/fxr_stats.v",
    "rtl/top/fxr_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lclk0",
      "period_ns": 1.506,
      "target_ns": 1.506
    },
    {
      "port": "lclk1",
      "period_ns": 1.506,
      "target_ns": 1.506
    },
    {
      "port": "lclk2",
      "period_ns": 1.506,
      "target_ns": 1.506
    },
    {
      "port": "lclk3",
      "period_ns": 1.506,
      "target_ns": 1.506
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lrst0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lrst1_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lrst2_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lrst3_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "fxr_top_tb",
    "files": [
      "tb/fxr_tb_clock.sv",
      "tb/fxr_top_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": {
      "workload": "+test=workload +seed=1",
      "rate200": "+test=rate200 +seed=2",
      "rate300": "+test=rate300 +seed=3",
      "mapchange": "+test=mapchange +seed=4",
      "mapsweep": "+test=mapsweep +seed=5",
      "lock": "+test=lock +seed=6",
      "lane_reset": "+test=lane_reset +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
      "core_reset": "+test=core_reset +seed=8 +verilator+rand+reset+2 +verilator+seed+8",
      "bus_reset": "+test=bus_reset +seed=9 +verilator+rand+reset+2 +verilator+seed+9",
      "min_reset": "+test=min_reset +seed=10 +verilator+rand+reset+2 +verilator+seed+10",
      "idle": "+test=idle +seed=11"
    }
  },
  "spec": "doc/plan.rst",
  "model": "model/fxr_model.py",
  "macros": [
    {
      "name": "fakeregfile_128x64",
      "model": [
        "sim/fakeregfile_128x64.v"
      ]
    },
    {
      "name": "fxr_lane"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fxr_top/top.mk",
    "sdc": [
      "constraints/fxr_top.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
