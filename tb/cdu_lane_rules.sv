`timescale 1ns/1ps

// Internal rules of the lane, bound into its parts
//
// These are the assertions that commit 101ae0e took out of the lane RTL. They
// are bound into the submodules where their signals live, not into cdu_lane,
// so that they also stand in the fault runs, where cdu_lane is a wrapper around
// the real lane. Each part's checker arms itself at the first clock edge with
// its reset_n high after an edge with reset_n low, so the random or unknown
// start before the first reset trips nothing; later resets disable the checks
// as before. A failure is an $error that names its label and fails the run.

// Arms at the first edge with reset_n high after one with reset_n low
module cdu_lane_rules_arm (
  input  logic clk,
  input  logic reset_n,
  output bit   armed
);

  bit reset_seen = 1'b0;
  bit reset_ended = 1'b0;

  always @(posedge clk) begin
    if (reset_n === 1'b0) reset_seen <= 1'b1;
    if (reset_n === 1'b1 && reset_seen) reset_ended <= 1'b1;
  end

  assign armed = reset_ended;

endmodule

// Particle queue
module cdu_lane_rules_fifo (
  input logic       clk,
  input logic       reset_n,
  input logic       push,
  input logic       pop,
  input logic [2:0] count
);

  bit armed;

  cdu_lane_rules_arm u_arm (.clk(clk), .reset_n(reset_n), .armed(armed));

  // the sender holds one credit for each free entry
  overflow: assert property (@(posedge clk) disable iff (!armed || !reset_n) !(push && count == 3'd4))
    else $error("overflow: a word pushed into the full particle queue in %m");
  underflow: assert property (@(posedge clk) disable iff (!armed || !reset_n) !(pop && count == 3'd0))
    else $error("underflow: a pop from the empty particle queue in %m");

endmodule

// Flush engine
module cdu_lane_rules_flush (
  input logic       clk,
  input logic       reset_n,
  input logic [4:0] credits
);

  bit armed;

  cdu_lane_rules_arm u_arm (.clk(clk), .reset_n(reset_n), .armed(armed));

  // the top backs each current credit with one of its 16 output FIFO entries
  credit_limit: assert property (@(posedge clk) disable iff (!armed || !reset_n) credits <= 5'd16)
    else $error("credit_limit: the flush engine holds %0d current credits, over 16, in %m", $sampled(credits));

endmodule

// Plane pipe
module cdu_lane_rules_plane (
  input logic       clk,
  input logic       reset_n,
  input logic       enable,
  input logic       deposit_issue,
  input logic       beat_issue,
  input logic [8:0] op_valid
);

  bit armed;

  cdu_lane_rules_arm u_arm (.clk(clk), .reset_n(reset_n), .armed(armed));

  // enable is the lane's clear_done: no bank operation from the plane pipe while the clear after reset runs
  clear_alone: assert property (@(posedge clk) disable iff (!armed || !reset_n) enable || op_valid == 9'd0)
    else $error("clear_alone: plane operations %b while the clear after reset runs, in %m", $sampled(op_valid));
  // a flush starts only once the pipes are empty, so deposits and flush beats never share a cycle
  exclusive_issue: assert property (@(posedge clk) disable iff (!armed || !reset_n) !(deposit_issue && beat_issue))
    else $error("exclusive_issue: a deposit and a flush beat issued in one cycle in %m");

endmodule

// Setup slots
module cdu_lane_rules_setup (
  input logic       clk,
  input logic       reset_n,
  input logic [2:0] slot_release,
  input logic [2:0] slot_full,
  input logic       product_valid,
  input logic [1:0] product_slot
);

  bit armed;

  cdu_lane_rules_arm u_arm (.clk(clk), .reset_n(reset_n), .armed(armed));

  for (genvar a = 0; a < 3; a++) begin : g_slot
    logic land;

    // as g_slot[a].land of cdu_lane_setup: a row of cross terms reaches slot a
    assign land = product_valid && product_slot == 2'(a);

    // the plane sequencer frees only a slot that the setup has filled
    release_full: assert property (@(posedge clk) disable iff (!armed || !reset_n) !slot_release[a] || slot_full[a])
      else $error("release_full: slot %0d released while not full, in %m", a);
    // the setup starts a component only into an empty slot, so no row lands in a full one
    land_empty: assert property (@(posedge clk) disable iff (!armed || !reset_n) !(land && slot_full[a]))
      else $error("land_empty: a row landed in full slot %0d, in %m", a);
  end

endmodule

bind cdu_lane_fifo cdu_lane_rules_fifo u_rules (
  .clk(clk), .reset_n(reset_n), .push(push), .pop(pop), .count(count)
);

bind cdu_lane_flush cdu_lane_rules_flush u_rules (
  .clk(clk), .reset_n(reset_n), .credits(credits)
);

bind cdu_lane_plane cdu_lane_rules_plane u_rules (
  .clk(clk), .reset_n(reset_n), .enable(enable), .deposit_issue(deposit_issue),
  .beat_issue(beat_issue), .op_valid(op_valid)
);

bind cdu_lane_setup cdu_lane_rules_setup u_rules (
  .clk(clk), .reset_n(reset_n), .slot_release(slot_release), .slot_full(slot_full),
  .product_valid(product_valid), .product_slot(product_slot)
);
