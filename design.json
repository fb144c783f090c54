{
  "top": "concentrator",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_control.sv",
    "rtl/crc16.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_256x32.sv",
    "rtl/lane_pedestal.sv",
    "rtl/lane_common_mode.sv",
    "rtl/lane_merge.sv",
    "rtl/cog_divider.sv",
    "rtl/lane_cluster.sv",
    "rtl/lane_fifo.sv",
    "rtl/lane.sv",
    "rtl/event_builder.sv",
    "rtl/command_fifo.sv",
    "rtl/command_decoder.sv",
    "rtl/concentrator.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.928, "target_ns": 8.928},
    {"port": "cmd_clk", "period_ns": 50.0, "target_ns": 50.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "cmd_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "concentrator_tb",
    "files": ["tb/concentrator_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=config",
      "+test=reset_core",
      "+test=reset_cmd",
      "+test=reset_both",
      "+test=firsts",
      "+test=overload",
      "+test=corner",
      "+test=lanes",
      "+test=basic",
      "+test=uplink,broadcast,overflow",
      "+test=trigger_meet,status_meet,overflow_meet,enable_meet,stale_drain,absent_rejoin,reset_access,enable_clear"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/concentrator_model.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_event_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
