{
  "top": "sid_lane",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_64x256.sv",
    "rtl/headend_compress.sv",
    "rtl/container_advance.sv",
    "rtl/lane_queue.sv",
    "rtl/usid_loop.sv",
    "rtl/func_rewrite.sv",
    "rtl/lane_output.sv",
    "rtl/lane_tables.sv",
    "rtl/sid_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "sid_engine_tb",
    "files": [
      "rtl/sync_2ff.sv",
      "rtl/reset_sync.sv",
      "rtl/hdr_ingress.sv",
      "rtl/lane_dispatch.sv",
      "rtl/merge_row.sv",
      "rtl/result_merge.sv",
      "rtl/event_counters.sv",
      "rtl/cfg_bridge.sv",
      "rtl/apb_regs.sv",
      "rtl/sid_engine.sv",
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
    "timescale": "1ns/1ps",
    "instance": "dut.u_lane_0"
  },
  "spec": "doc/interface.rst",
  "model": "model/sid_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/sid_lane/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
