{
  "top": "aqm_top",
  "files": [
    "rtl/aqm_pkg.sv",
    "rtl/aqm_clock_gate.sv",
    "rtl/aqm_sync.sv",
    "rtl/aqm_reset_sync.sv",
    "rtl/aqm_reset_edge_sync.sv",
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
    "rtl/aqm_slice.sv",
    "rtl/aqm_apb.sv",
    "rtl/aqm_regs.sv",
    "rtl/aqm_timebase.sv",
    "rtl/aqm_update_seq.sv",
    "rtl/aqm_counters.sv",
    "rtl/aqm_iso_clamp.sv",
    "rtl/aqm_stream_pipe.sv",
    "rtl/aqm_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "aqm_top_tb",
    "files": [
      "tb/aqm_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=registers +seed=2",
      "+test=reset_core,reset_apb +seed=3",
      "+test=reset_both +seed=5",
      "+test=power +seed=6",
      "+test=gains +seed=7",
      "+test=scrub +seed=8",
      "+test=reset_core +seed=9 +verilator+rand+reset+2 +verilator+seed+9",
      "+test=reset_both +seed=10 +verilator+rand+reset+2 +verilator+seed+10",
      "+test=power +seed=11 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=aging +seed=12",
      "+test=time_write +seed=13"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/aqm_model.py",
  "macros": [
    "aqm_slice",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/aqm_top/config.mk",
    "sdc": [
      "constraints/aqm_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_group_mpps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low"
    }
  ]
}