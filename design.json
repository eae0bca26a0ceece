{
  "top": "gas_engine",
  "files": [
    "rtl/gas_pkg.sv",
    "rtl/lib/gas_clock_gate.sv",
    "rtl/lib/gas_sync.sv",
    "rtl/lib/gas_reset_sync.sv",
    "rtl/lib/gas_sum_bank.sv",
    "rtl/lib/gas_rank_bank.sv",
    "rtl/tile/gas_fp_add.sv",
    "rtl/tile/gas_fp_mul.sv",
    "rtl/tile/gas_accumulate.sv",
    "rtl/tile/gas_scatter.sv",
    "rtl/tile/gas_apply.sv",
    "rtl/tile/gas_tile_ctrl.sv",
    "rtl/tile/gas_tile.sv",
    "rtl/xbar/gas_xbar_fifo.sv",
    "rtl/xbar/gas_xbar_input.sv",
    "rtl/xbar/gas_xbar_queue.sv",
    "rtl/xbar/gas_xbar.sv",
    "rtl/top/gas_toggle_cdc.sv",
    "rtl/top/gas_apb_regs.sv",
    "rtl/top/gas_phase_ctrl.sv",
    "rtl/top/gas_residual_sum.sv",
    "rtl/top/gas_stream_reg.sv",
    "rtl/top/gas_bist_collar.sv",
    "rtl/top/gas_bist_ctrl.sv",
    "rtl/top/gas_tile_memories.sv",
    "rtl/top/gas_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "pclk", "period_ns": 10, "target_ns": 10}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "presetn", "active": "low", "sync": false}
  ],
  "macros": [
    {"name": "fakeregfile_128x64", "model": ["rtl/macros/fakeregfile_128x64.v"]},
    {"name": "fakeram_256x64", "model": ["rtl/macros/fakeram_256x64.v"]},
    {"name": "gas_tile", "model": ["rtl/tile/gas_tile.sv"]}
  ],
  "bench": {
    "top": "gas_engine_tb",
    "files": ["tb/gas_tb_pkg.sv", "tb/gas_engine_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 7,
    "plusargs": [
      "+test=workload",
      "+test=exact_one_tile",
      "+test=representable",
      "+test=backpressure",
      "+test=uneven",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=commands",
      "+test=bist",
      "+test=idle",
      "+test=two_scatter"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/gas_model.py",
  "platform": "asap7",
  "flow": null,
  "goal": {"figure": "bench_edges_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
