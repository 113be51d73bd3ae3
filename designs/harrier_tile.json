{
  "top": "harrier_tile",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/popcount.sv",
    "rtl/zone_former.sv",
    "rtl/bnn_layer.sv",
    "rtl/classifier.sv",
    "rtl/sector_arbiter.sv",
    "rtl/tile_control.sv",
    "rtl/harrier_tile.sv"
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
      "rtl/sector_front.sv",
      "rtl/config_decoder.sv",
      "rtl/slot_timer.sv",
      "rtl/weight_ram.sv",
      "rtl/weight_row_register.sv",
      "rtl/weight_sequencer.sv",
      "rtl/rank_sorter.sv",
      "rtl/out_beat.sv",
      "rtl/harrier_top.sv",
      "tb/harrier_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.g_sector[0].u_tile",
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
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/harrier_tile/setup.tcl",
    "sdc": [
      "constraints/harrier_tile_func.sdc",
      "constraints/harrier_tile_shift.sdc"
    ]
  },
  "goal": {
    "figure": "logic_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
