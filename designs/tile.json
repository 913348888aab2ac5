{
  "top": "cgra_tile",
  "files": [
    "rtl/cgra_pkg.sv",
    "rtl/cgra_clock_gate.sv",
    "rtl/cgra_fire_control.sv",
    "rtl/cgra_fu.sv",
    "rtl/cgra_lzc.sv",
    "rtl/cgra_reduce_accumulate.sv",
    "rtl/cgra_reduce_align.sv",
    "rtl/cgra_reduce_chain.sv",
    "rtl/cgra_reduce_round.sv",
    "rtl/cgra_round_pack.sv",
    "rtl/cgra_tile_config.sv",
    "rtl/cgra_tile_fifo.sv",
    "rtl/cgra_tile_switch.sv",
    "rtl/cgra_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.8333, "target_ns": 0.8333}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "cgra_tile_tb",
    "files": ["tb/cgra_tb_pkg.sv", "tb/cgra_tile_tb.sv"],
    "inc": [],
    "data": ["tests/cases/tile_*.hex"],
    "plusargs": [
      "+test=fma",
      "+test=elementwise",
      "+test=reduce",
      "+test=chain",
      "+test=rate",
      "+test=reset",
      "+test=credit"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/cgra_arith.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/tile_func.sdc"]},
  "goal": {"figure": "bench_macs_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
