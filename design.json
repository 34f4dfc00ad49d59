{
  "top": "mannar_rvd",
  "files": [
    "rtl/rvd_pipe.sv",
    "rtl/rvd_pipe_r.sv",
    "rtl/rvd_sync.sv",
    "rtl/rvd_reset_sync.sv",
    "rtl/rvd_clock_gate.sv",
    "rtl/rvd_ram_clock_gate.sv",
    "rtl/rvd_ram_bitbuf.sv",
    "rtl/rvd_ram_weights.sv",
    "rtl/rvd_ram_coef.sv",
    "rtl/rvd_ram_slice.sv",
    "rtl/rvd_lane_ring.sv",
    "rtl/rvd_lane_decode.sv",
    "rtl/rvd_lane_dequant.sv",
    "rtl/rvd_lane_coef.sv",
    "rtl/rvd_lane.sv",
    "rtl/rvd_idct_transform.sv",
    "rtl/rvd_idct_bank.sv",
    "rtl/rvd_idct.sv",
    "rtl/rvd_mosaic.sv",
    "rtl/rvd_output.sv",
    "rtl/rvd_dispatch_skid.sv",
    "rtl/rvd_dispatch.sv",
    "rtl/rvd_core_ctrl_latency.sv",
    "rtl/rvd_core_ctrl.sv",
    "rtl/rvd_apb.sv",
    "rtl/mannar_rvd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "apb_clk",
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
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mannar_rvd_tb",
    "files": [
      "tb/mannar_rvd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=dense",
      "+test=payloads",
      "+test=gaps",
      "+test=core_reset +seed=1",
      "+test=core_reset +seed=2",
      "+test=apb_reset",
      "+test=access",
      "+test=reset_sweep",
      "+test=malformed",
      "+test=short_resets",
      "+test=spare_frames"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rvd_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeram7_64x28",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mannar_rvd/setup.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_block",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
