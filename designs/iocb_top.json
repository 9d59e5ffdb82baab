{
  "top": "iocb_top",
  "files": [
    "rtl/common/iocb_pkg.sv",
    "rtl/common/iocb_clock_gate.sv",
    "rtl/common/iocb_reset_sync.sv",
    "rtl/common/iocb_sync.sv",
    "rtl/merge_bank/bank_commit_reader.sv",
    "rtl/merge_bank/bank_commit_select.sv",
    "rtl/merge_bank/bank_entry_table.sv",
    "rtl/merge_bank/bank_input_stage.sv",
    "rtl/merge_bank/bank_line_ram.sv",
    "rtl/merge_bank/bank_trackers.sv",
    "rtl/merge_bank/bank_write_port.sv",
    "rtl/merge_bank/merge_bank.sv",
    "rtl/ingress/ingress.sv",
    "rtl/ingress/ingress_ac_queue.sv",
    "rtl/ingress/ingress_aw_accept.sv",
    "rtl/ingress/ingress_aw_decode.sv",
    "rtl/ingress/ingress_cfg.sv",
    "rtl/ingress/ingress_input_fifo.sv",
    "rtl/ingress/ingress_line_alloc.sv",
    "rtl/ingress/ingress_snoop.sv",
    "rtl/ingress/ingress_snoop_order.sv",
    "rtl/ingress/ingress_write_path.sv",
    "rtl/ingress/ingress_write_tracker.sv",
    "rtl/top/iocb_apb_bridge.sv",
    "rtl/top/iocb_bank_arbiter.sv",
    "rtl/top/iocb_commit_queue.sv",
    "rtl/top/iocb_east_port.sv",
    "rtl/top/iocb_north_port.sv",
    "rtl/top/iocb_port_slice.sv",
    "rtl/top/iocb_read_merge.sv",
    "rtl/top/iocb_registers.sv",
    "rtl/top/iocb_revision_bit.sv",
    "rtl/top/iocb_snoop_router.sv",
    "rtl/top/iocb_snoop_tags.sv",
    "rtl/top/iocb_south_port.sv",
    "rtl/top/iocb_top.sv",
    "rtl/top/iocb_write_buffer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "iocb_tb",
    "files": [
      "tb/iocb_tb_pkg.sv",
      "tb/iocb_tb_handshake_check.sv",
      "tb/iocb_tb_ace_master.sv",
      "tb/iocb_tb_snoop_cluster.sv",
      "tb/iocb_tb_system_cache.sv",
      "tb/iocb_tb_apb_master.sv",
      "tb/iocb_tb_scoreboard.sv",
      "tb/iocb_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "plusargs": [
      "+test=sustained",
      "+test=idle",
      "+test=random +seed=1",
      "+test=refills +seed=2",
      "+test=errors",
      "+test=dirty_streams",
      "+test=latency",
      "+test=port_disable",
      "+test=resets",
      "+test=full_queues",
      "+test=small_writes"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/iocb_tb_scoreboard.sv",
  "macros": [
    "fakeregfile_128x64",
    "merge_bank",
    "ingress"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/iocb_top_func.sdc"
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