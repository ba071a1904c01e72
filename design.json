{
  "top": "spike_router",
  "files": [
    "rtl/sram_512x32.sv",
    "rtl/sram_512x64.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/input_fifo.sv",
    "rtl/input_arbiter.sv",
    "rtl/age_counter.sv",
    "rtl/axon_lookup.sv",
    "rtl/population_fetch.sv",
    "rtl/fanout_walker.sv",
    "rtl/sparse_arbiter.sv",
    "rtl/crossbar.sv",
    "rtl/output_queue.sv",
    "rtl/reg_port.sv",
    "rtl/reg_file.sv",
    "rtl/spike_router.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 8.5, "target_ns": 8.5},
    {"port": "clk_reg", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_reg_n", "active": "low", "sync": false}],
  "bench": {
    "top": "spike_router_tb",
    "files": [
      "tb/bench_pkg.sv",
      "tb/register_master.sv",
      "tb/input_driver.sv",
      "tb/output_monitor.sv",
      "tb/spike_router_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=routing",
      "+test=backpressure",
      "+test=tables",
      "+test=age",
      "+test=wait",
      "+test=stuck_core",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=queue_stalls",
      "+test=control"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/router_model.py",
  "macros": ["RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_entries_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Evaluation of a Large-Scale SpiNNaker System"]}
}
