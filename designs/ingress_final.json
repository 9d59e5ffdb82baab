{
  "top": "ingress",
  "files": [
    "build/final/rtl/common/iocb_pkg.sv",
    "build/final/rtl/common/iocb_clock_gate.sv",
    "build/final/rtl/common/iocb_reset_sync.sv",
    "build/final/rtl/common/iocb_sync.sv",
    "build/final/rtl/ingress/ingress.sv",
    "build/final/rtl/ingress/ingress_meter.sv",
    "build/final/rtl/ingress/ingress_ac_queue.sv",
    "build/final/rtl/ingress/ingress_aw_accept.sv",
    "build/final/rtl/ingress/ingress_aw_decode.sv",
    "build/final/rtl/ingress/ingress_cfg.sv",
    "build/final/rtl/ingress/ingress_input_fifo.sv",
    "build/final/rtl/ingress/ingress_line_alloc.sv",
    "build/final/rtl/ingress/ingress_snoop.sv",
    "build/final/rtl/ingress/ingress_snoop_order.sv",
    "build/final/rtl/ingress/ingress_write_path.sv",
    "build/final/rtl/ingress/ingress_write_tracker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "iocb_tb",
    "files": [
      "build/final/rtl/merge_bank/bank_commit_reader.sv",
      "build/final/rtl/merge_bank/bank_commit_select.sv",
      "build/final/rtl/merge_bank/bank_entry_table.sv",
      "build/final/rtl/merge_bank/bank_input_stage.sv",
      "build/final/rtl/merge_bank/bank_line_ram.sv",
      "build/final/rtl/merge_bank/bank_trackers.sv",
      "build/final/rtl/merge_bank/bank_write_port.sv",
      "build/final/rtl/merge_bank/merge_bank.sv",
      "build/final/rtl/top/iocb_apb_bridge.sv",
      "build/final/rtl/top/iocb_bank_arbiter.sv",
      "build/final/rtl/top/iocb_commit_queue.sv",
      "build/final/rtl/top/iocb_east_port.sv",
      "build/final/rtl/top/iocb_north_port.sv",
      "build/final/rtl/top/iocb_port_slice.sv",
      "build/final/rtl/top/iocb_read_merge.sv",
      "build/final/rtl/top/iocb_registers.sv",
      "build/final/rtl/top/iocb_revision_bit.sv",
      "build/final/rtl/top/iocb_snoop_router.sv",
      "build/final/rtl/top/iocb_snoop_tags.sv",
      "build/final/rtl/top/iocb_south_port.sv",
      "build/final/rtl/top/iocb_top.sv",
      "build/final/rtl/top/iocb_write_buffer.sv",
      "build/final/tb/iocb_tb_pkg.sv",
      "build/final/tb/iocb_tb_handshake_check.sv",
      "build/final/tb/iocb_tb_ace_master.sv",
      "build/final/tb/iocb_tb_snoop_cluster.sv",
      "build/final/tb/iocb_tb_system_cache.sv",
      "build/final/tb/iocb_tb_apb_master.sv",
      "build/final/tb/iocb_tb_scoreboard.sv",
      "build/final/tb/iocb_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_ingress",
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
      "+test=small_writes",
      "+test=regulator"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/iocb_tb_scoreboard.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ingress_func.sdc"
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