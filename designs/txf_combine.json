{
  "top": "txf_combine",
  "files": [
    "rtl/txf_pkg.sv",
    "rtl/txf_clock_gate.sv",
    "rtl/txf_combine.sv",
    "rtl/txf_combine_adder.sv",
    "rtl/txf_combine_blend.sv",
    "rtl/txf_combine_booth_encode.sv",
    "rtl/txf_combine_booth_rows.sv",
    "rtl/txf_combine_buffer.sv",
    "rtl/txf_combine_compress.sv",
    "rtl/txf_combine_vertical.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "txf_tb",
    "files": [
      "rtl/txf_axis_map.sv",
      "rtl/txf_booth_partial.sv",
      "rtl/txf_booth_recode.sv",
      "rtl/txf_fill_intake.sv",
      "rtl/txf_front_adder.sv",
      "rtl/txf_front_control.sv",
      "rtl/txf_front_end.sv",
      "rtl/txf_front_level.sv",
      "rtl/txf_front_sum.sv",
      "rtl/txf_front_upper_add.sv",
      "rtl/txf_full_adder.sv",
      "rtl/txf_half_adder.sv",
      "rtl/txf_issue.sv",
      "rtl/txf_reset_sync.sv",
      "rtl/txf_ring.sv",
      "rtl/txf_ring_core.sv",
      "rtl/txf_ring_segment.sv",
      "rtl/txf_slice.sv",
      "rtl/txf_slice_channel.sv",
      "rtl/txf_slice_level.sv",
      "rtl/txf_sram.sv",
      "rtl/txf_sync.sv",
      "rtl/txf_tap_wrap.sv",
      "rtl/txf_top.sv",
      "rtl/txf_unpack.sv",
      "rtl/txf_weights.sv",
      "tb/txf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=conflicts",
      "+test=fills",
      "+test=backpressure",
      "+test=modes",
      "+test=ring",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_combine"
  },
  "macros": [],
  "flow": {
    "config": "flow/txf_combine/config.mk",
    "sdc": [
      "constraints/txf_combine.sdc"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/txf_model.py",
  "platform": "asap7",
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}