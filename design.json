{
  "top": "ats_tracer",
  "files": [
    "rtl/ats_pkg.sv",
    "rtl/clk_gate.sv",
    "rtl/clk_mux.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_2ff.sv",
    "rtl/sram_sp_256x128.sv",
    "rtl/rf_2p_128x64.sv",
    "rtl/slot_decoder.sv",
    "rtl/ingest.sv",
    "rtl/config_regs.sv",
    "rtl/req_tracker.sv",
    "rtl/large_table.sv",
    "rtl/mirror_lookup.sv",
    "rtl/mirror.sv",
    "rtl/inv_engine.sv",
    "rtl/order_cam.sv",
    "rtl/verdict.sv",
    "rtl/event_fmt.sv",
    "rtl/event_fifo.sv",
    "rtl/event_port.sv",
    "rtl/ats_tracer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_link",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_mem",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "scan_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_mem_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ats_tracer_tb",
    "files": [
      "tb/ats_ref_model.sv",
      "tb/ats_traffic.sv",
      "tb/ats_tracer_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/ordering_cases.hex"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=ordering",
      "+test=invalidation",
      "+test=tracker",
      "+test=events",
      "+test=reset_core",
      "+test=reset_mem",
      "+test=replay",
      "+test=mixed +seed=2",
      "+test=cases,repairs_events,repairs_late,repairs_fourth",
      "+test=stress",
      "+test=review,repairs_tables,repairs_order,repairs_meet"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/ats_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/live.sdc"
    ]
  },
  "goal": {
    "figure": "bench_header_rate_gps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
