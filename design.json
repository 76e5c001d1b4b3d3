{
  "top": "knapweed_ha",
  "files": [
    "rtl/ha_pkg.sv",
    "rtl/ha_sync.sv",
    "rtl/ha_reset_sync.sv",
    "rtl/ha_clock_gate.sv",
    "rtl/ha_sram_hint.sv",
    "rtl/ha_sram_data.sv",
    "rtl/ha_skid.sv",
    "rtl/ha_queue.sv",
    "rtl/ha_intake.sv",
    "rtl/ha_entry.sv",
    "rtl/ha_tracker.sv",
    "rtl/ha_hint.sv",
    "rtl/ha_snoop.sv",
    "rtl/ha_combiner.sv",
    "rtl/ha_databuf.sv",
    "rtl/ha_mesh_out.sv",
    "rtl/ha_mem_if.sv",
    "rtl/ha_apb.sv",
    "rtl/ha_counters.sv",
    "rtl/knapweed_ha.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "knapweed_ha_tb",
    "files": ["tb/ha_ref_model.sv", "tb/knapweed_ha_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=burst,latency +seed=2",
      "+test=races,hint_slots +seed=4",
      "+test=errors,apb +seed=5",
      "+test=backpressure +seed=6",
      "+test=resets +seed=8",
      "+test=reset_start +start=core +seed=9 +verilator+rand+reset+2 +verilator+seed+5",
      "+test=reset_start +start=core +seed=13 +verilator+rand+reset+2 +verilator+seed+6",
      "+test=reset_start +start=apb +seed=10 +verilator+rand+reset+2",
      "+test=reset_sweep +seed=11",
      "+test=backpressure +seed=12",
      "+test=writeback_queue,response_start,fairness,core_reset_read,snoop_issue,response_edges +seed=14"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/ha_ref_model.sv",
  "macros": ["fakeram7_256x34", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/knapweed_ha/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_cycles_per_line", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
