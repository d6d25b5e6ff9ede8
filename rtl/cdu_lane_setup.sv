// Particle setup
// The particle at the head of the queue is decoded into the particle register,
// which frees its queue entry. Its weights are then made one component at a
// time in three issue cycles, each issuing one row of three cross terms H and,
// in the first two, one charge-scaled difference G. The results shift into the
// component's slot, which is full once the third row lands and is freed by the
// plane sequencer after its last plane, so the next particle's components
// overlap the current particle's later ones.
module cdu_lane_setup (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en,
  input  logic                  head_valid,
  input  logic [94:0]           head_data,
  input  logic [2:0]            slot_release,
  output logic                  pop,
  output logic [2:0]            slot_full,
  output logic [2:0][1:0][23:0] slot_g,
  output logic [2:0][8:0][15:0] slot_h,
  output logic [2:0][2:0][2:0]  slot_base,
  output logic                  idle
);

  localparam logic signed [22:0] ONE_SIXTH = 23'sd2796203;

  // head fields
  logic                  head_particle;
  logic [2:0][2:0]       index_old;
  logic [2:0][2:0]       index_new;
  logic [2:0][2:0]       lower;
  logic [2:0][2:0]       head_base;

  // particle register
  logic                  particle_clock;
  logic                  particle_enable;
  logic                  load;
  logic                  finish;
  logic                  particle_valid;
  logic [2:0][2:0]       base;
  logic [2:0]            upper_old;
  logic [2:0]            upper_new;
  logic [2:0][9:0]       fraction_old;
  logic [2:0][9:0]       fraction_new;
  logic [15:0]           charge;
  logic [2:0][2:0][10:0] shape_old;
  logic [2:0][2:0][10:0] shape_new;

  // issue sequencer
  logic [1:0]            component;
  logic [1:0]            step;
  logic                  start;
  logic                  component_full;
  logic                  issue;

  // operands of one issue
  logic [2:0][10:0]      cross_old;
  logic [2:0][10:0]      cross_new;
  logic [1:0][10:0]      own_old;
  logic [1:0][10:0]      own_new;
  logic [10:0]           row_old;
  logic [10:0]           row_new;
  logic [2:0][10:0]      column_old;
  logic [2:0][10:0]      column_new;
  logic [11:0]           first_difference;
  logic [11:0]           prefix_difference;

  // cross-term pipe
  logic                  setup_clock;
  logic                  setup_enable;
  logic                  term_valid;
  logic [1:0]            term_slot;
  logic                  term_last;
  logic [2:0][2:0]       term_base;
  logic [10:0]           term_row_old;
  logic [10:0]           term_row_new;
  logic [2:0][11:0]      term_column_old;
  logic [2:0][11:0]      term_column_new;
  logic                  product_valid;
  logic [1:0]            product_slot;
  logic                  product_last;
  logic [2:0][2:0]       product_base;
  logic [2:0][21:0]      product_old;
  logic [2:0][21:0]      product_new;
  logic [2:0][15:0]      row_h;

  // difference pipe
  logic signed [11:0]    difference;
  logic signed [26:0]    scaled;
  logic signed [47:0]    scaled_sixth;
  logic signed [24:0]    sixth;
  logic signed [25:0]    sixth_rounded;
  logic [23:0]           next_g;

  // window base of each axis
  for (genvar a = 0; a < 3; a++) begin : g_axis
    assign index_old[a] = head_data[13 * a + 11 +: 3];
    assign index_new[a] = head_data[13 * a + 50 +: 3];
    assign lower[a] = (index_old[a] < index_new[a]) ? index_old[a] : index_new[a];
    assign head_base[a] = (lower[a] > 3'd5) ? 3'd5 : lower[a];
  end

  assign head_particle = head_valid && !head_data[0];

  // particle register, loaded as the previous particle issues its last row
  assign finish = issue && step == 2'd2 && component == 2'd2;
  assign load = head_particle && (!particle_valid || finish);
  assign pop = load;
  assign particle_enable = load || !reset_n;

  cdu_clock_gate u_particle_gate (
    .clk(clk),
    .enable(particle_enable),
    .test_enable(scan_en),
    .gated_clk(particle_clock)
  );

  always_ff @(posedge particle_clock) begin
    for (int a = 0; a < 3; a++) begin
      base[a] <= head_base[a];
      upper_old[a] <= index_old[a] != head_base[a];
      upper_new[a] <= index_new[a] != head_base[a];
      fraction_old[a] <= head_data[13 * a + 1 +: 10];
      fraction_new[a] <= head_data[13 * a + 40 +: 10];
    end
    charge <= head_data[94:79];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      particle_valid <= 1'b0;
    end else if (load) begin
      particle_valid <= 1'b1;
    end else if (finish) begin
      particle_valid <= 1'b0;
    end
  end

  // shape vectors: weight 1 - f on the lower point of the end and f on the next
  for (genvar a = 0; a < 3; a++) begin : g_shape
    assign shape_old[a][0] = upper_old[a] ? 11'd0 : 11'd1024 - {1'b0, fraction_old[a]};
    assign shape_old[a][1] = upper_old[a] ? 11'd1024 - {1'b0, fraction_old[a]} : {1'b0, fraction_old[a]};
    assign shape_old[a][2] = upper_old[a] ? {1'b0, fraction_old[a]} : 11'd0;
    assign shape_new[a][0] = upper_new[a] ? 11'd0 : 11'd1024 - {1'b0, fraction_new[a]};
    assign shape_new[a][1] = upper_new[a] ? 11'd1024 - {1'b0, fraction_new[a]} : {1'b0, fraction_new[a]};
    assign shape_new[a][2] = upper_new[a] ? {1'b0, fraction_new[a]} : 11'd0;
  end

  // issue sequencer
  assign component_full = (component == 2'd2) ? slot_full[2] : ((component == 2'd1) ? slot_full[1] : slot_full[0]);
  assign start = step == 2'd0 && particle_valid && !component_full;
  assign issue = start || step != 2'd0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      component <= 2'd0;
      step <= 2'd0;
    end else if (issue) begin
      if (step == 2'd2) begin
        step <= 2'd0;
        component <= (component == 2'd2) ? 2'd0 : component + 2'd1;
      end else begin
        step <= step + 2'd1;
      end
    end
  end

  // operand select: Jx crosses y and z, Jy crosses x and z, Jz crosses x and y
  assign cross_old = (component == 2'd0) ? shape_old[1] : shape_old[0];
  assign cross_new = (component == 2'd0) ? shape_new[1] : shape_new[0];
  assign own_old = (component == 2'd2) ? shape_old[2][1:0] : ((component == 2'd1) ? shape_old[1][1:0] : shape_old[0][1:0]);
  assign own_new = (component == 2'd2) ? shape_new[2][1:0] : ((component == 2'd1) ? shape_new[1][1:0] : shape_new[0][1:0]);
  assign row_old = (step == 2'd2) ? cross_old[2] : ((step == 2'd1) ? cross_old[1] : cross_old[0]);
  assign row_new = (step == 2'd2) ? cross_new[2] : ((step == 2'd1) ? cross_new[1] : cross_new[0]);
  assign first_difference = {1'b0, own_old[0]} - {1'b0, own_new[0]};
  assign prefix_difference = ({1'b0, own_old[0]} + {1'b0, own_old[1]}) - ({1'b0, own_new[0]} + {1'b0, own_new[1]});

  assign setup_enable = issue || term_valid || !reset_n;

  cdu_clock_gate u_gate (
    .clk(clk),
    .enable(setup_enable),
    .test_enable(scan_en),
    .gated_clk(setup_clock)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      term_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      term_valid <= issue;
      product_valid <= term_valid;
    end
  end

  // operand registers
  always_ff @(posedge setup_clock) begin
    term_slot <= component;
    term_last <= step == 2'd2;
    term_base <= base;
    term_row_old <= row_old;
    term_row_new <= row_new;
    difference <= (step == 2'd0) ? first_difference : prefix_difference;
  end

  // column sums 2*S1 + S0 and S1 + 2*S0 of the second crossed axis
  assign column_old = (component == 2'd2) ? shape_old[1] : shape_old[2];
  assign column_new = (component == 2'd2) ? shape_new[1] : shape_new[2];

  always_ff @(posedge setup_clock) begin
    for (int n = 0; n < 3; n++) begin
      term_column_new[n] <= {column_new[n], 1'b0} + {1'b0, column_old[n]};
      term_column_old[n] <= {1'b0, column_new[n]} + {column_old[n], 1'b0};
    end
  end

  // products; the charge is read before the particle register reloads
  always_ff @(posedge setup_clock) begin
    product_slot <= term_slot;
    product_last <= term_last;
    product_base <= term_base;
    scaled <= 27'($signed(charge) * difference);
    sixth <= scaled_sixth[47:23];
  end

  always_ff @(posedge setup_clock) begin
    for (int n = 0; n < 3; n++) begin
      product_old[n] <= 22'(term_row_old * term_column_old[n]);
      product_new[n] <= 22'(term_row_new * term_column_new[n]);
    end
  end

  for (genvar n = 0; n < 3; n++) begin : g_row
    assign row_h[n] = 16'((23'(product_new[n]) + 23'(product_old[n]) + 23'd64) >> 7);
  end

  assign scaled_sixth = 48'(scaled) * 48'(ONE_SIXTH);
  assign sixth_rounded = 26'(sixth) + 26'sd1;
  assign next_g = sixth_rounded[24:1];

  // slots
  for (genvar a = 0; a < 3; a++) begin : g_slot
    logic land;
    logic slot_enable;
    logic slot_clock;
    logic full;
    logic [8:0][15:0] h;
    logic [1:0][23:0] g;
    logic [2:0][2:0]  base_copy;

    assign land = product_valid && product_slot == 2'(a);
    assign slot_enable = land || !reset_n;

    cdu_clock_gate u_gate (
      .clk(clk),
      .enable(slot_enable),
      .test_enable(scan_en),
      .gated_clk(slot_clock)
    );

    // the difference pipe is one stage longer, so G[0] and G[1] land with the second and third rows
    always_ff @(posedge slot_clock) begin
      h[2:0] <= h[5:3];
      h[5:3] <= h[8:6];
      h[8:6] <= row_h;
      g[0] <= g[1];
      g[1] <= next_g;
      base_copy <= product_base;
    end

    assign slot_h[a] = h;
    assign slot_g[a] = g;
    assign slot_base[a] = base_copy;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        full <= 1'b0;
      end else if (land && product_last) begin
        full <= 1'b1;
      end else if (slot_release[a]) begin
        full <= 1'b0;
      end
    end

    assign slot_full[a] = full;
  end

  assign idle = !particle_valid && step == 2'd0 && !term_valid && !product_valid && slot_full == 3'd0;

endmodule
