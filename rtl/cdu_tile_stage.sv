// Stage 1: tile, point indices and window check of the three axes
module cdu_tile_stage (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [159:0] in_data,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [23:0]  tile,
  output logic [8:0]   index_old,
  output logic [8:0]   index_new,
  output logic [29:0]  fraction_old,
  output logic [29:0]  fraction_new,
  output logic [15:0]  charge,
  output logic         in_window
);

  logic [23:0] tile_next;
  logic [8:0]  index_old_next;
  logic [8:0]  index_new_next;
  logic [29:0] fraction_old_next;
  logic [29:0] fraction_new_next;
  logic [2:0]  axis_in_window;
  logic        load;
  logic        stage_clock;

  cdu_axis u_axis_x (
    .coord_old(in_data[23:0]),
    .coord_new(in_data[95:72]),
    .tile(tile_next[7:0]),
    .index_old(index_old_next[2:0]),
    .index_new(index_new_next[2:0]),
    .fraction_old(fraction_old_next[9:0]),
    .fraction_new(fraction_new_next[9:0]),
    .in_window(axis_in_window[0])
  );

  cdu_axis u_axis_y (
    .coord_old(in_data[47:24]),
    .coord_new(in_data[119:96]),
    .tile(tile_next[15:8]),
    .index_old(index_old_next[5:3]),
    .index_new(index_new_next[5:3]),
    .fraction_old(fraction_old_next[19:10]),
    .fraction_new(fraction_new_next[19:10]),
    .in_window(axis_in_window[1])
  );

  cdu_axis u_axis_z (
    .coord_old(in_data[71:48]),
    .coord_new(in_data[143:120]),
    .tile(tile_next[23:16]),
    .index_old(index_old_next[8:6]),
    .index_new(index_new_next[8:6]),
    .fraction_old(fraction_old_next[29:20]),
    .fraction_new(fraction_new_next[29:20]),
    .in_window(axis_in_window[2])
  );

  assign in_ready = ~out_valid | out_ready;
  assign load = in_valid & in_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
    end else if (in_ready) begin
      out_valid <= in_valid;
    end
  end

  // stage register
  cdu_clock_gate u_stage_gate (
    .clk(clk),
    .enable(load),
    .test_enable(scan_en),
    .gated_clk(stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    tile <= tile_next;
    index_old <= index_old_next;
    index_new <= index_new_next;
    fraction_old <= fraction_old_next;
    fraction_new <= fraction_new_next;
    charge <= in_data[159:144];
    in_window <= &axis_in_window;
  end

endmodule
