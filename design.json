{
  "top": "lemon_ipf",
  "files": [
    "rtl/ipf_pkg.sv",
    "rtl/ipf_cdc_sync.sv",
    "rtl/ipf_cdc_handshake.sv",
    "rtl/ipf_reset_sync.sv",
    "rtl/ipf_clock_gate.sv",
    "rtl/ipf_sram_1rw_256x64.sv",
    "rtl/ipf_sram_1r1w_128x64.sv",
    "rtl/ipf_sram_1r1w_64x64.sv",
    "rtl/ipf_footprint_bank.sv",
    "rtl/ipf_signature.sv",
    "rtl/ipf_lookup.sv",
    "rtl/ipf_expansion.sv",
    "rtl/ipf_filter.sv",
    "rtl/ipf_queue.sv",
    "rtl/ipf_training.sv",
    "rtl/ipf_ring_station.sv",
    "rtl/lemon_ipf.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "ring_clk", "period_ns": 8.0, "target_ns": 8.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "lemon_ipf_tb",
    "files": ["model/fakeram_256x64.v", "model/fakeregfile_128x64.v", "model/fakeregfile_64x64.v", "model/ipf_ref_model.sv", "tb/lemon_ipf_tb_pkg.sv", "tb/lemon_ipf_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency_pairs",
      "+test=same_line",
      "+test=queue_burst",
      "+test=backpressure",
      "+test=conflicts",
      "+test=reset_clk",
      "+test=reset_ring",
      "+test=reset_both",
      "+test=ring_regs",
      "+test=training_loop",
      "+test=sweep_miss"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ipf_ref_model.sv",
  "macros": ["fakeram_256x64", "fakeregfile_128x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/lemon_ipf.sdc"]},
  "goal": {"figure": "bench_prefetches_per_100_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
