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
      "build/eco/src/rtl/top/nce_top_pkg.sv",
      "build/eco/src/rtl/top/nce_cpl.sv",
      "build/eco/src/rtl/top/nce_cpl_crc.sv",
      "build/eco/src/rtl/top/nce_dq.sv",
      "build/eco/src/rtl/top/nce_dq_decode.sv",
      "build/eco/src/rtl/top/nce_dq_pages.sv",
      "build/eco/src/rtl/top/nce_dq_regs.sv",
      "build/eco/src/rtl/top/nce_dq_seq.sv",
      "build/eco/src/rtl/top/nce_gated_reg.sv",
      "build/eco/src/rtl/top/nce_order.sv",
      "build/eco/src/rtl/top/nce_order_lines.sv",
      "build/eco/src/rtl/top/nce_slice_collect.sv",
      "build/eco/src/rtl/top/nce_slice_dist.sv",
      "build/eco/src/rtl/top/nce_slice_if.sv",
      "build/eco/src/rtl/top/nce_top.sv",
      "build/eco/src/rtl/top/nce_xlat.sv",
      "build/eco/src/tb/nce_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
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
  "model": "build/eco/src/model/nce_model.py",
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
