{
  "top": "iocb_top",
  "files": [
    "build/dry_run/rtl/common/iocb_pkg.sv",
    "build/dry_run/rtl/common/iocb_clock_gate.sv",
    "build/dry_run/rtl/common/iocb_reset_sync.sv",
    "build/dry_run/rtl/common/iocb_sync.sv",
    "build/dry_run/rtl/merge_bank/bank_commit_reader.sv",
    "build/dry_run/rtl/merge_bank/bank_commit_select.sv",
    "build/dry_run/rtl/merge_bank/bank_entry_table.sv",
    "build/dry_run/rtl/merge_bank/bank_input_stage.sv",
    "build/dry_run/rtl/merge_bank/bank_line_ram.sv",
    "build/dry_run/rtl/merge_bank/bank_trackers.sv",
    "build/dry_run/rtl/merge_bank/bank_write_port.sv",
    "build/dry_run/rtl/merge_bank/merge_bank.sv",
    "build/dry_run/rtl/ingress/ingress.sv",
    "build/dry_run/rtl/ingress/ingress_ac_queue.sv",
    "build/dry_run/rtl/ingress/ingress_aw_accept.sv",
    "build/dry_run/rtl/ingress/ingress_aw_decode.sv",
    "build/dry_run/rtl/ingress/ingress_cfg.sv",
    "build/dry_run/rtl/ingress/ingress_input_fifo.sv",
    "build/dry_run/rtl/ingress/ingress_line_alloc.sv",
    "build/dry_run/rtl/ingress/ingress_snoop.sv",
    "build/dry_run/rtl/ingress/ingress_snoop_order.sv",
    "build/dry_run/rtl/ingress/ingress_write_path.sv",
    "build/dry_run/rtl/ingress/ingress_write_tracker.sv",
    "build/dry_run/rtl/top/iocb_apb_bridge.sv",
    "build/dry_run/rtl/top/iocb_bank_arbiter.sv",
    "build/dry_run/rtl/top/iocb_commit_queue.sv",
    "build/dry_run/rtl/top/iocb_east_port.sv",
    "build/dry_run/rtl/top/iocb_north_port.sv",
    "build/dry_run/rtl/top/iocb_port_slice.sv",
    "build/dry_run/rtl/top/iocb_read_merge.sv",
    "build/dry_run/rtl/top/iocb_registers.sv",
    "build/dry_run/rtl/top/iocb_revision_bit.sv",
    "build/dry_run/rtl/top/iocb_snoop_router.sv",
    "build/dry_run/rtl/top/iocb_snoop_tags.sv",
    "build/dry_run/rtl/top/iocb_south_port.sv",
    "build/dry_run/rtl/top/iocb_top.sv",
    "build/dry_run/rtl/top/iocb_write_buffer.sv"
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
      "build/dry_run/tb/iocb_tb_pkg.sv",
      "build/dry_run/tb/iocb_tb_handshake_check.sv",
      "build/dry_run/tb/iocb_tb_ace_master.sv",
      "build/dry_run/tb/iocb_tb_snoop_cluster.sv",
      "build/dry_run/tb/iocb_tb_system_cache.sv",
      "build/dry_run/tb/iocb_tb_apb_master.sv",
      "build/dry_run/tb/iocb_tb_scoreboard.sv",
      "build/dry_run/tb/iocb_tb.sv"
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