// Particle port: port register and skid entry
//
// An accepted word goes into the head register, or into the skid register when
// the head cannot move on. p_ready is registered and falls as soon as the skid
// register will be full, so a word that arrives in the same cycle still has a
// place. open_next is the port's permission (ENABLE set, no flush hold) for the
// coming cycle.
module cdu_particle_port (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         p_valid,
  output logic         p_ready,
  input  logic [159:0] p_data,
  input  logic         open_next,
  output logic         head_valid,
  output logic [159:0] head_data,
  input  logic         head_ready
);

  logic         skid_valid;
  logic [159:0] skid_data;
  logic         take_in;
  logic         take_out;
  logic         head_load;
  logic         skid_load;
  logic         skid_valid_next;
  logic         head_clock;
  logic         skid_clock;

  assign take_in = p_valid & p_ready;
  assign take_out = head_valid & head_ready;
  assign head_load = (~head_valid | take_out) & (skid_valid | take_in);
  assign skid_load = take_in & head_valid & ~take_out;
  assign skid_valid_next = skid_valid ? ~take_out : skid_load;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      p_ready <= 1'b0;
    end else begin
      head_valid <= (head_valid & ~take_out) | skid_valid | take_in;
      skid_valid <= skid_valid_next;
      p_ready <= open_next & ~skid_valid_next;
    end
  end

  // data registers
  cdu_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load),
    .test_enable(scan_en),
    .gated_clk(head_clock)
  );

  cdu_clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_load),
    .test_enable(scan_en),
    .gated_clk(skid_clock)
  );

  always_ff @(posedge head_clock) begin
    head_data <= skid_valid ? skid_data : p_data;
  end

  always_ff @(posedge skid_clock) begin
    skid_data <= p_data;
  end

endmodule
