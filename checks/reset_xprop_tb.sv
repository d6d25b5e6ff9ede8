// Four-state reset of the assembled cdu from all-X
`timescale 1ns/1ps
module reset_xprop_tb;
  localparam int RESET_CYCLES = 16;
  localparam int REGISTER_RESET_CYCLES = 4;
  localparam int WATCH_CYCLES = 400;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  wire p_ready, c_valid, reg_ack;
  wire [159:0] c_data;
  wire [31:0] reg_rdata;
  wire [16:0] scan_out;

  // Data inputs stay unknown. Only the controls that start transfers are held.
  cdu dut (
    .clk(clk), .reg_clk(reg_clk), .rst_n(rst_n), .reg_rst_n(reg_rst_n),
    .p_valid(1'b0), .p_ready(p_ready), .p_data({160{1'bx}}),
    .c_valid(c_valid), .c_ready(1'b1), .c_data(c_data),
    .reg_req(1'b0), .reg_write(1'bx), .reg_addr({8{1'bx}}), .reg_wdata({32{1'bx}}),
    .reg_ack(reg_ack), .reg_rdata(reg_rdata),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in({17{1'bx}}), .scan_out(scan_out)
  );

  // clk at 1 GHz, reg_clk at 100 MHz away from the clk edges
  always #0.5 clk = ~clk;
  initial begin
    #0.37;
    forever #5 reg_clk = ~reg_clk;
  end

  wire [7:0] part_credit = {dut.u_lane7.part_credit, dut.u_lane6.part_credit, dut.u_lane5.part_credit,
                            dut.u_lane4.part_credit, dut.u_lane3.part_credit, dut.u_lane2.part_credit,
                            dut.u_lane1.part_credit, dut.u_lane0.part_credit};
  wire [7:0] cur_valid = {dut.u_lane7.cur_valid, dut.u_lane6.cur_valid, dut.u_lane5.cur_valid,
                          dut.u_lane4.cur_valid, dut.u_lane3.cur_valid, dut.u_lane2.cur_valid,
                          dut.u_lane1.cur_valid, dut.u_lane0.cur_valid};
  wire [7:0] lane_ready = {dut.u_lane7.lane_ready, dut.u_lane6.lane_ready, dut.u_lane5.lane_ready,
                           dut.u_lane4.lane_ready, dut.u_lane3.lane_ready, dut.u_lane2.lane_ready,
                           dut.u_lane1.lane_ready, dut.u_lane0.lane_ready};

  int samples = 0;
  int unknown = 0;
  bit clk_watch = 0;
  bit reg_watch = 0;

  task automatic report_unknown(string name, logic value, int cycle);
    samples++;
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= 40) $display("UNKNOWN %s = %b in cycle %0d after reset", name, value, cycle);
    end
  endtask

  // Resets at their minimum lengths, both asserted from time zero
  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk) rst_n = 1'b1;
    clk_watch = 1;
  end

  initial begin
    repeat (REGISTER_RESET_CYCLES) @(posedge reg_clk);
    @(negedge reg_clk) reg_rst_n = 1'b1;
    reg_watch = 1;
  end

  // Outputs are sampled in the low phase of their clock, once their own reset has ended.
  int clk_cycle = 0;
  always @(negedge clk) begin
    if (clk_watch) begin
      report_unknown("p_ready", p_ready, clk_cycle);
      report_unknown("c_valid", c_valid, clk_cycle);
      for (int lane = 0; lane < 8; lane++) begin
        report_unknown($sformatf("u_lane%0d.part_credit", lane), part_credit[lane], clk_cycle);
        report_unknown($sformatf("u_lane%0d.cur_valid", lane), cur_valid[lane], clk_cycle);
        report_unknown($sformatf("u_lane%0d.lane_ready", lane), lane_ready[lane], clk_cycle);
      end
      clk_cycle++;
    end
  end

  int reg_cycle = 0;
  always @(negedge reg_clk) begin
    if (reg_watch) begin
      report_unknown("reg_ack", reg_ack, reg_cycle);
      reg_cycle++;
    end
  end

  initial begin
    wait (clk_watch && reg_watch);
    wait (clk_cycle >= WATCH_CYCLES);
    $display("RESET_XPROP_DONE clk_cycles %0d reg_clk_cycles %0d samples %0d unknown %0d lanes_ready %b",
             clk_cycle, reg_cycle, samples, unknown, lane_ready);
    $finish;
  end
endmodule
