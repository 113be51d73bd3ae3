{
  "top": "harrier_top",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/popcount.sv",
    "rtl/zone_former.sv",
    "rtl/bnn_layer.sv",
    "rtl/classifier.sv",
    "rtl/sector_arbiter.sv",
    "rtl/tile_control.sv",
    "rtl/harrier_tile.sv",
    "rtl/sector_front.sv",
    "rtl/config_decoder.sv",
    "rtl/slot_timer.sv",
    "rtl/weight_ram.sv",
    "rtl/weight_row_register.sv",
    "rtl/weight_sequencer.sv",
    "rtl/rank_sorter.sv",
    "rtl/out_beat.sv",
    "rtl/harrier_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9434,
      "target_ns": 0.9434
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "harrier_tb",
    "files": [
      "tb/harrier_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=quarter",
      "+test=swap",
      "+test=reset_mid",
      "+test=reset_phase26",
      "+test=reset_phase27",
      "+test=align",
      "+test=packet",
      "+test=gap"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/harrier_model.py",
  "macros": [
    "fakeram7_64x256",
    "harrier_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/harrier_top/setup.tcl",
    "sdc": [
      "constraints/harrier_top_func.sdc",
      "constraints/harrier_top_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_crossing_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
