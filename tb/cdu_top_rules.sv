`timescale 1ns/1ps

// Clock-gating rules of the top
bind cdu_station cdu_clock_gate_rule #(.GATES(2), .GROUP("station (0 particle bus, 1 current bus)")) u_gating_rule (
  .clk(clk), .reset_n(reset_out_n), .scan_en(scan_en),
  .condition({(|cur_valid_in) || cur_valid_out || !reset_out_n,
              (|part_valid_in) || (|part_valid_out) || !reset_out_n}),
  .gated_clk({cur_clock, part_clock})
);

bind cdu_particle_port cdu_clock_gate_rule #(.GATES(2), .GROUP("particle port (0 head, 1 skid)")) u_gating_rule (
  .clk(clk), .reset_n(reset_n), .scan_en(scan_en),
  .condition({p_valid && p_ready && head_valid && !(head_valid && head_ready),
              (!head_valid || (head_valid && head_ready)) && (skid_valid || (p_valid && p_ready))}),
  .gated_clk({skid_clock, head_clock})
);

bind cdu_tile_stage cdu_clock_gate_rule #(.GROUP("tile stage")) u_gating_rule (
  .clk(clk), .reset_n(reset_n), .scan_en(scan_en),
  .condition(in_valid && (!out_valid || out_ready)),
  .gated_clk(stage_clock)
);

bind cdu_dispatch cdu_clock_gate_rule #(.GROUP("dispatch register")) u_gating_rule (
  .clk(clk), .reset_n(reset_n), .scan_en(scan_en),
  .condition(particle_dispatch || command_dispatch),
  .gated_clk(dispatch_clock)
);

`ifdef CDU_GRADE_1200
// The 1.2 GHz grade's port shows first or second, as taken selects, and the
// next beat is the FIFO's head, else the merge register's. Neither data gate
// may depend on c_ready. Implicit nets are off for the row, because Verilator
// would make an undriven net of a name that the RTL lacks, and the row would
// then never fire.
`default_nettype none
bind cdu_current_path cdu_clock_gate_rule #(.GATES(19),
    .GROUP("current path (0 merge, 1 first, 2 second, 3 to 18 FIFO entries)")) u_gating_rule (
  .clk(clk), .reset_n(reset_n), .scan_en(scan_en),
  .condition({{16{merge_valid}} & write_position,
              (taken[0] ? second_valid : first_valid) && (taken[0] || !second_valid) && (!fifo_empty || merge_valid),
              taken[0] || (!(taken[0] ? second_valid : first_valid) && (!fifo_empty || merge_valid)),
              bus_valid}),
  .gated_clk({entry_clock, second_clock, first_clock, merge_clock})
);
`default_nettype wire
`else
bind cdu_current_path cdu_clock_gate_rule #(.GATES(18), .GROUP("current path (0 merge, 1 port, 2 to 17 FIFO entries)")) u_gating_rule (
  .clk(clk), .reset_n(reset_n), .scan_en(scan_en),
  .condition({{16{merge_valid}} & write_position,
              (!c_valid || c_ready) && (merge_valid || !fifo_empty),
              bus_valid}),
  .gated_clk({entry_clock, port_clock, merge_clock})
);
`endif
