{
  "top": "riser_pre",
  "files": [
    "build/riser_pre_e/rtl/riser_pre.v",
    "build/riser_pre_e/rtl/class_shift.v",
    "build/riser_pre_e/rtl/clock_gate.v",
    "build/riser_pre_e/rtl/delta_emitter.v",
    "build/riser_pre_e/rtl/find_first_set.v",
    "build/riser_pre_e/rtl/gw_port.v",
    "build/riser_pre_e/rtl/in_fifo_read.v",
    "build/riser_pre_e/rtl/ingress.v",
    "build/riser_pre_e/rtl/level_updater.v",
    "build/riser_pre_e/rtl/merge_engine.v",
    "build/riser_pre_e/rtl/merging_buffer.v",
    "build/riser_pre_e/rtl/move_test.v",
    "build/riser_pre_e/rtl/order_xbar.v",
    "build/riser_pre_e/rtl/peg_level.v",
    "build/riser_pre_e/rtl/peg_midpoint.v",
    "build/riser_pre_e/rtl/peg_price.v",
    "build/riser_pre_e/rtl/peg_state.v",
    "build/riser_pre_e/rtl/peg_unclamped.v",
    "build/riser_pre_e/rtl/regfile_64x64.v",
    "build/riser_pre_e/rtl/relink_state.v",
    "build/riser_pre_e/rtl/relink_walker.v",
    "build/riser_pre_e/rtl/reset_sync.v",
    "build/riser_pre_e/rtl/reset_clocked.v",
    "build/riser_pre_e/rtl/sram_256x64.v",
    "build/riser_pre_e/rtl/sram_64x256.v",
    "build/riser_pre_e/rtl/sync_2ff.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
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
      "+test=random +seed=3",
      "+test=wide_level"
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
