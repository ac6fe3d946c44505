{
  "top": "color_corrector",
  "files": [
    "build/eco1/rtl/cc_pkg.sv",
    "build/eco1/rtl/balance_matrix.sv",
    "build/eco1/rtl/clock_gate.sv",
    "build/eco1/rtl/color_corrector.sv",
    "build/eco1/rtl/commit_core.sv",
    "build/eco1/rtl/commit_ring.sv",
    "build/eco1/rtl/curve_eval.sv",
    "build/eco1/rtl/curve_table.sv",
    "build/eco1/rtl/curve_tables.sv",
    "build/eco1/rtl/key_secondary.sv",
    "build/eco1/rtl/lattice_bank.sv",
    "build/eco1/rtl/lift_gain.sv",
    "build/eco1/rtl/loader_core.sv",
    "build/eco1/rtl/loader_ring.sv",
    "build/eco1/rtl/lut_interp.sv",
    "build/eco1/rtl/output_clip.sv",
    "build/eco1/rtl/pixel_lane.sv",
    "build/eco1/rtl/range_norm.sv",
    "build/eco1/rtl/reset_sync.sv",
    "build/eco1/rtl/ring_node.sv",
    "build/eco1/rtl/segment_curve.sv",
    "build/eco1/rtl/shadow_field.sv",
    "build/eco1/rtl/shadow_registers.sv",
    "build/eco1/rtl/synchronizer.sv"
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
      "build/eco1/tb/color_corrector_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco1/tests/cases"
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
      "+test=startmove"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco1/model/ccmodel.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "throughput_gpixels_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
