{
  "top": "trk",
  "files": [
    "rtl/trk_sync.sv",
    "rtl/trk_reset_sync.sv",
    "rtl/trk_reset_follow.sv",
    "rtl/trk_reset_catch.sv",
    "rtl/trk_reset_fall.sv",
    "rtl/trk_clock_mux.sv",
    "rtl/trk_clock_gate.sv",
    "rtl/trk_clocks.sv",
    "rtl/trk_sram_512x32.sv",
    "rtl/trk_sram_256x32.sv",
    "rtl/trk_ingest_regs.sv",
    "rtl/trk_ingest.sv",
    "rtl/trk_avg_lane.sv",
    "rtl/trk_avg.sv",
    "rtl/trk_cfar_div.sv",
    "rtl/trk_cfar.sv",
    "rtl/trk_detlist.sv",
    "rtl/trk_tracker_mul.sv",
    "rtl/trk_tracker_recip.sv",
    "rtl/trk_tracker_lane.sv",
    "rtl/trk_tracker.sv",
    "rtl/trk_loops.sv",
    "rtl/trk_report.sv",
    "rtl/trk_host.sv",
    "rtl/trk.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_hi",
      "period_ns": 11.574,
      "target_ns": 11.574
    },
    {
      "port": "clk_lo",
      "period_ns": 17.361,
      "target_ns": 17.361
    },
    {
      "port": "clk_scan",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "clk_host",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_host_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "trk_tb",
    "files": [
      "tb/trk_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=config",
      "+test=leakage",
      "+test=framing",
      "+test=dense",
      "+test=surfaces_search",
      "+test=gaps",
      "+test=switch",
      "+test=resets",
      "+test=reset_min",
      "+test=fifo_full"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/trk_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/trk_cruise.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_update_latency_cycles",
    "claimed": 760
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}