// Foot of the spine: ports, particle path, current path, registers and resets
//
// Particles pass the port register (stage 0), the tile stage (stage 1) and the
// dispatch register (stage 2) before going up the spine. Beats coming down the
// spine enter the merge register and leave through the output FIFO and the
// c_* port register. Both resets are synchronized here, and the clk reset
// starts its way up the spine from here.
module cdu_foot (
  input  logic         clk,
  input  logic         reg_clk,
  input  logic         rst_n,
  input  logic         reg_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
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
  output logic         spine_reset_n,
  output logic [7:0]   dispatch_valid,
  output logic [94:0]  dispatch_data,
  input  logic [7:0]   part_credit,
  input  logic [7:0]   lane_ready,
  output logic [7:0]   cur_credit,
  input  logic         cur_valid,
  input  logic [137:0] cur_data
);

  logic         reset_synced_n;
  logic         reset_n;
  logic         reg_reset_synced_n;
  logic         reg_reset_n;
  logic         access;
  logic         access_write;
  logic [7:0]   access_address;
  logic [31:0]  access_write_data;
  logic [31:0]  access_read_data;
  logic         enable_next;
  logic         flush_start;
  logic         flush_done;
  logic [239:0] tile_fields;
  logic [7:0]   tile_valid;
  logic         hold_next;
  logic         drop;
  logic         path_empty;
  logic         head_valid;
  logic [159:0] head_data;
  logic         head_ready;
  logic         stage_valid;
  logic         stage_ready;
  logic [23:0]  tile;
  logic [8:0]   index_old;
  logic [8:0]   index_new;
  logic [29:0]  fraction_old;
  logic [29:0]  fraction_new;
  logic [15:0]  charge;
  logic         in_window;

  // reset synchronizers, bypassed in test mode
  cdu_sync u_reset_sync (
    .clk(clk),
    .d(rst_n),
    .q(reset_synced_n)
  );

  cdu_sync u_reg_reset_sync (
    .clk(reg_clk),
    .d(reg_rst_n),
    .q(reg_reset_synced_n)
  );

  assign reset_n = test_mode ? rst_n : reset_synced_n;
  assign reg_reset_n = test_mode ? reg_rst_n : reg_reset_synced_n;

  always_ff @(posedge clk) begin
    spine_reset_n <= reset_n;
  end

  // registers
  cdu_register_port u_register_port (
    .clk(clk),
    .reset_n(reset_n),
    .reg_clk(reg_clk),
    .reg_reset_n(reg_reset_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .access(access),
    .access_write(access_write),
    .access_address(access_address),
    .access_write_data(access_write_data),
    .access_read_data(access_read_data)
  );

  cdu_registers u_registers (
    .clk(clk),
    .reset_n(reset_n),
    .access(access),
    .access_write(access_write),
    .access_address(access_address),
    .access_write_data(access_write_data),
    .access_read_data(access_read_data),
    .drop(drop),
    .flush_done(flush_done),
    .lane_ready(lane_ready),
    .path_empty(path_empty),
    .enable_next(enable_next),
    .flush_start(flush_start),
    .tile_fields(tile_fields),
    .tile_valid(tile_valid)
  );

  // particle path
  cdu_particle_port u_particle_port (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .p_valid(p_valid),
    .p_ready(p_ready),
    .p_data(p_data),
    .open_next(enable_next & ~hold_next),
    .head_valid(head_valid),
    .head_data(head_data),
    .head_ready(head_ready)
  );

  cdu_tile_stage u_tile_stage (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .in_valid(head_valid),
    .in_ready(head_ready),
    .in_data(head_data),
    .out_valid(stage_valid),
    .out_ready(stage_ready),
    .tile(tile),
    .index_old(index_old),
    .index_new(index_new),
    .fraction_old(fraction_old),
    .fraction_new(fraction_new),
    .charge(charge),
    .in_window(in_window)
  );

  assign path_empty = ~head_valid & ~stage_valid;

  cdu_dispatch u_dispatch (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .in_valid(stage_valid),
    .in_ready(stage_ready),
    .tile(tile),
    .index_old(index_old),
    .index_new(index_new),
    .fraction_old(fraction_old),
    .fraction_new(fraction_new),
    .charge(charge),
    .in_window(in_window),
    .tile_fields(tile_fields),
    .tile_valid(tile_valid),
    .path_empty(path_empty),
    .flush_start(flush_start),
    .flush_lanes(access_write_data[7:0]),
    .hold_next(hold_next),
    .drop(drop),
    .part_credit(part_credit),
    .dispatch_valid(dispatch_valid),
    .dispatch_data(dispatch_data)
  );

  // current path
  cdu_current_path u_current_path (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .flush_start(flush_start),
    .flush_lanes(access_write_data[7:0]),
    .flush_done(flush_done),
    .cur_credit(cur_credit),
    .bus_valid(cur_valid),
    .bus_data(cur_data),
    .c_valid(c_valid),
    .c_ready(c_ready),
    .c_data(c_data)
  );

endmodule
