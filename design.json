{
  "top": "fdu",
  "files": [
    "rtl/fdu_pkg.sv",
    "rtl/fdu_clock_gate.sv",
    "rtl/fdu_sync_bit.sv",
    "rtl/fdu_reset_sync.sv",
    "rtl/fdu_sram_cache.sv",
    "rtl/fdu_sram_director.sv",
    "rtl/fdu_input.sv",
    "rtl/fdu_hash_seeds.sv",
    "rtl/fdu_hash.sv",
    "rtl/fdu_cache_bank.sv",
    "rtl/fdu_issue.sv",
    "rtl/fdu_decide.sv",
    "rtl/fdu_write_queue.sv",
    "rtl/fdu_verdict_queue.sv",
    "rtl/fdu_tracker.sv",
    "rtl/fdu_config.sv",
    "rtl/fdu_status.sv",
    "rtl/fdu_clear.sv",
    "rtl/fdu_rebuild_occupancy.sv",
    "rtl/fdu_rebuild.sv",
    "rtl/fdu_director.sv",
    "rtl/fdu_async_fifo.sv",
    "rtl/fdu_backplane.sv",
    "rtl/fdu.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.909, "target_ns": 0.909},
    {"port": "bp_clk", "period_ns": 1.28, "target_ns": 1.28}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "bp_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "fdu_tb",
    "files": ["tb/fdu_far_end_pkg.sv", "tb/fdu_model_pkg.sv", "tb/fdu_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=rebuild",
      "+test=core_reset",
      "+test=link_reset",
      "+test=one_bank",
      "+test=no_director",
      "+test=changes",
      "+test=moved",
      "+test=config",
      "+test=stale",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/fdu_model_pkg.sv",
  "macros": ["fakeram_256x128", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/fdu_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
