// Deposition lane
// Particles and flush commands enter a four-entry queue. The setup turns each
// particle into the weights of its nine planes, the plane pipe multiplies them
// into point increments and routes each point to one of nine banks, and each
// bank adds its point into the stored sum by read-modify-write. A flush reads
// the tile out through the same bank pipes and clears it, and after reset the
// banks are cleared once before lane_ready rises.
module cdu_lane #(
  parameter int POINTS_PER_CYCLE = 9
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         part_valid,
  input  logic [94:0]  part_data,
  output logic         part_credit,
  output logic         cur_valid,
  output logic [137:0] cur_data,
  input  logic         cur_credit,
  output logic         lane_ready,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // port registers
  logic                  reset_n;
  logic                  port_valid;
  logic [94:0]           port_data;
  logic                  port_credit;

  // queue
  logic                  head_valid;
  logic [94:0]           head_data;
  logic                  pop;

  // setup and plane
  logic                  setup_pop;
  logic                  setup_idle;
  logic [2:0]            slot_full;
  logic [2:0]            slot_release;
  logic [2:0][1:0][23:0] slot_g;
  logic [2:0][8:0][15:0] slot_h;
  logic [2:0][2:0][2:0]  slot_base;
  logic                  plane_idle;
  logic [8:0]            plane_valid;
  logic                  plane_flush;
  logic [8:0][6:0]       plane_word;
  logic [8:0]            plane_half;
  logic [8:0][24:0]      plane_increment;
  logic [8:0][1:0]       plane_lane;

  // clear after reset
  logic [6:0]            clear_word;
  logic                  clear_done;
  logic                  clear_issue;

  // flush
  logic                  beat_issue;
  logic [1:0]            beat_component;
  logic [2:0]            beat_z;
  logic [1:0]            beat_y;
  logic [1:0]            beat_x;
  logic                  beat_valid;
  logic                  beat_last;
  logic [8:0]            beat_address;
  logic                  flush_pop;
  logic                  flush_idle;

  // banks
  logic [8:0]            bank_idle;
  logic [8:0][3:0]       bank_select;
  logic [8:0][31:0]      bank_value;
  logic                  pipes_idle;
  logic [3:0][31:0]      beat_sum;

  // output
  logic                  output_clock;
  logic                  output_enable;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // The port register leaves reset with the pin, a cycle before the rest of
  // the lane, so that a word sent in the first cycle after the reset is taken.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_credit <= 1'b0;
    end else begin
      port_valid <= part_valid;
      port_credit <= cur_credit;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= part_data;
  end

  cdu_lane_fifo u_fifo (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .push(port_valid),
    .push_data(port_data),
    .pop(pop),
    .head_valid(head_valid),
    .head_data(head_data)
  );

  assign pop = setup_pop || flush_pop;

  cdu_lane_setup u_setup (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .head_valid(head_valid),
    .head_data(head_data),
    .slot_release(slot_release),
    .pop(setup_pop),
    .slot_full(slot_full),
    .slot_g(slot_g),
    .slot_h(slot_h),
    .slot_base(slot_base),
    .idle(setup_idle)
  );

  cdu_lane_plane #(
    .POINTS_PER_CYCLE(POINTS_PER_CYCLE)
  ) u_plane (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .enable(clear_done),
    .slot_full(slot_full),
    .slot_g(slot_g),
    .slot_h(slot_h),
    .slot_base(slot_base),
    .slot_release(slot_release),
    .beat_issue(beat_issue),
    .beat_component(beat_component),
    .beat_z(beat_z),
    .beat_y(beat_y),
    .beat_x(beat_x),
    .op_valid(plane_valid),
    .op_flush(plane_flush),
    .op_word(plane_word),
    .op_half(plane_half),
    .op_increment(plane_increment),
    .op_lane(plane_lane),
    .idle(plane_idle)
  );

  // zero words 0 to 107 of every bank, one word a cycle
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      clear_word <= 7'd0;
      clear_done <= 1'b0;
    end else if (!clear_done) begin
      clear_word <= clear_word + 7'd1;
      clear_done <= clear_word == 7'd107;
    end
  end

  assign clear_issue = !clear_done;

  assign pipes_idle = setup_idle && plane_idle && &bank_idle;

  cdu_lane_flush u_flush (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .head_valid(head_valid),
    .head_flush(head_data[0]),
    .pipes_idle(pipes_idle),
    .credit(port_credit),
    .beat_issue(beat_issue),
    .beat_component(beat_component),
    .beat_z(beat_z),
    .beat_y(beat_y),
    .beat_x(beat_x),
    .out_valid(beat_valid),
    .out_last(beat_last),
    .out_address(beat_address),
    .pop(flush_pop),
    .idle(flush_idle)
  );

  for (genvar j = 0; j < 9; j++) begin : g_bank
    logic       op_valid;
    logic [6:0] op_word;

    assign op_valid = plane_valid[j] || clear_issue;
    assign op_word = clear_issue ? clear_word : plane_word[j];

    cdu_lane_bank u_bank (
      .clk(clk),
      .reset_n(reset_n),
      .scan_en(scan_en),
      .op_valid(op_valid),
      .op_flush(plane_flush),
      .op_clear(clear_issue),
      .op_word(op_word),
      .op_half(plane_half[j]),
      .op_increment(plane_increment[j]),
      .op_lane(plane_lane[j]),
      .beat_select(bank_select[j]),
      .beat_value(bank_value[j]),
      .idle(bank_idle[j])
    );
  end

  // four values of the beat from the banks that read them
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      beat_sum[p] = 32'd0;
      for (int j = 0; j < 9; j++) begin
        beat_sum[p] = beat_sum[p] | ({32{bank_select[j][p]}} & bank_value[j]);
      end
    end
  end

  // output registers
  assign output_enable = beat_valid || !reset_n;

  cdu_clock_gate u_output_gate (
    .clk(clk),
    .enable(output_enable),
    .test_enable(scan_en),
    .gated_clk(output_clock)
  );

  always_ff @(posedge output_clock) begin
    cur_data <= {beat_last, beat_address[3:2], beat_address[1:0], beat_address[6:4], beat_address[8:7], beat_sum[3], beat_sum[2], beat_sum[1], beat_sum[0]};
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cur_valid <= 1'b0;
      part_credit <= 1'b0;
      lane_ready <= 1'b0;
    end else begin
      cur_valid <= beat_valid;
      part_credit <= pop;
      lane_ready <= clear_done && !port_valid && !head_valid && pipes_idle && flush_idle;
    end
  end

  assign scan_out = 4'd0;

endmodule
