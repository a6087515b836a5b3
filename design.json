{
  "top": "rob_top",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_128x64.sv",
    "rtl/fastor_pipe.sv",
    "rtl/ingress_fifo.sv",
    "rtl/hit_bank.sv",
    "rtl/status_counter.sv",
    "rtl/crossing_ring.sv",
    "rtl/readout_sequencer.sv",
    "rtl/trigger_matcher.sv",
    "rtl/frame_builder.sv",
    "rtl/axi_regs.sv",
    "rtl/rob_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.087,
      "target_ns": 1.087
    },
    {
      "port": "axi_clk",
      "period_ns": 2.174,
      "target_ns": 2.174
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rob_tb",
    "files": [
      "model/rob_model.sv",
      "tb/rob_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=burst",
      "+test=ages,strobe_order,empty_window,late_bank,bank_behind",
      "+test=window,latency_settle,after_queue,expiry_refetch,expiry_before_raise,expiry_recheck,latency_writeback",
      "+test=queue,trigger_rate",
      "+test=forced_cut,forced_drain,forced_empty,queued_loss,overdue_behind_cut,overdue_selected,overdue_dense,cut_intake",
      "+test=store_full",
      "+test=sync,flush_queue",
      "+test=axi",
      "+test=clk_reset",
      "+test=parity,parity_pair,parity_gap,inject_merge",
      "+test=occupancy"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rob_model.sv",
  "macros": [
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "FVTX Readout Electronics Design Details"
    ]
  }
}
