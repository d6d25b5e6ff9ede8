// Proof model: a lane whose bank 6 runs a mutated copy beside the real bank

// The lane is driven by the real bank and the copy sees the same inputs. If
// the copy's outputs agree with the real bank's wherever the lane takes them,
// a lane built with the copy behaves as the real one. The lane and bank
// copies (cdu_lane_paired, cdu_lane_bank_mutant) are written by the script.
module cdu_lane_bank_pair #(
  parameter bit SHADOW = 1'b0
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        op_valid,
  input  logic        op_flush,
  input  logic        op_clear,
  input  logic [6:0]  op_word,
  input  logic        op_half,
  input  logic [24:0] op_increment,
  input  logic [1:0]  op_lane,
  output logic [3:0]  beat_select,
  output logic [31:0] beat_value,
  output logic        idle
);

  cdu_lane_bank u_real (
    .clk(clk), .reset_n(reset_n), .scan_en(scan_en), .op_valid(op_valid), .op_flush(op_flush),
    .op_clear(op_clear), .op_word(op_word), .op_half(op_half), .op_increment(op_increment),
    .op_lane(op_lane), .beat_select(beat_select), .beat_value(beat_value), .idle(idle)
  );

  if (SHADOW) begin : g_shadow
    logic [3:0]  mutant_select;
    logic [31:0] mutant_value;
    logic        mutant_idle;

    cdu_lane_bank_mutant u_mutant (
      .clk(clk), .reset_n(reset_n), .scan_en(scan_en), .op_valid(op_valid), .op_flush(op_flush),
      .op_clear(op_clear), .op_word(op_word), .op_half(op_half), .op_increment(op_increment),
      .op_lane(op_lane), .beat_select(mutant_select), .beat_value(mutant_value), .idle(mutant_idle)
    );
  end

endmodule

module bank_read_reset_proof (
  input logic        clk,
  input logic        reset_request,
  input logic        part_valid,
  input logic [94:0] part_data,
  input logic        cur_credit
);

  // rst_n low for the first 16 cycles, and for at least 16 whenever it falls
  logic [4:0] low_left = 5'd16;
  logic       rst_n;

  assign rst_n = low_left == 5'd0 && !reset_request;

  always_ff @(posedge clk) begin
    if (low_left != 5'd0) low_left <= low_left - 5'd1;
    else if (reset_request) low_left <= 5'd15;
  end

  // functional mode
  cdu_lane_paired u_lane (
    .clk(clk), .rst_n(rst_n), .part_valid(part_valid), .part_data(part_data),
    .part_credit(), .cur_valid(), .cur_data(), .cur_credit(cur_credit), .lane_ready(),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(4'd0), .scan_out()
  );

  // cycles since the lane left reset (0 in reset) and cycles of the current reset
  logic [7:0] since = 8'd0;
  logic [4:0] low = 5'd1;

  always_ff @(posedge clk) begin
    since <= !rst_n ? 8'd0 : (since == 8'd255 ? 8'd255 : since + 8'd1);
    low <= rst_n ? 5'd0 : (low == 5'd31 ? 5'd31 : low + 5'd1);
  end

  // what the lane takes from bank 6
  logic        lane_reset_n;
  logic        idle_taken;
  logic        beat_taken;
  logic [3:0]  select_real;
  logic [3:0]  select_mutant;
  logic [31:0] value_real;
  logic [31:0] value_mutant;

  assign lane_reset_n = u_lane.reset_n;
  assign idle_taken = lane_reset_n && (u_lane.clear_done || u_lane.head_valid);
  assign beat_taken = u_lane.output_enable;
  assign select_real = u_lane.g_bank[6].u_bank.beat_select;
  assign select_mutant = u_lane.g_bank[6].u_bank.g_shadow.mutant_select;
  assign value_real = u_lane.g_bank[6].u_bank.beat_value;
  assign value_mutant = u_lane.g_bank[6].u_bank.g_shadow.mutant_value;

  // pipes_idle feeds lane_ready, which only rises after the clear, and the
  // flush start, which needs a word at the head of the queue
  always_comb begin
    if (idle_taken) assert (u_lane.g_bank[6].u_bank.g_shadow.mutant_idle == u_lane.g_bank[6].u_bank.idle);
  end

  // beat_sum reaches cur_data only when the output register is clocked
  for (genvar p = 0; p < 4; p++) begin : g_point
    always_comb begin
      if (beat_taken) assert (({32{select_mutant[p]}} & value_mutant) == ({32{select_real[p]}} & value_real));
    end
  end

  `define REAL u_lane.g_bank[6].u_bank.u_real
  `define COPY u_lane.g_bank[6].u_bank.g_shadow.u_mutant

