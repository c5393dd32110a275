{
  "top": "inveruno_cfa",
  "files": [
    "rtl/cfa_pkg.sv",
    "rtl/cfa_chan_rx.sv",
    "rtl/cfa_chan_tx.sv",
    "rtl/cfa_clock_gate.sv",
    "rtl/cfa_fifo.sv",
    "rtl/cfa_fwd_tracker.sv",
    "rtl/cfa_lookup.sv",
    "rtl/cfa_onehot_mux.sv",
    "rtl/cfa_owner_table.sv",
    "rtl/cfa_pick_first.sv",
    "rtl/cfa_pick_round_robin.sv",
    "rtl/cfa_reg_port.sv",
    "rtl/cfa_regs.sv",
    "rtl/cfa_req_tracker.sv",
    "rtl/cfa_reset_sync.sv",
    "rtl/cfa_secded_dec.sv",
    "rtl/cfa_secded_enc.sv",
    "rtl/cfa_sram_256x64.sv",
    "rtl/cfa_sram_64x21.sv",
    "rtl/cfa_sram_64x256.sv",
    "rtl/cfa_stage_buffer.sv",
    "rtl/cfa_sync.sv",
    "rtl/cfa_train_fifo.sv",
    "rtl/cfa_update_queue.sv",
    "rtl/cfa_write_line_buffer.sv",
    "rtl/inveruno_cfa.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "mesh_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "reg_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "mesh_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "mesh_cold_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "inveruno_cfa_tb",
    "files": [
      "model/cfa_ref_model.sv",
      "tb/cfa_bench_pkg.sv",
      "tb/inveruno_cfa_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +period_ns=1.111",
      "+test=lookup_burst +period_ns=1.111",
      "+test=forward_burst +period_ns=1.111",
      "+test=races +period_ns=1.111",
      "+test=nack +period_ns=1.111",
      "+test=two_agents +period_ns=1.111",
      "+test=mesh_reset +period_ns=1.111",
      "+test=reg_reset +period_ns=1.111",
      "+test=ecc +period_ns=1.111",
      "+test=regs +period_ns=1.111",
      "+test=random +seed=1 +period_ns=1.111",
      "+test=random +seed=2 +period_ns=1.111"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/cfa_ref_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256",
    "fakeram7_64x21"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/inveruno_cfa.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
