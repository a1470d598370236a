{
  "top": "mcf_top",
  "files": [
    "build/eco/src/rtl/sync_cell.v",
    "build/eco/src/rtl/ihp/clock_gate.v",
    "build/eco/src/rtl/ihp/hitlist_ram.v",
    "build/eco/src/rtl/station_frame.v",
    "build/eco/src/rtl/station_hitlist.v",
    "build/eco/src/rtl/station_label_map.v",
    "build/eco/src/rtl/station_occupancy.v",
    "build/eco/src/rtl/station_pair_links.v",
    "build/eco/src/rtl/station_records.v",
    "build/eco/src/rtl/station_replay.v",
    "build/eco/src/rtl/station_reset.v",
    "build/eco/src/rtl/station_sweep.v",
    "build/eco/src/rtl/station_totals.v",
    "build/eco/src/rtl/mcf_station.v",
    "build/eco/src/rtl/top_accept.v",
    "build/eco/src/rtl/top_apb_bridge.v",
    "build/eco/src/rtl/top_combiner.v",
    "build/eco/src/rtl/top_counter.v",
    "build/eco/src/rtl/top_input.v",
    "build/eco/src/rtl/top_readout.v",
    "build/eco/src/rtl/top_regfile.v",
    "build/eco/src/rtl/top_replay_buffer.v",
    "build/eco/src/rtl/top_reset_sync.v",
    "build/eco/src/rtl/top_router.v",
    "build/eco/src/rtl/top_window_timer.v",
    "build/eco/src/rtl/mcf_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 9.98,
      "target_ns": 9.98
    },
    {
      "port": "pclk",
      "period_ns": 40.0,
      "target_ns": 40.0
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
    "top": "mcf_tb",
    "files": [
      "build/eco/src/tb/mcf_model.sv",
      "build/eco/src/tb/mcf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=frame",
      "+test=bridge_reset",
      "+test=reset_apb",
      "+test=lone_hits",
      "+test=router",
      "+test=accepts",
      "+test=clusters",
      "+test=registers",
      "+test=orbit",
      "+test=random +seed=7"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/src/tb/mcf_model.sv",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "mcf_station"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/mcf_top/setup.tcl",
    "sdc": [
      "constraints/mcf_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_trigger_latency",
    "claimed": 56
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "doc/plan.rst",
      "doc/interface.rst"
    ]
  }
}
