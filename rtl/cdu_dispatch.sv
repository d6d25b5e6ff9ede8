// Stage 2: TILE match, particle credits and dispatch register
//
// The word in the stage 1 register is matched against the valid TILE
// registers, and the lowest matching lane takes it if that lane has a particle
// credit. Otherwise the word waits, and the stall reaches the skid buffer. A
// word outside the window or matching no tile is dropped. During a flush the
// port is held shut, and once the particle path is empty a flush command goes
// to each lane of the mask in lane order, each using a credit.
module cdu_dispatch (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [23:0] tile,
  input  logic [8:0]  index_old,
  input  logic [8:0]  index_new,
  input  logic [29:0] fraction_old,
  input  logic [29:0] fraction_new,
  input  logic [15:0] charge,
  input  logic        in_window,
  input  logic [239:0] tile_fields,
  input  logic [7:0]  tile_valid,
  input  logic        path_empty,
  input  logic        flush_start,
  input  logic [7:0]  flush_lanes,
  output logic        hold_next,
  output logic        drop,
  input  logic [7:0]  part_credit,
  output logic [7:0]  dispatch_valid,
  output logic [94:0] dispatch_data
);

  logic [7:0]  match;
  logic [7:0]  select;
  logic [7:0]  has_credit;
  logic [2:0]  credit [8];
  logic        particle_dispatch;
  logic [94:0] particle_word;
  logic [7:0]  command_lanes;
  logic [7:0]  command_lane;
  logic [7:0]  command_lanes_next;
  logic        command_dispatch;
  logic [7:0]  sent;
  logic        dispatch_clock;
  logic        hold;

  // TILE match, lowest lane first
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      match[lane] = tile_valid[lane] &
                    (tile_fields[30*lane +: 10] == {2'b00, tile[7:0]}) &
                    (tile_fields[30*lane+10 +: 10] == {2'b00, tile[15:8]}) &
                    (tile_fields[30*lane+20 +: 10] == {2'b00, tile[23:16]});
      has_credit[lane] = credit[lane] != 3'd0;
    end
  end

  assign select = match & (~match + 8'd1);

  assign particle_dispatch = in_valid & in_window & (|(select & has_credit));
  assign drop = in_valid & ~(in_window & (|match));
  assign in_ready = ~in_valid | particle_dispatch | drop;

  // lane word: command bit, then x, y, z old, x, y, z new, charge
  assign particle_word = {
    charge,
    index_new[8:6], fraction_new[29:20],
    index_new[5:3], fraction_new[19:10],
    index_new[2:0], fraction_new[9:0],
    index_old[8:6], fraction_old[29:20],
    index_old[5:3], fraction_old[19:10],
    index_old[2:0], fraction_old[9:0],
    1'b0
  };

  // flush commands
  assign command_lane = command_lanes & (~command_lanes + 8'd1);
  assign command_dispatch = hold & path_empty & (|(command_lane & has_credit));
  assign command_lanes_next = flush_start ? flush_lanes : (command_dispatch ? command_lanes & ~command_lane : command_lanes);
  assign hold_next = flush_start | (hold & (|command_lanes_next));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hold <= 1'b0;
      command_lanes <= 8'd0;
    end else begin
      hold <= hold_next;
      command_lanes <= command_lanes_next;
    end
  end

  // particle credits, four per lane after reset
  assign sent = particle_dispatch ? select : (command_dispatch ? command_lane : 8'd0);

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      if (!reset_n) begin
        credit[lane] <= 3'd4;
      end else begin
        credit[lane] <= credit[lane] + {2'b00, part_credit[lane]} - {2'b00, sent[lane]};
      end
    end
  end

  // dispatch register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      dispatch_valid <= 8'd0;
    end else begin
      dispatch_valid <= sent;
    end
  end

  cdu_clock_gate u_dispatch_gate (
    .clk(clk),
    .enable(particle_dispatch | command_dispatch),
    .test_enable(scan_en),
    .gated_clk(dispatch_clock)
  );

  always_ff @(posedge dispatch_clock) begin
    dispatch_data <= particle_dispatch ? particle_word : 95'd1;
  end

endmodule
