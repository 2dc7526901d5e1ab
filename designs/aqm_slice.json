{
  "top": "aqm_slice",
  "files": [
    "rtl/aqm_pkg.sv",
    "rtl/aqm_clock_gate.sv",
    "rtl/aqm_sram_2p_ctrl.sv",
    "rtl/aqm_sram_1p_256x64.sv",
    "rtl/aqm_sram_2p_256x32.sv",
    "rtl/aqm_sram_2p_512x32.sv",
    "rtl/aqm_enq_intake.sv",
    "rtl/aqm_deq_intake.sv",
    "rtl/aqm_pi_ctrl.sv",
    "rtl/aqm_decision.sv",
    "rtl/aqm_qprot.sv",
    "rtl/aqm_slice_cfg.sv",
    "rtl/aqm_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "aqm_slice_tb",
    "files": [
      "tb/aqm_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/slice_*"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset +verilator+rand+reset+2 +verilator+seed+11",
      "+test=reset +verilator+rand+reset+1",
      "+test=sojourn",
      "+test=pi",
      "+test=wrap",
      "+test=scrub",
      "+test=lap",
      "+test=bucket",
      "+test=registers",
      "+test=aging",
      "+test=inflight"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/aqm_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/aqm_slice/config.mk",
    "sdc": [
      "constraints/aqm_slice.sdc"
    ]
  },
  "goal": {
    "figure": "bench_group_mpps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}