`timescale 1ns/1ps

// Lane with one broken port promise, chosen by +fault=N
//
// The real lane is compiled as cdu_lane_true from a renamed copy of rtl/cdu_lane.sv.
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

  initial for (int i = 0; i < 40; i++) begin
    delayed_valid[i] = 1'b0;
    delayed_data[i] = '0;
  end

  cdu_lane_true u_true (
    .clk        (clk),
    .rst_n      (rst_n),
    .part_valid (fault == 8 ? delayed_valid[39] : part_valid),
    .part_data  (fault == 8 ? delayed_data[39] : part_data),
    .part_credit(true_part_credit),
    .cur_valid  (true_cur_valid),
    .cur_data   (true_cur_data),
    .cur_credit (cur_credit && !(fault == 7 && credits_in == 100)),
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
