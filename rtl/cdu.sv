// Mestre-CDU top: the foot, the spine stations and eight lanes
//
// Particles go up from the foot through the mid station and the pair station
// of their lane, and beats come down the same way. The synchronized clk reset
// climbs the same stations, so a lane's rst_n rises three cycles after the
// foot leaves reset, before any word dispatched after the reset can reach it.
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

  // foot to mid station
  logic         spine_reset_n;
  logic [7:0]   dispatch_valid;
  logic [94:0]  dispatch_data;
  logic [7:0]   spine_part_credit;
  logic [7:0]   spine_lane_ready;
  logic [7:0]   spine_cur_credit;
  logic         spine_cur_valid;
  logic [137:0] spine_cur_data;

  // mid station to pair stations
  logic         mid_reset_n;
  logic [7:0]   pair_part_valid;
  logic [94:0]  pair_part_data;
  logic [7:0]   pair_part_credit;
  logic [7:0]   pair_lane_ready;
  logic [7:0]   pair_cur_credit;
  logic [3:0]   pair_cur_valid;
  logic [551:0] pair_cur_data;

  // pair stations to lanes
  logic [3:0]   lane_reset_n;
  logic [7:0]   lane_part_valid;
  logic [94:0]  lane_part_data [4];
  logic [7:0]   lane_part_credit;
  logic [7:0]   lane_ready;
  logic [7:0]   lane_cur_credit;
  logic [7:0]   lane_cur_valid;
  logic [137:0] lane_cur_data [8];

  // scan chains are stitched after synthesis
  assign scan_out = 17'd0;

  cdu_foot u_foot (
    .clk(clk),
    .reg_clk(reg_clk),
    .rst_n(rst_n),
    .reg_rst_n(reg_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .p_valid(p_valid),
    .p_ready(p_ready),
    .p_data(p_data),
    .c_valid(c_valid),
    .c_ready(c_ready),
    .c_data(c_data),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .spine_reset_n(spine_reset_n),
    .dispatch_valid(dispatch_valid),
    .dispatch_data(dispatch_data),
    .part_credit(spine_part_credit),
    .lane_ready(spine_lane_ready),
    .cur_credit(spine_cur_credit),
    .cur_valid(spine_cur_valid),
    .cur_data(spine_cur_data)
  );

  cdu_station #(
    .LANES(8),
    .BRANCHES(4)
  ) u_station_mid (
    .clk(clk),
    .scan_en(scan_en),
    .reset_in_n(spine_reset_n),
    .reset_out_n(mid_reset_n),
    .part_valid_in(dispatch_valid),
    .part_data_in(dispatch_data),
    .part_valid_out(pair_part_valid),
    .part_data_out(pair_part_data),
    .part_credit_in(pair_part_credit),
    .part_credit_out(spine_part_credit),
    .lane_ready_in(pair_lane_ready),
    .lane_ready_out(spine_lane_ready),
    .cur_credit_in(spine_cur_credit),
    .cur_credit_out(pair_cur_credit),
    .cur_valid_in(pair_cur_valid),
    .cur_data_in(pair_cur_data),
    .cur_valid_out(spine_cur_valid),
    .cur_data_out(spine_cur_data)
  );

  cdu_station #(
    .LANES(2),
    .BRANCHES(2)
  ) u_station_pair0 (
    .clk(clk),
    .scan_en(scan_en),
    .reset_in_n(mid_reset_n),
    .reset_out_n(lane_reset_n[0]),
    .part_valid_in(pair_part_valid[1:0]),
    .part_data_in(pair_part_data),
    .part_valid_out(lane_part_valid[1:0]),
    .part_data_out(lane_part_data[0]),
    .part_credit_in(lane_part_credit[1:0]),
    .part_credit_out(pair_part_credit[1:0]),
    .lane_ready_in(lane_ready[1:0]),
    .lane_ready_out(pair_lane_ready[1:0]),
    .cur_credit_in(pair_cur_credit[1:0]),
    .cur_credit_out(lane_cur_credit[1:0]),
    .cur_valid_in(lane_cur_valid[1:0]),
    .cur_data_in({lane_cur_data[1], lane_cur_data[0]}),
    .cur_valid_out(pair_cur_valid[0]),
    .cur_data_out(pair_cur_data[137:0])
  );

  cdu_station #(
    .LANES(2),
    .BRANCHES(2)
  ) u_station_pair1 (
    .clk(clk),
    .scan_en(scan_en),
    .reset_in_n(mid_reset_n),
    .reset_out_n(lane_reset_n[1]),
    .part_valid_in(pair_part_valid[3:2]),
    .part_data_in(pair_part_data),
    .part_valid_out(lane_part_valid[3:2]),
    .part_data_out(lane_part_data[1]),
    .part_credit_in(lane_part_credit[3:2]),
    .part_credit_out(pair_part_credit[3:2]),
    .lane_ready_in(lane_ready[3:2]),
    .lane_ready_out(pair_lane_ready[3:2]),
    .cur_credit_in(pair_cur_credit[3:2]),
    .cur_credit_out(lane_cur_credit[3:2]),
    .cur_valid_in(lane_cur_valid[3:2]),
    .cur_data_in({lane_cur_data[3], lane_cur_data[2]}),
    .cur_valid_out(pair_cur_valid[1]),
    .cur_data_out(pair_cur_data[275:138])
  );

  cdu_station #(
    .LANES(2),
    .BRANCHES(2)
  ) u_station_pair2 (
    .clk(clk),
    .scan_en(scan_en),
    .reset_in_n(mid_reset_n),
    .reset_out_n(lane_reset_n[2]),
    .part_valid_in(pair_part_valid[5:4]),
    .part_data_in(pair_part_data),
    .part_valid_out(lane_part_valid[5:4]),
    .part_data_out(lane_part_data[2]),
    .part_credit_in(lane_part_credit[5:4]),
    .part_credit_out(pair_part_credit[5:4]),
    .lane_ready_in(lane_ready[5:4]),
    .lane_ready_out(pair_lane_ready[5:4]),
    .cur_credit_in(pair_cur_credit[5:4]),
    .cur_credit_out(lane_cur_credit[5:4]),
    .cur_valid_in(lane_cur_valid[5:4]),
    .cur_data_in({lane_cur_data[5], lane_cur_data[4]}),
    .cur_valid_out(pair_cur_valid[2]),
    .cur_data_out(pair_cur_data[413:276])
  );

  cdu_station #(
    .LANES(2),
    .BRANCHES(2)
  ) u_station_pair3 (
    .clk(clk),
    .scan_en(scan_en),
    .reset_in_n(mid_reset_n),
    .reset_out_n(lane_reset_n[3]),
    .part_valid_in(pair_part_valid[7:6]),
    .part_data_in(pair_part_data),
    .part_valid_out(lane_part_valid[7:6]),
    .part_data_out(lane_part_data[3]),
    .part_credit_in(lane_part_credit[7:6]),
    .part_credit_out(pair_part_credit[7:6]),
    .lane_ready_in(lane_ready[7:6]),
    .lane_ready_out(pair_lane_ready[7:6]),
    .cur_credit_in(pair_cur_credit[7:6]),
    .cur_credit_out(lane_cur_credit[7:6]),
    .cur_valid_in(lane_cur_valid[7:6]),
    .cur_data_in({lane_cur_data[7], lane_cur_data[6]}),
    .cur_valid_out(pair_cur_valid[3]),
    .cur_data_out(pair_cur_data[551:414])
  );

  cdu_lane u_lane0 (
    .clk(clk),
    .rst_n(lane_reset_n[0]),
    .part_valid(lane_part_valid[0]),
    .part_data(lane_part_data[0]),
    .part_credit(lane_part_credit[0]),
    .cur_valid(lane_cur_valid[0]),
    .cur_data(lane_cur_data[0]),
    .cur_credit(lane_cur_credit[0]),
    .lane_ready(lane_ready[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(4'd0),
    .scan_out()
  );

  cdu_lane u_lane1 (
    .clk(clk),
    .rst_n(lane_reset_n[0]),
    .part_valid(lane_part_valid[1]),
    .part_data(lane_part_data[0]),
    .part_credit(lane_part_credit[1]),
    .cur_valid(lane_cur_valid[1]),
    .cur_data(lane_cur_data[1]),
    .cur_credit(lane_cur_credit[1]),
    .lane_ready(lane_ready[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(4'd0),
    .scan_out()
  );

  cdu_lane u_lane2 (
    .clk(clk),
    .rst_n(lane_reset_n[1]),
    .part_valid(lane_part_valid[2]),
    .part_data(lane_part_data[1]),
    .part_credit(lane_part_credit[2]),
    .cur_valid(lane_cur_valid[2]),
    .cur_data(lane_cur_data[2]),
    .cur_credit(lane_cur_credit[2]),
    .lane_ready(lane_ready[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(4'd0),
    .scan_out()
  );

  cdu_lane u_lane3 (
    .clk(clk),
    .rst_n(lane_reset_n[1]),
    .part_valid(lane_part_valid[3]),
    .part_data(lane_part_data[1]),
    .part_credit(lane_part_credit[3]),
    .cur_valid(lane_cur_valid[3]),
    .cur_data(lane_cur_data[3]),
    .cur_credit(lane_cur_credit[3]),
    .lane_ready(lane_ready[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(4'd0),
    .scan_out()
  );

  cdu_lane u_lane4 (
    .clk(clk),
    .rst_n(lane_reset_n[2]),
    .part_valid(lane_part_valid[4]),
    .part_data(lane_part_data[2]),
    .part_credit(lane_part_credit[4]),
    .cur_valid(lane_cur_valid[4]),
    .cur_data(lane_cur_data[4]),
    .cur_credit(lane_cur_credit[4]),
    .lane_ready(lane_ready[4]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(4'd0),
    .scan_out()
  );

  cdu_lane u_lane5 (
    .clk(clk),
    .rst_n(lane_reset_n[2]),
    .part_valid(lane_part_valid[5]),
    .part_data(lane_part_data[2]),
    .part_credit(lane_part_credit[5]),
    .cur_valid(lane_cur_valid[5]),
    .cur_data(lane_cur_data[5]),
    .cur_credit(lane_cur_credit[5]),
    .lane_ready(lane_ready[5]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(4'd0),
    .scan_out()
  );

  cdu_lane u_lane6 (
    .clk(clk),
    .rst_n(lane_reset_n[3]),
    .part_valid(lane_part_valid[6]),
    .part_data(lane_part_data[3]),
    .part_credit(lane_part_credit[6]),
    .cur_valid(lane_cur_valid[6]),
    .cur_data(lane_cur_data[6]),
    .cur_credit(lane_cur_credit[6]),
    .lane_ready(lane_ready[6]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(4'd0),
    .scan_out()
  );

  cdu_lane u_lane7 (
    .clk(clk),
    .rst_n(lane_reset_n[3]),
    .part_valid(lane_part_valid[7]),
    .part_data(lane_part_data[3]),
    .part_credit(lane_part_credit[7]),
    .cur_valid(lane_cur_valid[7]),
    .cur_data(lane_cur_data[7]),
    .cur_credit(lane_cur_credit[7]),
    .lane_ready(lane_ready[7]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(4'd0),
    .scan_out()
  );

endmodule
