// Names of the 1.2 GHz grade's current path that its gating rule reads,
// driven by gating_tb, for the rule's own test
module cdu_current_path (
  input logic        clk,
  input logic        reset_n,
  input logic        scan_en,
  input logic [9:0]  taken,
  input logic        first_valid,
  input logic        second_valid,
  input logic        merge_valid,
  input logic        fifo_empty,
  input logic        bus_valid,
  input logic [15:0] write_position,
  input logic [15:0] entry_clock,
  input logic        first_clock,
  input logic        second_clock,
  input logic        merge_clock
);
endmodule
