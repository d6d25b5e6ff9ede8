{
  "top": "cdu",
  "files": [
    "rtl/cdu.sv",
    "rtl/cdu_axis.sv",
    "rtl/grade_1200/cdu_current_path.sv",
    "rtl/cdu_dispatch.sv",
    "rtl/cdu_foot.sv",
    "rtl/cdu_particle_port.sv",
    "rtl/cdu_register_port.sv",
    "rtl/grade_1200/cdu_registers.sv",
    "rtl/cdu_station.sv",
    "rtl/cdu_tile_stage.sv",
    "rtl/cdu_sram.sv",
    "rtl/cdu_clock_gate.sv",
    "rtl/cdu_sync.sv",
    "rtl/cdu_lane.sv",
    "rtl/cdu_lane_bank.sv",
    "rtl/cdu_lane_fifo.sv",
    "rtl/cdu_lane_flush.sv",
    "rtl/cdu_lane_map.sv",
    "rtl/cdu_lane_plane.sv",
    "rtl/cdu_lane_setup.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cdu_tb",
    "files": [
      "build/cdu_1200_tree/tb/cdu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/top"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=sorted",
      "+test=match +seed=2",
      "+test=r5",
      "+test=rst +seed=4",
      "+test=regrst +seed=6",
      "+test=resets +seed=7 +verilator+rand+reset+2",
      "+test=idle +verilator+rand+reset+2",
      "+test=clear_backlog",
      "+test=saturate",
      "+test=late_tile",
      "+test=current_port"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/cdu_1200_tree/model/cdu_model.py",
  "macros": [
    "fakeregfile_128x64",
    "cdu_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "flow/sdc/cdu_1200.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_points_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
