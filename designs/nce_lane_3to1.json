{
  "top": "nce_lane",
  "files": [
    "build/1250lp/src/rtl/common/nce_clock_gate.sv",
    "build/1250lp/src/rtl/common/nce_rf_128x64.sv",
    "build/1250lp/src/rtl/common/nce_rf_64x64.sv",
    "build/1250lp/src/rtl/common/nce_sram_64x256.sv",
    "build/1250lp/src/rtl/lane/lane_align.sv",
    "build/1250lp/src/rtl/lane/lane_cmp.sv",
    "build/1250lp/src/rtl/lane/lane_crc.sv",
    "build/1250lp/src/rtl/lane/lane_delta.sv",
    "build/1250lp/src/rtl/lane/lane_feedthrough.sv",
    "build/1250lp/src/rtl/lane/lane_fill.sv",
    "build/1250lp/src/rtl/lane/lane_in.sv",
    "build/1250lp/src/rtl/lane/lane_mask.sv",
    "build/1250lp/src/rtl/lane/lane_merge.sv",
    "build/1250lp/src/rtl/lane/lane_out.sv",
    "build/1250lp/src/rtl/lane/lane_seq.sv",
    "build/1250lp/src/rtl/lane/nce_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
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
      "build/1250lp/src/rtl/top/nce_top_pkg.sv",
      "build/1250lp/src/rtl/top/nce_cpl.sv",
      "build/1250lp/src/rtl/top/nce_cpl_crc.sv",
      "build/1250lp/src/rtl/top/nce_dq.sv",
      "build/1250lp/src/rtl/top/nce_dq_decode.sv",
      "build/1250lp/src/rtl/top/nce_dq_pages.sv",
      "build/1250lp/src/rtl/top/nce_dq_regs.sv",
      "build/1250lp/src/rtl/top/nce_dq_seq.sv",
      "build/1250lp/src/rtl/top/nce_gated_reg.sv",
      "build/1250lp/src/rtl/top/nce_order.sv",
      "build/1250lp/src/rtl/top/nce_order_lines.sv",
      "build/1250lp/src/rtl/top/nce_slice_collect.sv",
      "build/1250lp/src/rtl/top/nce_slice_dist.sv",
      "build/1250lp/src/rtl/top/nce_slice_if.sv",
      "build/1250lp/src/rtl/top/nce_top.sv",
      "build/1250lp/src/rtl/top/nce_xlat.sv",
      "build/1250lp/src/tb/nce_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/1250lp/src/tests/cases"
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
  "model": "build/1250lp/src/model/nce_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/nce_lane_1250.sdc"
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
