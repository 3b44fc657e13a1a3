{
  "top": "nce_lane",
  "files": [
    "rtl/common/nce_clock_gate.sv",
    "rtl/common/nce_rf_128x64.sv",
    "rtl/common/nce_rf_64x64.sv",
    "rtl/common/nce_sram_64x256.sv",
    "rtl/lane/lane_align.sv",
    "rtl/lane/lane_cmp.sv",
    "rtl/lane/lane_crc.sv",
    "rtl/lane/lane_delta.sv",
    "rtl/lane/lane_feedthrough.sv",
    "rtl/lane/lane_fill.sv",
    "rtl/lane/lane_in.sv",
    "rtl/lane/lane_mask.sv",
    "rtl/lane/lane_merge.sv",
    "rtl/lane/lane_out.sv",
    "rtl/lane/lane_seq.sv",
    "rtl/lane/nce_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "nce_tb",
    "files": [
      "rtl/top/nce_top_pkg.sv",
      "rtl/top/nce_cpl.sv",
      "rtl/top/nce_cpl_crc.sv",
      "rtl/top/nce_dq.sv",
      "rtl/top/nce_dq_decode.sv",
      "rtl/top/nce_dq_pages.sv",
      "rtl/top/nce_dq_regs.sv",
      "rtl/top/nce_dq_seq.sv",
      "rtl/top/nce_gated_reg.sv",
      "rtl/top/nce_order.sv",
      "rtl/top/nce_order_lines.sv",
      "rtl/top/nce_slice_collect.sv",
      "rtl/top/nce_slice_dist.sv",
      "rtl/top/nce_slice_if.sv",
      "rtl/top/nce_top.sv",
      "rtl/top/nce_xlat.sv",
      "tb/nce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=ops",
      "+test=long",
      "+test=crc",
      "+test=delta",
      "+test=replay",
      "+test=reset",
      "+test=queue",
      "+test=stall",
      "+test=order",
      "+test=tlb",
      "+test=workload",
      "+test=random +seed=1"
    ],
    "instance": "dut.u_lane1"
  },
  "spec": "doc/spec.rst",
  "model": "model/nce_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/nce_lane.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Vieira, Exploiting Processing Near Cache for Memory Bound Vector Operations"
    ]
  }
}