{
  "top": "hacc",
  "files": [
    "build/src/rtl/hacc_sync.sv",
    "build/src/rtl/hacc_clock_gate.sv",
    "build/src/rtl/hacc_root_gate.sv",
    "build/src/rtl/hacc_clock_mux.sv",
    "build/src/rtl/hacc_clocks.sv",
    "build/src/rtl/hacc_resets.sv",
    "build/src/rtl/hacc_wake.sv",
    "build/src/rtl/hacc_regs.sv",
    "build/src/rtl/hacc_table_ram.sv",
    "build/src/rtl/hacc_link_in.sv",
    "build/src/rtl/hacc_lane.sv",
    "build/src/rtl/hacc_drift.sv",
    "build/src/rtl/hacc_xbar.sv",
    "build/src/rtl/hacc_bank_queue.sv",
    "build/src/rtl/hacc_bank_ram.sv",
    "build/src/rtl/hacc_bank.sv",
    "build/src/rtl/hacc_slot_ctrl.sv",
    "build/src/rtl/hacc_readout.sv",
    "build/src/rtl/hacc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "clk_reg",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hacc_tb",
    "files": [
      "build/src/tb/hacc_tb_pkg.sv",
      "build/src/tb/hacc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=merge +seed=3",
      "+test=slots +seed=1",
      "+test=banks +seed=2",
      "+test=ring +seed=4",
      "+test=tables,reset_table +seed=5 +seed_reset_table=12",
      "+test=drift +seed=6",
      "+test=idle,idle_status +seed=7 +seed_idle_status=14",
      "+test=reset_core,reset_turn_late,reset_turn_early,reset_edge,reset_next_scan,long_scan,scan_ahead +seed=8 +seed_reset_turn_late=11 +seed_reset_turn_early=15 +seed_reset_edge=13 +seed_reset_next_scan=17 +seed_long_scan=19 +seed_scan_ahead=21",
      "+test=reset_port +seed=9",
      "+test=reset_both +seed=1 +next_seed=2",
      "+test=alias,lost_ends +seed=10 +seed_lost_ends=16"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/hacc_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "eco/eco1.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hits_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
