{
  "top": "mcf_station",
  "files": [
    "rtl/sync_cell.v",
    "rtl/ihp/clock_gate.v",
    "rtl/ihp/hitlist_ram.v",
    "rtl/station_frame.v",
    "rtl/station_hitlist.v",
    "rtl/station_label_map.v",
    "rtl/station_occupancy.v",
    "rtl/station_pair_links.v",
    "rtl/station_records.v",
    "rtl/station_replay.v",
    "rtl/station_reset.v",
    "rtl/station_sweep.v",
    "rtl/station_totals.v",
    "rtl/mcf_station.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 9.98,
      "target_ns": 9.98
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "mcf_tb",
    "files": [
      "rtl/top_accept.v",
      "rtl/top_apb_bridge.v",
      "rtl/top_combiner.v",
      "rtl/top_counter.v",
      "rtl/top_input.v",
      "rtl/top_readout.v",
      "rtl/top_regfile.v",
      "rtl/top_replay_buffer.v",
      "rtl/top_reset_sync.v",
      "rtl/top_router.v",
      "rtl/top_window_timer.v",
      "rtl/mcf_top.v",
      "tb/mcf_model.sv",
      "tb/mcf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_station0",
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
  "model": "tb/mcf_model.sv",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/mcf_station/setup.tcl",
    "sdc": [
      "constraints/mcf_station.func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "doc/plan.rst",
      "doc/interface.rst"
    ]
  }
}