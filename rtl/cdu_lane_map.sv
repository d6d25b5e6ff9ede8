// Bank, word and half of one grid point
module cdu_lane_map (
  input  logic [1:0] component,
  input  logic [2:0] x,
  input  logic [2:0] y,
  input  logic [2:0] z,
  output logic [8:0] bank,
  output logic [6:0] word,
  output logic       half
);

  logic [3:0] sum_xz;
  logic [3:0] sum_yz;
  logic [1:0] row;
  logic [1:0] column;
  logic [3:0] bank_index;
  logic [6:0] index;
  logic [7:0] slot;

  assign sum_xz = {1'b0, x} + {1'b0, z};
  assign sum_yz = {1'b0, y} + {1'b0, z};
  assign row = 2'(sum_xz % 4'd3);
  assign column = 2'(sum_yz % 4'd3);
  assign bank_index = 4'd3 * {2'd0, row} + {2'd0, column};
  assign bank = 9'd1 << bank_index;

  // index within the bank, then the component's slot
  assign index = 7'd9 * {4'd0, z} + 7'd3 * {4'd0, x / 3'd3} + {4'd0, y / 3'd3};
  assign slot = 8'd72 * {6'd0, component} + {1'b0, index};
  assign word = slot[7:1];
  assign half = slot[0];

endmodule
