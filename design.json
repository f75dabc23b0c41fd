{
  "top": "wrp",
  "files": [
    "rtl/wrp_pkg.sv",
    "rtl/wrp.sv",
    "rtl/wrp_async_fifo.sv",
    "rtl/wrp_blend.sv",
    "rtl/wrp_clock_gate.sv",
    "rtl/wrp_clock_mux.sv",
    "rtl/wrp_coord.sv",
    "rtl/wrp_coord_pixel.sv",
    "rtl/wrp_coord_setup.sv",
    "rtl/wrp_coord_walk.sv",
    "rtl/wrp_fetch.sv",
    "rtl/wrp_filter.sv",
    "rtl/wrp_link.sv",
    "rtl/wrp_ofifo.sv",
    "rtl/wrp_pose.sv",
    "rtl/wrp_regs.sv",
    "rtl/wrp_reset_fanout.sv",
    "rtl/wrp_reset_sync.sv",
    "rtl/wrp_sched.sv",
    "rtl/wrp_sched_band.sv",
    "rtl/wrp_sched_replay.sv",
    "rtl/wrp_sched_request.sv",
    "rtl/wrp_sched_status.sv",
    "rtl/wrp_sched_tags.sv",
    "rtl/wrp_sched_timing.sv",
    "rtl/wrp_sched_walker.sv",
    "rtl/wrp_sram_1r1w.sv",
    "rtl/wrp_sram_band.sv",
    "rtl/wrp_sram_basis.sv",
    "rtl/wrp_sync.sv",
    "rtl/wrp_xbar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8417,
      "target_ns": 0.8417
    },
    {
      "port": "fab_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wrp_tb",
    "files": [
      "tb/wrp_tb_pkg.sv",
      "tb/wrp_tb.sv",
      "tb/wrp_tb_fabric.sv",
      "tb/wrp_tb_link_rx.sv",
      "tb/wrp_tb_pose_source.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +under_ns=412",
      "+test=fabric_over +over_ns=562",
      "+test=stalls +seed=1",
      "+test=mesh",
      "+test=late",
      "+test=late_edge",
      "+test=reset_core",
      "+test=reset_fab",
      "+test=reset_reg",
      "+test=reset_sweep",
      "+test=power_up +verilator+rand+reset+2 +verilator+seed+7",
      "+test=pose"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/wrp_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/wrp_func.sdc"
    ]
  },
  "goal": {
    "figure": "band_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Potekhin and Tarasov, Development of DSP Systems Based on FPGAs, sections 1.2 to 1.4 and 4.4"
    ]
  }
}