`ifndef WITHOUT_INVARIANTS
  // Induction invariants. The copy differs from the real bank only in its
  // valid bits for three cycles after a reset, in word 0 until the real
  // bank's clear writes it, and in registers that hold nothing the lane takes.
  logic clearing;
  logic resetting;

  assign clearing = since >= 8'd1 && since <= 8'd109;
  assign resetting = since == 8'd0;

  // reset bookkeeping, and the 16-cycle minimum of rst_n
  always_comb begin
    assert (resetting == !u_lane.reset_n);
    assert ((low == 5'd0) == u_lane.reset_n);
    if (low_left != 5'd0) assert ({1'b0, low} + {1'b0, low_left} >= 6'd16);
    if (low_left == 5'd0 && low != 5'd0) assert (low >= 5'd16);
  end

  // clear, queue and flush engine after reset
  always_comb begin
    if (resetting && low >= 5'd2) assert (!u_lane.clear_done && u_lane.clear_word == 7'd0);
    if (since >= 8'd1 && since <= 8'd108) assert (!u_lane.clear_done && u_lane.clear_word == 7'(since - 8'd1));
    if (since >= 8'd109) assert (u_lane.clear_done);
    if (since == 8'd1) assert (u_lane.u_fifo.count == 3'd0);
    if ((resetting && low >= 5'd2) || clearing)
      assert (!u_lane.u_flush.running && !u_lane.u_flush.draining && u_lane.u_flush.stage_valid == 4'd0);
    if ((resetting && low >= 5'd3) || clearing) assert (!u_lane.u_plane.operand_flush);
    if ((resetting && low >= 5'd4) || clearing) assert (!u_lane.u_plane.product_flush);
  end

  // the real bank clears word 0 right after reset, then the rest
  always_comb begin
    if (since >= 8'd2 && since <= 8'd109) assert (`REAL.read_valid && `REAL.read_clear);
    if (since == 8'd1) assert (`REAL.read_clear && `REAL.read_word == 7'd0 && !`REAL.read_flush);
    if (since >= 8'd2 && since <= 8'd109) assert (`REAL.read_word == 7'(since - 8'd2));
    if (since == 8'd3) assert (`REAL.add_valid && `REAL.add_clear && `REAL.add_word == 7'd0);
    if (since == 8'd4) assert (`REAL.write_valid && `REAL.write_word == 7'd0 && `REAL.write_data == 64'd0);
    if (`REAL.read_valid && `REAL.read_flush) assert (!`REAL.read_clear);
    if (`REAL.add_select != 4'd0) assert (`REAL.add_valid && !`REAL.add_clear);
  end

  // the copy's extra operation, a clear of word 0, which a new reset may overtake
  always_comb begin
    if (since == 8'd1) assert (`COPY.read_valid);
    if (`COPY.read_valid != `REAL.read_valid) assert (resetting || (since == 8'd1 && !`REAL.read_valid));
    if (`COPY.add_valid != `REAL.add_valid)
      assert ((since == 8'd2 || (resetting && low == 5'd1)) && !`REAL.add_valid && `REAL.add_clear && `REAL.add_word == 7'd0);
    if (`COPY.write_valid != `REAL.write_valid)
      assert ((since == 8'd3 || (resetting && low == 5'd1)) && !`REAL.write_valid && `REAL.write_word == 7'd0
              && `REAL.read_word != 7'd0 && `COPY.write_data == 64'd0);
    if (`COPY.add_near != `REAL.add_near) assert (since == 8'd3 || (resetting && low <= 5'd2));
    assert (`COPY.add_far == `REAL.add_far && `COPY.add_select == `REAL.add_select);
  end

  // registers that both copies load alike, and the rest where the lane reads them
  always_comb begin
    assert ({`COPY.read_flush, `COPY.read_clear, `COPY.read_word, `COPY.read_half, `COPY.read_increment, `COPY.read_lane}
            == {`REAL.read_flush, `REAL.read_clear, `REAL.read_word, `REAL.read_half, `REAL.read_increment, `REAL.read_lane});
    assert ({`COPY.add_flush, `COPY.add_clear, `COPY.add_word, `COPY.add_half, `COPY.add_increment, `COPY.write_word}
            == {`REAL.add_flush, `REAL.add_clear, `REAL.add_word, `REAL.add_half, `REAL.add_increment, `REAL.write_word});
    if (`REAL.write_valid || `COPY.write_valid || `REAL.add_near || `COPY.add_near) assert (`COPY.write_data == `REAL.write_data);
    if (`REAL.add_far || `COPY.add_far) assert (`COPY.second_data == `REAL.second_data);
    if (`REAL.add_valid && !`REAL.add_clear) assert (`COPY.u_sram.u_array.rdata_out == `REAL.u_sram.u_array.rdata_out);
  end

  for (genvar w = 0; w < 128; w++) begin : g_word
    always_comb begin
      if (!(w == 0 && (resetting || since <= 8'd4))) assert (`COPY.u_sram.u_array.memory[w] == `REAL.u_sram.u_array.memory[w]);
    end
  end
`endif

  // reached: the copy apart from the bank, bank 6 in a beat, a reset after the
  // first clear, a sum in a beat after it, and word 0 apart
  logic apart;
  logic cleared_once = 1'b0;

  assign apart = {`COPY.read_valid, `COPY.add_valid, `COPY.write_valid, `COPY.add_near}
                 != {`REAL.read_valid, `REAL.add_valid, `REAL.write_valid, `REAL.add_near};

  always_ff @(posedge clk) begin
    if (u_lane.clear_done) cleared_once <= 1'b1;
  end

  logic [4:0] reached;

  assign reached = {`COPY.u_sram.u_array.memory[0] != `REAL.u_sram.u_array.memory[0],
                    cleared_once && u_lane.beat_valid && select_real != 4'd0 && value_real != 32'd0,
                    cleared_once && !lane_reset_n,
                    u_lane.beat_valid && select_real != 4'd0,
                    apart};

  always_comb begin
    for (int k = 0; k < 5; k++) cover (reached[k]);
  end

  // A bounded run finds the first cycle of one case faster than a cover does.
  // Word 0 apart needs a reset after the first clear, which the search finds
  // sooner with the reset request fixed at cycle 135 and no flush traffic.
`ifdef REACH
  logic [7:0] cycle = 8'd0;

  always_ff @(posedge clk) begin
    if (cycle != 8'd255) cycle <= cycle + 8'd1;
  end

  always_comb begin
    assert (!reached[`REACH]);
    if (`REACH == 4) assume (reset_request == (cycle == 8'd135) && !part_valid && !cur_credit);
  end
`endif

endmodule
