// Flush engine
// A flush command at the head of the queue starts the engine once every pipe
// is empty. It then issues the 384 beats in order, one for each current credit
// in hand, and a small pipe carries each beat's address beside its reads to
// the output register. The command is popped when the last beat's write-back
// reaches the write register.
module cdu_lane_flush (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       scan_en,
  input  logic       head_valid,
  input  logic       head_flush,
  input  logic       pipes_idle,
  input  logic       credit,
  output logic       beat_issue,
  output logic [1:0] beat_component,
  output logic [2:0] beat_z,
  output logic [1:0] beat_y,
  output logic [1:0] beat_x,
  output logic       out_valid,
  output logic       out_last,
  output logic [8:0] out_address,
  output logic       pop,
  output logic       idle
);

  logic       flush_clock;
  logic       flush_enable;
  logic       start;
  logic       running;
  logic       draining;
  logic       last_beat;
  logic [8:0] beat;
  logic [4:0] credits;

  // address pipe beside the plane and bank stages
  logic [3:0]      stage_valid;
  logic [3:0]      stage_last;
  logic [3:0][8:0] stage_address;
  logic            write_last;

  assign start = !running && !draining && head_valid && head_flush && pipes_idle;
  assign beat_issue = running && credits != 5'd0;
  assign last_beat = beat == 9'd383;

  // beat number is component, z, x0 / 2, y0 / 2 from the top bit down
  assign beat_component = beat[8:7];
  assign beat_z = beat[6:4];
  assign beat_x = beat[3:2];
  assign beat_y = beat[1:0];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credits <= 5'd0;
    end else begin
      credits <= credits + {4'd0, credit} - {4'd0, beat_issue};
    end
  end

  assign flush_enable = start || running || draining || !reset_n;

  cdu_clock_gate u_gate (
    .clk(clk),
    .enable(flush_enable),
    .test_enable(scan_en),
    .gated_clk(flush_clock)
  );

  always_ff @(posedge flush_clock) begin
    if (!reset_n) begin
      running <= 1'b0;
      draining <= 1'b0;
      beat <= 9'd0;
      stage_valid <= 4'd0;
      stage_last <= 4'd0;
      write_last <= 1'b0;
    end else begin
      if (start) begin
        running <= 1'b1;
      end else if (beat_issue && last_beat) begin
        running <= 1'b0;
      end

      if (beat_issue && last_beat) begin
        draining <= 1'b1;
      end else if (pop) begin
        draining <= 1'b0;
      end

      if (beat_issue) begin
        beat <= last_beat ? 9'd0 : beat + 9'd1;
      end

      stage_valid <= {stage_valid[2:0], beat_issue};
      stage_last <= {stage_last[2:0], beat_issue && last_beat};
      write_last <= stage_last[3];
    end
  end

  always_ff @(posedge flush_clock) begin
    stage_address[0] <= beat;
    stage_address[3:1] <= stage_address[2:0];
  end

  assign out_valid = stage_valid[3];
  assign out_last = stage_last[3];
  assign out_address = stage_address[3];
  assign pop = write_last;
  assign idle = !running && !draining;

endmodule
