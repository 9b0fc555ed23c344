{
  "top": "cell_scheduler",
  "files": [
    "rtl/sram_256x32.sv",
    "rtl/clock_gate.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_sync.sv",
    "rtl/cell_timer.sv",
    "rtl/realtime_counter.sv",
    "rtl/config_decoder.sv",
    "rtl/flow_update.sv",
    "rtl/tournament_tree.sv",
    "rtl/grant_stage.sv",
    "rtl/scheduler_lane.sv",
    "rtl/cell_scheduler.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 12.8, "target_ns": 12.8},
    {"port": "ref_clk", "period_ns": 51.44, "target_ns": 51.44}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ref_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "cell_scheduler_tb",
    "files": ["tb/scheduler_model_pkg.sv", "tb/cell_scheduler_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 12,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=core_reset +seed=3",
      "+test=ref_reset +seed=4",
      "+test=min_resets +seed=5",
      "+test=framing",
      "+test=drops +seed=6",
      "+test=xoff +seed=7",
      "+test=refresh",
      "+test=rtc +seed=8",
      "+test=window",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cell_scheduler.py",
  "macros": ["sky130_sram_1kbyte_1rw1r_32x256_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/cell_scheduler.sdc"]},
  "goal": {"figure": "bench_grant_rate_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
