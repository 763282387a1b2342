{
  "top": "haiphong_mpt",
  "files": [
    "rtl/mpt_sync.sv",
    "rtl/mpt_reset_sync.sv",
    "rtl/mpt_clock_gate.sv",
    "rtl/mpt_sram.sv",
    "rtl/mpt_l1_mem.sv",
    "rtl/mpt_inflight.sv",
    "rtl/mpt_lookup_path.sv",
    "rtl/mpt_update_path.sv",
    "rtl/mpt_bist.sv",
    "rtl/mpt_init.sv",
    "rtl/mpt_core_status.sv",
    "rtl/mpt_regs.sv",
    "rtl/haiphong_mpt.sv"
  ],
  "inc": [],
  "defines": {
    "MPT_CACHE_DEPTH": 8
  },
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "haiphong_mpt_tb",
    "files": [
      "tb/mpt_ref_model.sv",
      "tb/haiphong_mpt_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=collisions +seed=2",
      "+test=overrate +seed=3",
      "+test=core_reset +seed=4",
      "+test=reg_reset +seed=5",
      "+test=bist +seed=6",
      "+test=bist_fault +stuck_mem=2 +stuck_sram=p +stuck_bit=37 +stuck_all=1 +stuck_window_ns=12000",
      "+test=registers +seed=7",
      "+test=turns +seed=8",
      "+test=reset_bist +seed=9",
      "+test=reset_edges,bist_in_reset,reset_hold +seed=10"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/mpt_ref_model.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/default/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookup_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Multi-ported Memories for FPGAs via XOR"
    ]
  }
}
