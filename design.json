{
  "top": "sculptor_bse",
  "files": [
    "rtl/clock_gate.v",
    "rtl/synchroniser.v",
    "rtl/reset_synchroniser.v",
    "rtl/sram_256x32.v",
    "rtl/trig_table.v",
    "rtl/zc_phase.v",
    "rtl/complex_multiplier.v",
    "rtl/derotation.v",
    "rtl/beam_lane.v",
    "rtl/accumulator_bank.v",
    "rtl/selector.v",
    "rtl/control.v",
    "rtl/register_file.v",
    "rtl/apb_bridge.v",
    "rtl/forward_pipe.v",
    "rtl/sculptor_bse.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "presetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "sculptor_bse_tb",
    "files": [
      "tb/apb_master.sv",
      "tb/forward_checker.sv",
      "tb/steering_monitor.sv",
      "tb/sculptor_bse_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases/*.hex"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=prach16",
      "+test=prach16_strided",
      "+test=occasions +then=occasion_order",
      "+test=settings",
      "+test=ends",
      "+test=windows",
      "+test=resets +then=apb_reset_edges",
      "+test=apb",
      "+test=counters",
      "+test=steer_hold"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bse_model.py",
  "macros": ["fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_re_interval_cycles", "claimed": 11},
  "lineage": {"kind": "own", "documents": []}
}
