// Plane pipe and crossbar
// Each issue loads one plane, or one part of a plane, into the operand
// registers: the weight G and one cross term H for each lane, with the lane's
// grid point. Flush beats enter the same registers as four points. The next
// cycle multiplies and maps each point to its bank, word and half, and the
// cycle after rounds the products and routes every lane to its bank through
// the crossbar, whose selects are registered.
module cdu_lane_plane #(
  parameter int POINTS_PER_CYCLE = 9
) (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en,
  input  logic                  enable,
  input  logic [2:0]            slot_full,
  input  logic [2:0][1:0][23:0] slot_g,
  input  logic [2:0][8:0][15:0] slot_h,
  input  logic [2:0][2:0][2:0]  slot_base,
  output logic [2:0]            slot_release,
  input  logic                  beat_issue,
  input  logic [1:0]            beat_component,
  input  logic [2:0]            beat_z,
  input  logic [1:0]            beat_y,
  input  logic [1:0]            beat_x,
  output logic [8:0]            op_valid,
  output logic                  op_flush,
  output logic [8:0][6:0]       op_word,
  output logic [8:0]            op_half,
  output logic [8:0][24:0]      op_increment,
  output logic [8:0][1:0]       op_lane,
  output logic                  idle
);

  localparam int LANES = POINTS_PER_CYCLE;

  // sequencer
  logic [1:0]                   component;
  logic [1:0]                   plane;
  logic                         part;
  logic                         plane_done;
  logic                         deposit_issue;
  logic                         component_done;

  // selected slot
  logic                         selected_full;
  logic [1:0][23:0]             selected_g;
  logic [8:0][15:0]             selected_h;
  logic [2:0][2:0]              selected_base;
  logic [23:0]                  next_g;

  // lanes at issue
  logic [LANES-1:0]             lane_active;
  logic [LANES-1:0][1:0]        lane_row;
  logic [LANES-1:0][1:0]        lane_column;
  logic [LANES-1:0][15:0]       lane_h;
  logic [LANES-1:0][2:0]        deposit_x;
  logic [LANES-1:0][2:0]        deposit_y;
  logic [LANES-1:0][2:0]        deposit_z;

  // operand registers
  logic                         plane_clock;
  logic                         plane_enable;
  logic                         operand_valid;
  logic                         operand_flush;
  logic [1:0]                   operand_component;
  logic [LANES-1:0]             operand_lane;
  logic [LANES-1:0][2:0]        operand_x;
  logic [LANES-1:0][2:0]        operand_y;
  logic [LANES-1:0][2:0]        operand_z;
  logic [23:0]                  operand_g;
  logic [LANES-1:0][15:0]       operand_h;

  // product registers
  logic                         product_valid;
  logic                         product_flush;
  logic [LANES-1:0][8:0]        product_route;
  logic [LANES-1:0][6:0]        product_word;
  logic [LANES-1:0]             product_half;
  logic [LANES-1:0][25:0]       product_value;
  logic [LANES-1:0][8:0]        lane_bank;
  logic [LANES-1:0][6:0]        lane_word;
  logic [LANES-1:0]             lane_half;
  logic [LANES-1:0][40:0]       lane_product;
  logic [LANES-1:0][24:0]       lane_increment;

  // sequencer
  assign deposit_issue = enable && selected_full;
  assign component_done = deposit_issue && plane_done && plane == 2'd2;

  if (LANES < 9) begin : g_two_parts
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        part <= 1'b0;
      end else if (deposit_issue) begin
        part <= !part;
      end
    end

    assign plane_done = part;
  end else begin : g_one_part
    assign part = 1'b0;
    assign plane_done = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      component <= 2'd0;
      plane <= 2'd0;
    end else if (deposit_issue && plane_done) begin
      if (plane == 2'd2) begin
        plane <= 2'd0;
        component <= (component == 2'd2) ? 2'd0 : component + 2'd1;
      end else begin
        plane <= plane + 2'd1;
      end
    end
  end

  for (genvar a = 0; a < 3; a++) begin : g_release
    assign slot_release[a] = component_done && component == 2'(a);
  end

  // slot of the current component
  assign selected_full = (component == 2'd2) ? slot_full[2] : ((component == 2'd1) ? slot_full[1] : slot_full[0]);
  assign selected_g = (component == 2'd2) ? slot_g[2] : ((component == 2'd1) ? slot_g[1] : slot_g[0]);
  assign selected_h = (component == 2'd2) ? slot_h[2] : ((component == 2'd1) ? slot_h[1] : slot_h[0]);
  assign selected_base = (component == 2'd2) ? slot_base[2] : ((component == 2'd1) ? slot_base[1] : slot_base[0]);
  assign next_g = (plane == 2'd2) ? 24'd0 : selected_g[plane[0]];

  // lane l takes point l, and point l + LANES in the second part
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    localparam int SECOND = l + LANES;

    if (SECOND < 9) begin : g_shared
      assign lane_active[l] = 1'b1;
      assign lane_row[l] = part ? 2'(SECOND / 3) : 2'(l / 3);
      assign lane_column[l] = part ? 2'(SECOND % 3) : 2'(l % 3);
      assign lane_h[l] = part ? selected_h[SECOND] : selected_h[l];
    end else begin : g_first
      assign lane_active[l] = !part;
      assign lane_row[l] = 2'(l / 3);
      assign lane_column[l] = 2'(l % 3);
      assign lane_h[l] = selected_h[l];
    end

    // own axis steps with the plane, the crossed axes with row and column
    assign deposit_x[l] = selected_base[0] + {1'b0, (component == 2'd0) ? plane : lane_row[l]};
    assign deposit_y[l] = selected_base[1] + {1'b0, (component == 2'd1) ? plane : ((component == 2'd0) ? lane_row[l] : lane_column[l])};
    assign deposit_z[l] = selected_base[2] + {1'b0, (component == 2'd2) ? plane : lane_column[l]};
  end

  assign plane_enable = deposit_issue || beat_issue || operand_valid || !reset_n;

  cdu_clock_gate u_gate (
    .clk(clk),
    .enable(plane_enable),
    .test_enable(scan_en),
    .gated_clk(plane_clock)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      operand_valid <= deposit_issue || beat_issue;
      product_valid <= operand_valid;
    end
  end

  // operand registers; a flush beat takes lanes 0 to 3 as its 2x2 block
  always_ff @(posedge plane_clock) begin
    operand_flush <= beat_issue;
    operand_component <= beat_issue ? beat_component : component;
    operand_g <= next_g;
    operand_h <= lane_h;
    for (int l = 0; l < LANES; l++) begin
      operand_lane[l] <= beat_issue ? (l < 4) : lane_active[l];
      operand_x[l] <= beat_issue ? {beat_x, 1'(l % 2)} : deposit_x[l];
      operand_y[l] <= beat_issue ? {beat_y, 1'(l / 2 % 2)} : deposit_y[l];
      operand_z[l] <= beat_issue ? beat_z : deposit_z[l];
    end
  end

  // products and memory map
  for (genvar l = 0; l < LANES; l++) begin : g_point
    assign lane_product[l] = $signed(operand_g) * $signed({1'b0, operand_h[l]});

    cdu_lane_map u_map (
      .component(operand_component),
      .x(operand_x[l]),
      .y(operand_y[l]),
      .z(operand_z[l]),
      .bank(lane_bank[l]),
      .word(lane_word[l]),
      .half(lane_half[l])
    );
  end

  always_ff @(posedge plane_clock) begin
    product_flush <= operand_flush;
    for (int l = 0; l < LANES; l++) begin
      product_route[l] <= operand_lane[l] ? lane_bank[l] : 9'd0;
      product_word[l] <= lane_word[l];
      product_half[l] <= lane_half[l];
      product_value[l] <= lane_product[l][39:14];
    end
  end

  // rounding, then the crossbar
  for (genvar l = 0; l < LANES; l++) begin : g_round
    assign lane_increment[l] = product_value[l][25:1] + {24'd0, product_value[l][0]};
  end

  always_comb begin
    for (int j = 0; j < 9; j++) begin
      op_valid[j] = 1'b0;
      op_word[j] = 7'd0;
      op_half[j] = 1'b0;
      op_increment[j] = 25'd0;
      op_lane[j] = 2'd0;
      for (int l = 0; l < LANES; l++) begin
        op_valid[j] = op_valid[j] | (product_valid & product_route[l][j]);
        op_word[j] = op_word[j] | ({7{product_route[l][j]}} & product_word[l]);
        op_half[j] = op_half[j] | (product_route[l][j] & product_half[l]);
        op_increment[j] = op_increment[j] | ({25{product_route[l][j]}} & lane_increment[l]);
        op_lane[j] = op_lane[j] | ({2{product_route[l][j]}} & 2'(l % 4));
      end
    end
  end

  assign op_flush = product_flush;
  assign idle = !operand_valid && !product_valid;

endmodule
