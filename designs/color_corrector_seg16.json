{
  "top": "color_corrector_seg16",
  "files": [
    "rtl/cc_pkg.sv",
    "rtl/balance_matrix.sv",
    "rtl/clock_gate.sv",
    "rtl/color_corrector.sv",
    "rtl/commit_core.sv",
    "rtl/commit_ring.sv",
    "rtl/curve_eval.sv",
    "rtl/curve_table.sv",
    "rtl/curve_tables.sv",
    "rtl/key_secondary.sv",
    "rtl/lattice_bank.sv",
    "rtl/lift_gain.sv",
    "rtl/loader_core.sv",
    "rtl/loader_ring.sv",
    "rtl/lut_interp.sv",
    "rtl/output_clip.sv",
    "rtl/pixel_lane.sv",
    "rtl/range_norm.sv",
    "rtl/reset_sync.sv",
    "rtl/ring_node.sv",
    "rtl/segment_curve.sv",
    "rtl/shadow_field.sv",
    "rtl/shadow_registers.sv",
    "rtl/synchronizer.sv",
    "rtl/color_corrector_seg16.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "color_corrector_tb",
    "files": [
      "tb/color_corrector_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/seg16"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=lattice",
      "+test=commits",
      "+test=curves",
      "+test=clip",
      "+test=ring",
      "+test=units",
      "+test=aborts",
      "+test=startmove",
      "+test=seg8load",
      "+test=probes +core_period_ns=1.6"
    ],
    "defines": {
      "CC_SEGMENTS": "16"
    }
  },
  "spec": "doc/plan.rst",
  "model": "model/ccmodel.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func_seg16.sdc"
    ]
  },
  "goal": {
    "figure": "throughput_gpixels_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "defines": {
    "CC_SEGMENTS": "16"
  }
}
