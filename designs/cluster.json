{
  "top": "cgra_cluster",
  "files": [
    "rtl/cgra_pkg.sv",
    "rtl/cgra_agu.sv",
    "rtl/cgra_ahb_slave.sv",
    "rtl/cgra_clock_gate.sv",
    "rtl/cgra_cmd_queue.sv",
    "rtl/cgra_completion.sv",
    "rtl/cgra_watchdog.sv",
    "rtl/cgra_dispatch.sv",
    "rtl/cgra_drain.sv",
    "rtl/cgra_feeder.sv",
    "rtl/cgra_fill.sv",
    "rtl/cgra_fire_control.sv",
    "rtl/cgra_fu.sv",
    "rtl/cgra_lzc.sv",
    "rtl/cgra_net_read.sv",
    "rtl/cgra_operand.sv",
    "rtl/cgra_reduce_accumulate.sv",
    "rtl/cgra_reduce_align.sv",
    "rtl/cgra_reduce_chain.sv",
    "rtl/cgra_reduce_round.sv",
    "rtl/cgra_reset_sync.sv",
    "rtl/cgra_reset_tree.sv",
    "rtl/cgra_round_pack.sv",
    "rtl/cgra_scratchpad.sv",
    "rtl/cgra_sram_256x128.sv",
    "rtl/cgra_sram_256x64.sv",
    "rtl/cgra_sync.sv",
    "rtl/cgra_tile.sv",
    "rtl/cgra_tile_config.sv",
    "rtl/cgra_tile_fifo.sv",
    "rtl/cgra_tile_switch.sv",
    "rtl/cgra_writeback.sv",
    "rtl/cgra_cluster.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.8333, "target_ns": 0.8333},
    {"port": "ahb_hclk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ahb_hresetn", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "cgra_cluster_tb",
    "files": ["tb/cgra_tb_pkg.sv", "tb/cgra_cluster_tb.sv"],
    "inc": [],
    "data": ["tests/cases/cluster_*.hex"],
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=stream",
      "+test=reduce",
      "+test=backpressure",
      "+test=core_reset",
      "+test=ahb_reset",
      "+test=commands",
      "+test=ordering",
      "+test=flags",
      "+test=leftover",
      "+test=full_load"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/cgra_arith.py",
  "macros": ["fakeram_256x64", "fakeram_256x128", "cgra_tile"],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/cluster_func.sdc"]},
  "goal": {"figure": "bench_macs_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
