`timescale 1ns/1ps

// The gating rule of the 1.2 GHz grade's current port, in all 32 states of
// taken, the two valid bits and the next beat. +mode=good clocks first and
// second wherever the plan's gate table enables them and must pass.
// +mode=first and +mode=second clock that register wherever its gate is
// disabled, and the rule must fail once for each such state. Every mode also
// checks that the gate table enables each load that the next-state table makes.
module gating_tb;

  logic        clk = 1'b0;
  logic        reset_n = 1'b0;
  logic [9:0]  taken = '0;
  logic        first_valid = 1'b0;
  logic        second_valid = 1'b0;
  logic        merge_valid = 1'b0;
  logic        fifo_empty = 1'b1;
  logic        first_clock = 1'b0;
  logic        second_clock = 1'b0;

  cdu_current_path u_path (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (1'b0),
    .taken          (taken),
    .first_valid    (first_valid),
    .second_valid   (second_valid),
    .merge_valid    (merge_valid),
    .fifo_empty     (fifo_empty),
    .bus_valid      (1'b0),
    .write_position (16'd1),
    .entry_clock    (16'd0),
    .first_clock    (first_clock),
    .second_clock   (second_clock),
    .merge_clock    (1'b0)
  );

  string mode = "good";
  int    pulses = 0;
  int    misses = 0;

  initial begin
    bit shown_valid, next_valid, first_gate, second_gate, first_loads, second_loads;

    if (!$value$plusargs("mode=%s", mode)) mode = "good";
    repeat (2) begin
      #5 clk = 1'b1;
      #5 clk = 1'b0;
    end
    reset_n = 1'b1;
    repeat (2) begin
      #5 clk = 1'b1;
      #5 clk = 1'b0;
    end

    for (int state = 0; state < 32; state++) begin
      taken = {10{state[0]}};
      first_valid = state[1];
      second_valid = state[2];
      fifo_empty = state[3];
      merge_valid = state[4];
      shown_valid = taken[0] ? second_valid : first_valid;
      next_valid = !fifo_empty || merge_valid;

      // Gate table
      first_gate = taken[0] || (!shown_valid && next_valid);
      second_gate = shown_valid && (taken[0] || !second_valid) && next_valid;

      // Next-state table: a register loads when it takes a beat other than its own.
      first_loads = shown_valid ? taken[0] : next_valid;
      second_loads = shown_valid && (taken[0] || !second_valid) && next_valid;
      if ((first_loads && !first_gate) || (second_loads && !second_gate)) begin
        $display("gating_tb: state %0d loads a register whose gate is disabled", state);
        misses++;
      end

      #5;
      clk = 1'b1;
      first_clock = mode == "first" ? !first_gate : mode == "good" && first_gate;
      second_clock = mode == "second" ? !second_gate : mode == "good" && second_gate;
      pulses += int'(first_clock) + int'(second_clock);
      #5;
      clk = 1'b0;
      first_clock = 1'b0;
      second_clock = 1'b0;
    end

    $display("gating_tb: mode %s, %0d gated pulses, %0d of them with the gate disabled",
             mode, pulses, mode == "good" ? 0 : pulses);
    if (misses == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: the gate table misses %0d loads", misses);
    $finish;
  end

endmodule
