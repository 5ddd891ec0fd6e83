{
  "top": "riser_pre",
  "files": [
    "build/riser_pre_d/rtl/riser_pre.v",
    "build/riser_pre_d/rtl/class_shift.v",
    "build/riser_pre_d/rtl/clock_gate.v",
    "build/riser_pre_d/rtl/delta_emitter.v",
    "build/riser_pre_d/rtl/find_first_set.v",
    "build/riser_pre_d/rtl/gw_port.v",
    "build/riser_pre_d/rtl/in_fifo_read.v",
    "build/riser_pre_d/rtl/ingress.v",
    "build/riser_pre_d/rtl/level_updater.v",
    "build/riser_pre_d/rtl/merge_engine.v",
    "build/riser_pre_d/rtl/merging_buffer.v",
    "build/riser_pre_d/rtl/move_test.v",
    "build/riser_pre_d/rtl/order_xbar.v",
    "build/riser_pre_d/rtl/peg_level.v",
    "build/riser_pre_d/rtl/peg_midpoint.v",
    "build/riser_pre_d/rtl/peg_price.v",
    "build/riser_pre_d/rtl/peg_state.v",
    "build/riser_pre_d/rtl/peg_unclamped.v",
    "build/riser_pre_d/rtl/regfile_64x64.v",
    "build/riser_pre_d/rtl/relink_state.v",
    "build/riser_pre_d/rtl/reset_sync.v",
    "build/riser_pre_d/rtl/reset_clocked.v",
    "build/riser_pre_d/rtl/sram_256x64.v",
    "build/riser_pre_d/rtl/sram_64x256.v",
    "build/riser_pre_d/rtl/sync_2ff.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.2195,
      "target_ns": 1.2195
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
