{
  "top": "klamath_mtt",
  "files": [
    "rtl/kmtt_pkg.sv",
    "rtl/kmtt_clock_gate.sv",
    "rtl/kmtt_sync_2ff.sv",
    "rtl/kmtt_reset_sync.sv",
    "rtl/kmtt_sram_256x64.sv",
    "rtl/kmtt_sram_256x128.sv",
    "rtl/kmtt_bank_arb.sv",
    "rtl/kmtt_promoter.sv",
    "rtl/kmtt_splitter.sv",
    "rtl/kmtt_maint.sv",
    "rtl/kmtt_bank.sv",
    "rtl/kmtt_port_in.sv",
    "rtl/kmtt_port_out.sv",
    "rtl/kmtt_miss_queue.sv",
    "rtl/kmtt_fill_in.sv",
    "rtl/kmtt_inv_queue.sv",
    "rtl/kmtt_regs.sv",
    "rtl/kmtt_ring_node.sv",
    "rtl/klamath_mtt.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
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
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "klamath_mtt_tb",
    "files": [
      "tb/kmtt_upset_pkg.sv",
      "tb/kmtt_tb_pkg.sv",
      "tb/klamath_mtt_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=directed",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=workload",
      "+test=dr03",
      "+test=ordering +seed=3",
      "+test=reset_core +seed=4 +verilator+rand+reset+2",
      "+test=reset_ring +seed=5 +verilator+rand+reset+2",
      "+test=reset_both +seed=6 +verilator+rand+reset+2",
      "+test=miss_send",
      "+test=answer_slots"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/kmtt_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/klamath_mtt_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
