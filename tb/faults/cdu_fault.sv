`timescale 1ns/1ps

// Top with one broken port promise, chosen by +fault=N
//
// The real top is compiled as cdu_true from a renamed copy of rtl/cdu.sv.
// Fault 10 breaks an internal rule of a lane instead, which tb/cdu_lane_rules.sv
// checks inside the top as well. Faults 11 to 14 break the current port.
module cdu (
  input  logic         clk,
  input  logic         reg_clk,
  input  logic         rst_n,
  input  logic         reg_rst_n,
  input  logic         p_valid,
  output logic         p_ready,
  input  logic [159:0] p_data,
  output logic         c_valid,
  input  logic         c_ready,
  output logic [159:0] c_data,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  // A project fault of the sign-off is planted with no plusarg, so its build
  // sets PlantedFault in its copy of this file.
  localparam int PlantedFault = 0;
  int fault = PlantedFault;
  initial if (!$value$plusargs("fault=%d", fault)) fault = PlantedFault;

  logic         true_p_ready;
  logic         true_c_valid;
  logic         true_c_ready;
  logic [159:0] true_c_data;
  logic         true_reg_ack;
  logic [31:0]  true_reg_rdata;
  logic         link_open = 1'b1;
  logic         reg_ack_seen = 1'b0;
  int           reg_edges = 0;
  bit           spare_sent = 1'b0;
  int           lane3_up = 0;

  cdu_true u_true (
    .clk       (clk),
    .reg_clk   (reg_clk),
    .rst_n     (rst_n),
    .reg_rst_n (reg_rst_n),
    .p_valid   (p_valid && link_open),
    .p_ready   (true_p_ready),
    .p_data    (p_data),
    .c_valid   (true_c_valid),
    .c_ready   (true_c_ready),
    .c_data    (true_c_data),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (true_reg_ack),
    .reg_rdata (true_reg_rdata),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always @(posedge clk) link_open <= fault == 8 ? !link_open : 1'b1;

  always @(posedge reg_clk) begin
    reg_edges <= reg_edges + 1;
    reg_ack_seen <= true_reg_ack;
    if (fault == 3 && reg_edges > 300 && !reg_req && !true_reg_ack && !reg_ack_seen) spare_sent <= 1'b1;
  end

  // 10: twenty current credits into lane 3 while it clears after reset
  always @(posedge clk) lane3_up <= u_true.u_lane3.reset_n === 1'b1 ? lane3_up + 1 : 0;

  always @(negedge clk) begin
    if (fault == 10 && lane3_up == 20) force u_true.u_lane3.cur_credit = 1'b1;
    if (fault == 10 && lane3_up == 40) release u_true.u_lane3.cur_credit;
  end

  // 11: one port register, refilled only once it is empty, so that with
  // c_ready high the port alternates beat and gap (review row G10)
  // 12: a flush's last beat shown again two cycles after it was taken (G11)
  // 13: c_ready registered like the other c_* signals (finding R1)
  // 14: the last beat shown before rst_n shown again after it
  logic         single_valid = 1'b0;
  logic [159:0] single_data = '0;
  logic         last_taken = 1'b0;
  logic         again_valid = 1'b0;
  logic [159:0] again_data = '0;
  logic         ready_late = 1'b0;
  logic         stale_seen = 1'b0;
  logic         stale_valid = 1'b0;
  logic [159:0] stale_data = '0;
  int           rst_high = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      single_valid <= 1'b0;
      last_taken <= 1'b0;
      again_valid <= 1'b0;
      ready_late <= 1'b0;
      rst_high <= 0;
      stale_valid <= 1'b0;
    end else begin
      if (single_valid) single_valid <= !c_ready;
      else single_valid <= true_c_valid;
      if (!single_valid && true_c_valid) single_data <= true_c_data;
      last_taken <= true_c_valid && c_ready && true_c_data[141];
      if (last_taken) again_valid <= 1'b1;
      else if (c_ready) again_valid <= 1'b0;
      if (true_c_valid && c_ready && true_c_data[141]) again_data <= true_c_data;
      ready_late <= c_ready;
      rst_high <= rst_high + 1;
      if (rst_high == 8 && stale_seen) stale_valid <= 1'b1;
      else if (c_ready) stale_valid <= 1'b0;
    end
    if (true_c_valid) begin
      stale_seen <= 1'b1;
      stale_data <= true_c_data;
    end
  end

  always_comb begin
    case (fault)
      11: true_c_ready = !single_valid;
      13: true_c_ready = ready_late;
      default: true_c_ready = c_ready;
    endcase
  end

  always_comb begin
    p_ready = true_p_ready && link_open;
    c_valid = true_c_valid;
    c_data = true_c_data;
    reg_ack = true_reg_ack;
    reg_rdata = true_reg_rdata;
    case (fault)
      1: if (true_c_valid && !c_ready) c_data[0] = clk;
      2: if (!rst_n) p_ready = 1'b1;
      3: if (reg_edges > 300 && !reg_req && !true_reg_ack && !reg_ack_seen && !spare_sent) reg_ack = 1'b1;
      4: if (true_reg_ack && reg_ack_seen) reg_rdata = true_reg_rdata ^ 32'h1;
      5: if (true_reg_ack && reg_ack_seen && reg_req && reg_edges > 400 && reg_edges < 500) reg_ack = 1'b0;
      6: if (rst_n) p_ready = 1'b1;
      7: if (!rst_n) c_valid = 1'b1;
      9: if (true_c_data[139:137] == 3'd2) c_data[0] = !true_c_data[0];
      11: begin
        c_valid = single_valid;
        c_data = single_data;
      end
      12: if (again_valid) begin
        c_valid = 1'b1;
        c_data = again_data;
      end
      14: if (stale_valid) begin
        c_valid = 1'b1;
        c_data = stale_data;
      end
      default: ;
    endcase
  end

endmodule
