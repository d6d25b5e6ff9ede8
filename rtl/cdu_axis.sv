// Stage 1 arithmetic of one axis
//
// The midpoint cell m gives the tile (m * 683 >> 12) and m mod 6. When the
// points of the two ends, after the half-cell shift, differ by at most one,
// each lies 0 or 1 above m, so its index in the tile is m mod 6 plus that bit
// and always falls in 0 to 6. The step check is then the whole window check.
module cdu_axis (
  input  logic [23:0] coord_old,
  input  logic [23:0] coord_new,
  output logic [7:0]  tile,
  output logic [2:0]  index_old,
  output logic [2:0]  index_new,
  output logic [9:0]  fraction_old,
  output logic [9:0]  fraction_new,
  output logic        in_window
);

  logic [9:0]  mid_cell;
  logic [3:0]  digit_sum;
  logic [2:0]  digit_fold;
  logic [1:0]  residue;
  logic [2:0]  remainder;
  logic [10:0] point_old;
  logic [10:0] point_new;
  logic [11:0] step;

  // midpoint cell and tile
  assign mid_cell = 10'(({1'b0, coord_old} + {1'b0, coord_new}) >> 15);
  assign tile = 8'(({10'd0, mid_cell} * 20'd683) >> 12);

  // m mod 3 from base-4 digits, then m mod 6 by parity
  assign digit_sum = {2'b00, mid_cell[1:0]} + {2'b00, mid_cell[3:2]} + {2'b00, mid_cell[5:4]} + {2'b00, mid_cell[7:6]} + {2'b00, mid_cell[9:8]};
  assign digit_fold = {1'b0, digit_sum[1:0]} + {1'b0, digit_sum[3:2]};
  always_comb begin
    case (digit_fold)
      3'd0, 3'd3, 3'd6: residue = 2'd0;
      3'd1, 3'd4:       residue = 2'd1;
      default:          residue = 2'd2;
    endcase
  end
  assign remainder = {1'b0, residue} + ((residue[0] ^ mid_cell[0]) ? 3'd3 : 3'd0);

  // points after the half-cell shift, and the step between them
  assign point_old = {1'b0, coord_old[23:14]} + {10'd0, coord_old[13]};
  assign point_new = {1'b0, coord_new[23:14]} + {10'd0, coord_new[13]};
  assign step = {1'b0, point_old} - {1'b0, point_new};
  assign in_window = ($signed(step) >= -12'sd1) && ($signed(step) <= 12'sd1);

  // index in the tile and fraction of each end
  assign index_old = remainder + {2'b00, point_old[0] ^ mid_cell[0]};
  assign index_new = remainder + {2'b00, point_new[0] ^ mid_cell[0]};
  assign fraction_old = {~coord_old[13], coord_old[12:4]};
  assign fraction_new = {~coord_new[13], coord_new[12:4]};

endmodule
