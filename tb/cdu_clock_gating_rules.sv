`timescale 1ns/1ps

// Clock-gating rules, bound into the modules that own the gates

// Set by the testbench while the design has no work and scan_en is 0
package cdu_clock_gating;
  bit idle = 1'b0;
endpackage

// Each gated clock of a group may pulse only in a cycle where its condition or
// scan_en is true. The condition is passed in from the owner's signals, never
// from the gate's enable pin, and is sampled at the gated edge, before the
// registers behind it update.
module cdu_clock_gate_rule #(
  parameter int    GATES = 1,
  parameter string GROUP = "gate"
) (
  input logic             clk,
  input logic             reset_n,
  input logic             scan_en,
  input logic [GATES-1:0] condition,
  input logic [GATES-1:0] gated_clk
);

  // armed once the first reset has ended
  bit reset_seen = 1'b0;
  bit armed = 1'b0;

  always @(posedge clk) begin
    if (reset_n === 1'b0) reset_seen <= 1'b1;
    if (reset_n === 1'b1 && reset_seen) armed <= 1'b1;
  end

  for (genvar g = 0; g < GATES; g++) begin : g_gate
    always @(posedge gated_clk[g]) begin
      if (armed && (condition[g] || scan_en) === 1'b0)
        $error("clock gating: %s %0d pulsed with its condition false, in %m", GROUP, g);
    end
  end

endmodule

// Netlists without hierarchy keep only the gate cells, so this rule watches
// every ICG cell's output while the testbench declares the design idle.
module cdu_clock_gate_idle_rule (
  input logic GCLK
);

  always @(posedge GCLK) begin
    if (cdu_clock_gating::idle)
      $error("clock gating: gated clock pulsed while the design is idle, in %m");
  end

endmodule

bind ICGx1_ASAP7_75t_R cdu_clock_gate_idle_rule u_idle_rule (.GCLK(GCLK));

// Lane
bind cdu_lane_fifo cdu_clock_gate_rule #(.GATES(4), .GROUP("queue entry")) u_gating_rule (
  .clk(clk), .reset_n(reset_n), .scan_en(scan_en),
  .condition({4{!reset_n}} | ({4{push}} & (4'd1 << write_pointer))),
  .gated_clk({g_entry[3].entry_clock, g_entry[2].entry_clock, g_entry[1].entry_clock, g_entry[0].entry_clock})
);

bind cdu_lane_setup cdu_clock_gate_rule #(.GATES(5), .GROUP("setup (0 particle register, 1 pipe, 2 to 4 slots)")) u_gating_rule (
  .clk(clk), .reset_n(reset_n), .scan_en(scan_en),
  .condition({{3{!reset_n}} | ({3{product_valid}} & (3'd1 << product_slot)),
              issue || term_valid || !reset_n,
              pop || !reset_n}),
  .gated_clk({g_slot[2].slot_clock, g_slot[1].slot_clock, g_slot[0].slot_clock, setup_clock, particle_clock})
);

bind cdu_lane_plane cdu_clock_gate_rule #(.GROUP("plane")) u_gating_rule (
  .clk(clk), .reset_n(reset_n), .scan_en(scan_en),
  .condition(deposit_issue || beat_issue || operand_valid || !reset_n),
  .gated_clk(plane_clock)
);

bind cdu_lane_flush cdu_clock_gate_rule #(.GROUP("flush engine")) u_gating_rule (
  .clk(clk), .reset_n(reset_n), .scan_en(scan_en),
  .condition(start || running || draining || !reset_n),
  .gated_clk(flush_clock)
);

bind cdu_lane_bank cdu_clock_gate_rule #(.GROUP("bank pipe")) u_gating_rule (
  .clk(clk), .reset_n(reset_n), .scan_en(scan_en),
  .condition(op_valid || read_valid || add_valid || write_valid || !reset_n),
  .gated_clk(bank_clock)
);

// The fault runs replace cdu_lane with a wrapper, so the output register's rule
// is bound into the flush engine, whose out_valid is the lane's beat_valid, and
// reaches the gate upward as u_output_gate.
bind cdu_lane_flush cdu_clock_gate_rule #(.GROUP("lane output register")) u_output_rule (
  .clk(clk), .reset_n(reset_n), .scan_en(scan_en),
  .condition(out_valid || !reset_n),
  .gated_clk(u_output_gate.gated_clk)
);
