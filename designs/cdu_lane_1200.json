{
  "top": "cdu_lane",
  "files": [
    "rtl/cdu_lane.sv",
    "rtl/cdu_lane_bank.sv",
    "rtl/cdu_lane_fifo.sv",
    "rtl/cdu_lane_flush.sv",
    "rtl/cdu_lane_map.sv",
    "rtl/cdu_lane_plane.sv",
    "rtl/cdu_lane_setup.sv",
    "rtl/cdu_sram.sv",
    "rtl/cdu_clock_gate.sv",
    "rtl/cdu_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "cdu_lane_tb",
    "files": [
      "tb/cdu_lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/lane"
    ],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=basic",
      "+test=faces",
      "+test=same_cell",
      "+test=flush_behind",
      "+test=empty_flush",
      "+test=credits +seed=3",
      "+test=reset +seed=5"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/cdu_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "flow/sdc/cdu_lane_1200.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
