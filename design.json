{
  "top": "caliper_img",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x32.sv",
    "rtl/fft_schedule_pkg.sv",
    "rtl/axis_in.sv",
    "rtl/gridder.sv",
    "rtl/sequencer.sv",
    "rtl/regfile.sv",
    "rtl/fft_lane.sv",
    "rtl/image_acc.sv",
    "rtl/axis_out.sv",
    "rtl/axil_regs.sv",
    "rtl/cfg_port.sv",
    "rtl/caliper_img.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "s_axil_aclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "s_axil_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "caliper_img_tb",
    "files": [
      "tb/caliper_img_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=collisions",
      "+test=axil",
      "+test=backpressure +seed=3",
      "+test=malformed",
      "+test=saturation",
      "+test=core_reset",
      "+test=lite_reset",
      "+test=both_reset +seed=1",
      "+test=reset_sweep",
      "+test=integration",
      "+test=port_edges"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/caliper_img.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/caliper_img.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_sample",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
