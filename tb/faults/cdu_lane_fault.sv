`timescale 1ns/1ps

// Lane with one broken port promise, chosen by +fault=N
//
// The real lane is compiled as cdu_lane_true from a renamed copy of rtl/cdu_lane.sv.
// Faults 9 to 15 break one internal rule each, which tb/cdu_lane_rules.sv
// checks: 9 and 10 by the words and credits sent in, the others by forcing one
// internal signal of the real lane for one cycle.
module cdu_lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         part_valid,
  input  logic [94:0]  part_data,
  output logic         part_credit,
  output logic         cur_valid,
  output logic [137:0] cur_data,
  input  logic         cur_credit,
  output logic         lane_ready,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  int fault = 0;
  initial if (!$value$plusargs("fault=%d", fault)) fault = 0;

  logic         true_part_credit;
  logic         true_cur_valid;
  logic [137:0] true_cur_data;
  logic         true_lane_ready;
  logic         delayed_valid [40];
  logic [94:0]  delayed_data [40];
  longint       edges = 0;
  int           credits_in = 0;
  bit           spare_sent = 1'b0;
  int           since_reset = 0;
  logic         word_burst;
  logic         credit_burst;
  bit           forcing = 1'b0;
  bit           forced = 1'b0;

  initial for (int i = 0; i < 40; i++) begin
    delayed_valid[i] = 1'b0;
    delayed_data[i] = '0;
  end

  cdu_lane_true u_true (
    .clk        (clk),
    .rst_n      (rst_n),
    .part_valid (fault == 8 ? delayed_valid[39] : part_valid || word_burst),
    .part_data  (fault == 8 ? delayed_data[39] : (word_burst ? 95'd1 : part_data)),
    .part_credit(true_part_credit),
    .cur_valid  (true_cur_valid),
    .cur_data   (true_cur_data),
    .cur_credit ((cur_credit && !(fault == 7 && credits_in == 100)) || credit_burst),
    .lane_ready (true_lane_ready),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always @(posedge clk) begin
    edges <= edges + 1;
    if (fault == 3 && true_lane_ready && edges > 100) spare_sent <= 1'b1;
    if (cur_credit) credits_in <= credits_in + 1;
    delayed_valid[0] <= part_valid;
    delayed_data[0] <= part_data;
    for (int i = 1; i < 40; i++) begin
      delayed_valid[i] <= delayed_valid[i - 1];
      delayed_data[i] <= delayed_data[i - 1];
    end
  end

  // 9: eight flush commands in a row, with no particle credit, into the four-entry queue
  // 10: twenty current credits in a row while no flush runs
  always @(posedge clk) since_reset <= rst_n ? since_reset + 1 : 0;
  assign word_burst = fault == 9 && rst_n && since_reset >= 10 && since_reset < 18;
  assign credit_burst = fault == 10 && rst_n && since_reset >= 10 && since_reset < 30;

  // 11: a pop of the empty queue; 12: a flush beat beside a deposit; 13: a
  // release of an empty slot; 14: a row landing in a full slot; 15: a plane
  // operation during the clear after reset
  always @(negedge clk) begin
    if (forcing) begin
      case (fault)
        11: release u_true.u_fifo.pop;
        12: release u_true.u_plane.beat_issue;
        13: release u_true.u_setup.slot_release;
        14: release u_true.u_setup.slot_full;
        15: release u_true.u_plane.op_valid;
        default: ;
      endcase
      forcing = 1'b0;
    end else if (!forced && rst_n && since_reset > 20) begin
      case (fault)
        11: if (u_true.u_fifo.count == 3'd0) begin
          force u_true.u_fifo.pop = 1'b1;
          forcing = 1'b1;
        end
        12: if (u_true.u_plane.deposit_issue) begin
          force u_true.u_plane.beat_issue = 1'b1;
          forcing = 1'b1;
        end
        13: if (!u_true.u_setup.slot_full[0]) begin
          force u_true.u_setup.slot_release = 3'b001;
          forcing = 1'b1;
        end
        14: if (u_true.u_setup.product_valid) begin
          force u_true.u_setup.slot_full = 3'b111;
          forcing = 1'b1;
        end
        15: if (!u_true.clear_done) begin
          force u_true.u_plane.op_valid = 9'h001;
          forcing = 1'b1;
        end
        default: ;
      endcase
      forced = forcing;
    end
  end

  always_comb begin
    part_credit = true_part_credit;
    cur_valid = true_cur_valid;
    cur_data = true_cur_data;
    lane_ready = true_lane_ready;
    case (fault)
      1: if (edges == 60) cur_valid = 1'b1;
      2: if (rst_n && edges > 40 && edges < 60) lane_ready = 1'b1;
      3: if (true_lane_ready && edges > 100 && !spare_sent) part_credit = 1'b1;
      4: if (edges > 300 && edges < 800) lane_ready = 1'b1;
      5: if (true_cur_valid) lane_ready = 1'b1;
      6: if (true_cur_valid) cur_data[5] = !true_cur_data[5];
      default: ;
    endcase
  end

endmodule
