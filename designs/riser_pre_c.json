{
  "top": "riser_pre",
  "files": [
    "rtl/riser_pre.v",
    "rtl/class_shift.v",
    "rtl/clock_gate.v",
    "rtl/delta_emitter.v",
    "rtl/find_first_set.v",
    "rtl/gw_port.v",
    "rtl/in_fifo_read.v",
    "rtl/ingress.v",
    "rtl/level_updater.v",
    "rtl/merge_engine.v",
    "rtl/merging_buffer.v",
    "rtl/move_test.v",
    "rtl/order_xbar.v",
    "rtl/peg_level.v",
    "rtl/peg_midpoint.v",
    "rtl/peg_price.v",
    "rtl/peg_state.v",
    "rtl/peg_unclamped.v",
    "rtl/regfile_64x64.v",
    "rtl/relink_state.v",
    "rtl/reset_sync.v",
    "rtl/reset_clocked.v",
    "rtl/sram_256x64.v",
    "rtl/sram_64x256.v",
    "rtl/sync_2ff.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.1111,
      "target_ns": 1.1111
    },
    {
      "port": "gw_clk",
      "period_ns": 2.56,
      "target_ns": 2.56
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "gw_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "riser_pre_tb",
    "files": [
      "tb/riser_pre_model.sv",
      "tb/riser_pre_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=power",
      "+test=latency,one_class_bursts",
      "+test=reset_clk,reset_gw,ord_reset_stream",
      "+test=backpressure,execution_beside_bursts,execution_full_buffer",
      "+test=cases",
      "+test=directed",
      "+test=instruments",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/riser_pre_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_classes_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
