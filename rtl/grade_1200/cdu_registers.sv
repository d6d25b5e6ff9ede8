// Registers in clk: ID, CONTROL, FLUSH, STATUS, DROPPED, TILE0 to TILE7
module cdu_registers (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         access,
  input  logic         access_write,
  input  logic [7:0]   access_address,
  input  logic [31:0]  access_write_data,
  output logic [31:0]  access_read_data,
  input  logic         drop,
  input  logic         flush_done,
  input  logic [7:0]   lane_ready,
  input  logic         path_empty,
  output logic         enable_next,
  output logic         flush_start,
  output logic [239:0] tile_fields,
  output logic [7:0]   tile_valid
);

  localparam logic [31:0] IDENTIFIER = 32'h4344_5503;

  logic        write;
  logic        enable;
  logic        busy;
  logic [7:0]  flush_mask;
  logic [31:0] dropped;
  logic        late_tile_write;

  assign write = access & access_write;
  assign enable_next = (write & (access_address == 8'h01)) ? access_write_data[0] : enable;
  assign flush_start = write & (access_address == 8'h02) & (|access_write_data[7:0]) & ~busy;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      enable <= 1'b0;
      busy <= 1'b0;
      flush_mask <= 8'd0;
      dropped <= 32'd0;
      tile_valid <= 8'd0;
      late_tile_write <= 1'b0;
    end else begin
      enable <= enable_next;
      if (flush_start) begin
        busy <= 1'b1;
        flush_mask <= access_write_data[7:0];
      end else if (flush_done) begin
        busy <= 1'b0;
      end
      // a drop at the clearing edge is counted after the clear, and the count
      // stops at all ones
      if (write & (access_address == 8'h04)) begin
        dropped <= {31'd0, drop};
      end else if (dropped != 32'hFFFF_FFFF) begin
        dropped <= dropped + {31'd0, drop};
      end
      for (int lane = 0; lane < 8; lane++) begin
        if (write & (access_address == 8'h08 + 8'(lane))) begin
          tile_valid[lane] <= access_write_data[31];
        end
      end
      // a TILE write while the particle path is not empty is flagged until a
      // STATUS write clears the flag
      if (write & (access_address == 8'h03)) begin
        late_tile_write <= 1'b0;
      end else if (write & (access_address[7:3] == 5'b00001) & ~path_empty) begin
        late_tile_write <= 1'b1;
      end
    end
  end

  // tile fields need no reset
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      if (write & (access_address == 8'h08 + 8'(lane))) begin
        tile_fields[30*lane +: 30] <= access_write_data[29:0];
      end
    end
  end

  // read data
  always_comb begin
    access_read_data = 32'd0;
    case (access_address)
      8'h00: access_read_data = IDENTIFIER;
      8'h01: access_read_data = {31'd0, enable};
      8'h02: access_read_data = {busy, 23'd0, flush_mask};
      8'h03: access_read_data = {21'd0, late_tile_write, path_empty, busy, lane_ready};
      8'h04: access_read_data = dropped;
      8'h08, 8'h09, 8'h0A, 8'h0B, 8'h0C, 8'h0D, 8'h0E, 8'h0F: access_read_data = {tile_valid[access_address[2:0]], 1'b0, tile_fields[30*access_address[2:0] +: 30]};
      default: access_read_data = 32'd0;
    endcase
  end

endmodule
