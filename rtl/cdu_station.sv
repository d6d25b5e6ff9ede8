// Spine station: one register stage on every bus of the spine
//
// The particle bus goes up and the current bus comes down, each on data flops
// whose clock gate opens for a valid word, for the clearing edge after it, and
// throughout reset. Particle credits, lane_ready, current credits and the lane
// reset pass on flops that are never gated. The mid station serves eight lanes
// through four branches, a pair station two lanes through two.
module cdu_station #(
  parameter int LANES = 2,
  parameter int BRANCHES = 2
) (
  input  logic                    clk,
  input  logic                    scan_en,
  input  logic                    reset_in_n,
  output logic                    reset_out_n,
  input  logic [LANES-1:0]        part_valid_in,
  input  logic [94:0]             part_data_in,
  output logic [LANES-1:0]        part_valid_out,
  output logic [94:0]             part_data_out,
  input  logic [LANES-1:0]        part_credit_in,
  output logic [LANES-1:0]        part_credit_out,
  input  logic [LANES-1:0]        lane_ready_in,
  output logic [LANES-1:0]        lane_ready_out,
  input  logic [LANES-1:0]        cur_credit_in,
  output logic [LANES-1:0]        cur_credit_out,
  input  logic [BRANCHES-1:0]     cur_valid_in,
  input  logic [138*BRANCHES-1:0] cur_data_in,
  output logic                    cur_valid_out,
  output logic [137:0]            cur_data_out
);

  logic         part_clock;
  logic         cur_clock;
  logic [137:0] cur_data_merged;

  // reset pipeline and ungated flops
  always_ff @(posedge clk) begin
    reset_out_n <= reset_in_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_out_n) begin
      part_credit_out <= '0;
      lane_ready_out <= '0;
      cur_credit_out <= '0;
    end else begin
      part_credit_out <= part_credit_in;
      lane_ready_out <= lane_ready_in;
      cur_credit_out <= cur_credit_in;
    end
  end

  // particle bus, up
  cdu_clock_gate u_part_gate (
    .clk(clk),
    .enable((|part_valid_in) | (|part_valid_out) | ~reset_out_n),
    .test_enable(scan_en),
    .gated_clk(part_clock)
  );

  always_ff @(posedge part_clock) begin
    if (!reset_out_n) begin
      part_valid_out <= '0;
    end else begin
      part_valid_out <= part_valid_in;
    end
  end

  always_ff @(posedge part_clock) begin
    part_data_out <= part_data_in;
  end

  // current bus, down: one lane is granted at a time, so a valid-gated OR
  always_comb begin
    cur_data_merged = '0;
    for (int branch = 0; branch < BRANCHES; branch++) begin
      cur_data_merged = cur_data_merged | (cur_data_in[138*branch +: 138] & {138{cur_valid_in[branch]}});
    end
  end

  cdu_clock_gate u_cur_gate (
    .clk(clk),
    .enable((|cur_valid_in) | cur_valid_out | ~reset_out_n),
    .test_enable(scan_en),
    .gated_clk(cur_clock)
  );

  always_ff @(posedge cur_clock) begin
    if (!reset_out_n) begin
      cur_valid_out <= 1'b0;
    end else begin
      cur_valid_out <= |cur_valid_in;
    end
  end

  always_ff @(posedge cur_clock) begin
    cur_data_out <= cur_data_merged;
  end

endmodule
