{
  "top": "pdsc",
  "files": [
    "rtl/pdsc_pkg.sv",
    "rtl/pdsc_sync.sv",
    "rtl/pdsc_clkgate.sv",
    "rtl/pdsc_clkrst.sv",
    "rtl/pdsc_ring.sv",
    "rtl/pdsc_cfg.sv",
    "rtl/pdsc_axin.sv",
    "rtl/pdsc_rf128x64.sv",
    "rtl/pdsc_ram256x128.sv",
    "rtl/pdsc_comp_csa.sv",
    "rtl/pdsc_comp_depth.sv",
    "rtl/pdsc_comp.sv",
    "rtl/pdsc_rot.sv",
    "rtl/pdsc_lmem.sv",
    "rtl/pdsc_cordic.sv",
    "rtl/pdsc_corr.sv",
    "rtl/pdsc_seq_elem.sv",
    "rtl/pdsc_seq_emit.sv",
    "rtl/pdsc_seq_walk.sv",
    "rtl/pdsc_seq.sv",
    "rtl/pdsc_lane.sv",
    "rtl/pdsc_out.sv",
    "rtl/pdsc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rrst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pdsc_tb",
    "files": [
      "tb/pdsc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=rotation +seed=2",
      "+test=framing +seed=3",
      "+test=centre",
      "+test=close",
      "+test=depth",
      "+test=contrast",
      "+test=core_reset +seed=4 +power_up=power_order",
      "+test=ring_reset +seed=5 +power_up=ring_first",
      "+test=crossing +seed=6",
      "+test=rotation_reset +seed=7"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/pdsc_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pdsc/setup.tcl",
    "sdc": [
      "flow/sdc/pdsc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixel_duty_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
