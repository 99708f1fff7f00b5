{
  "top": "sid_engine",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_64x256.sv",
    "rtl/lane_tables.sv",
    "rtl/lane_queue.sv",
    "rtl/headend_compress.sv",
    "rtl/usid_loop.sv",
    "rtl/container_advance.sv",
    "rtl/func_rewrite.sv",
    "rtl/lane_output.sv",
    "rtl/sid_lane.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/hdr_ingress.sv",
    "rtl/lane_dispatch.sv",
    "rtl/merge_row.sv",
    "rtl/result_merge.sv",
    "rtl/event_counters.sv",
    "rtl/cfg_bridge.sv",
    "rtl/apb_regs.sv",
    "rtl/sid_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "apb_pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sid_engine_tb",
    "files": [
      "tb/sid_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=directed",
      "+test=tables",
      "+test=workload",
      "+test=random +seed=1",
      "+test=single_flow",
      "+test=update +seed=5",
      "+test=core_reset +seed=2",
      "+test=apb_reset +seed=3",
      "+test=cmd_core_reset +drift=1",
      "+test=cmd_apb_reset +drift=1",
      "+test=both_resets +seed=4 +drift=1",
      "+test=random +seed=7 +drift=1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/sid_model.py",
  "macros": [
    "sid_lane",
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/sid_engine/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
