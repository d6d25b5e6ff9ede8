`timescale 1ns/1ps

module cdu_lane_tb;

  localparam int InDepth = 8192;
  localparam int OutDepth = 32768;
  localparam int FlushBeats = 384;
  localparam int PartCredits = 4;
  localparam int CurCredits = 16;
  localparam int ResetCycles = 16;
  // The clear writes 108 words, so lane_ready stays low at least this long.
  localparam int ClearCycles = 100;
  localparam int ReadyLimit = 250;
  localparam longint StallLimit = 4000;
  localparam longint MaxCycles = 2000000;
  localparam real MaxCyclesPerParticle = 18.0;

  // Ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         part_valid = 1'b0;
  logic [94:0]  part_data = '0;
  logic         part_credit;
  logic         cur_valid;
  logic [137:0] cur_data;
  logic         cur_credit = 1'b0;
  logic         lane_ready;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [3:0]   scan_in = '0;
  logic [3:0]   scan_out;

  cdu_lane dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .part_valid (part_valid),
    .part_data  (part_data),
    .part_credit(part_credit),
    .cur_valid  (cur_valid),
    .cur_data   (cur_data),
    .cur_credit (cur_credit),
    .lane_ready (lane_ready),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Run options
  real    period_ns = 1.0;
  string  test = "basic";
  int     seed = 1;
  longint clk_period_ps = 1000;
  bit     options_read = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    if (!$value$plusargs("test=%s", test)) test = "basic";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    clk_period_ps = longint'(period_ns * 1000.0);
    options_read = 1'b1;
  end

  // Edge n of clk is at 1 ps + floor(n * period / 2) on the 1 ps grid, so clk
  // rises every period exactly and its average period is the one asked for
  // (an odd period in ps alternates its half periods): at +period_ns=0.833 it
  // runs at 833 ps.
  initial begin
    longint last, next, n;
    wait (options_read);
    #0.001;
    last = 1;
    clk = 1'b1;
    n = 1;
    forever begin
      next = 1 + (n * clk_period_ps) / 2;
      #((next - last) / 1000.0);
      last = next;
      clk = ~clk;
      n++;
    end
  end

  // Failure reporting
  int  errors = 0;
  longint cycle = 0;
  longint last_rise_ps = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 10) $display("ERROR at %0.1f ns, cycle %0d: %s", $realtime, cycle, message);
    if (errors >= 10) begin
      $display("BENCH FAIL: %0d errors, first shown above", errors);
      $finish;
    end
  endfunction

  task automatic finish_run();
    if (cycle > 1)
      $display("clk: %0d rising edges, %0.3f ps apart on average", cycle,
               real'(last_rise_ps - 1) / real'(cycle - 1));
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors, first shown above", errors);
    $finish;
  endtask

  // Case data
  logic [94:0]  words [InDepth];
  logic [137:0] beats [OutDepth];
  int           word_total = 0;
  int           beat_total = 0;
  logic [94:0]  load_words [InDepth];
  logic [137:0] load_beats [OutDepth];

  task automatic add_case(string name);
    int in_count, out_count, flushes;
    string in_path, out_path;

    in_path = {"tests/cases/lane/", name, "_in.hex"};
    out_path = {"tests/cases/lane/", name, "_out.hex"};
    for (int i = 0; i < InDepth; i++) load_words[i] = '1;
    for (int i = 0; i < OutDepth; i++) load_beats[i] = '1;
    $readmemh(in_path, load_words);
    $readmemh(out_path, load_beats);
    if (&load_words[0] || &load_beats[0]) begin
      fail($sformatf("case %s could not be read", name));
      finish_run();
    end
    in_count = int'(load_words[0]);
    out_count = int'(load_beats[0]);
    if (in_count < 1 || word_total + in_count >= InDepth || beat_total + out_count >= OutDepth) begin
      fail($sformatf("case %s has %0d words and %0d beats, beyond the bench's buffers",
                     name, in_count, out_count));
      finish_run();
    end

    flushes = 0;
    for (int i = 1; i <= in_count; i++) begin
      if (&load_words[i]) fail($sformatf("case %s: input entry %0d missing", name, i));
      if (load_words[i][0]) flushes++;
      words[word_total + i - 1] = load_words[i];
    end
    for (int i = 1; i <= out_count; i++) begin
      if (&load_beats[i]) fail($sformatf("case %s: output entry %0d missing", name, i));
      beats[beat_total + i - 1] = load_beats[i];
    end
    if (out_count != FlushBeats * flushes)
      fail($sformatf("case %s: %0d beats for %0d flushes", name, out_count, flushes));
    if (!load_words[in_count][0])
      fail($sformatf("case %s does not end with a flush", name));
    word_total += in_count;
    beat_total += out_count;
    $display("case %s: %0d words, %0d flushes, %0d beats", name, in_count, flushes, out_count);
  endtask

  function automatic bit is_flush(int index);
    return index < word_total && words[index][0];
  endfunction

  // Traffic since the last reset
  int  sent = 0;
  int  credited = 0;
  int  flushes_sent = 0;
  int  cur_given = 0;
  int  received = 0;
  bit  sending = 1'b0;
  bit  in_reset = 1'b1;
  int  reset_edges = 0;
  int  since_release = 0;
  longint last_progress = 0;
  longint sent_cycle [InDepth];
  longint credit_cycle [InDepth];

  // Timing policies
  int  gap_percent = 0;
  bit  credit_phases = 1'b0;
  bit  pair_wait = 1'b0;
  int  credit_mode = 0;
  int  credit_mode_left = 0;
  bit  credit_burst = 1'b0;
  int  peak_held = 0;
  bit  idle_for_pair = 1'b0;

  // Reset requests
  bit  reset_request = 1'b0;
  int  reset_left = 1 << 30;

  // Word sender and current credits
  always @(negedge clk) begin
    bit send;

    part_valid = 1'b0;
    part_data = 95'({$urandom, $urandom, $urandom});
    cur_credit = 1'b0;

    if (reset_request) begin
      reset_request = 1'b0;
      rst_n = 1'b0;
      in_reset = 1'b1;
      reset_left = ResetCycles;
    end else if (!rst_n && reset_left <= 0) begin
      sent = 0;
      credited = 0;
      flushes_sent = 0;
      cur_given = 0;
      received = 0;
      rst_n = 1'b1;
      in_reset = 1'b0;
      last_progress = cycle;
    end

    send = sending && rst_n && sent < word_total && sent - credited < PartCredits;
    if (send && gap_percent > 0 && ($urandom % 100) < gap_percent) send = 1'b0;
    // Wait for an idle lane so that the particle and its flush arrive back to back.
    if (send && pair_wait && !words[sent][0] && is_flush(sent + 1) && !idle_for_pair) send = 1'b0;
    if (send) begin
      part_valid = 1'b1;
      part_data = words[sent];
      sent_cycle[sent] = cycle;
      if (words[sent][0]) flushes_sent++;
      sent++;
    end

    if (rst_n && !in_reset && cur_given < FlushBeats * flushes_sent &&
        cur_given - received < CurCredits && credit_allowed()) begin
      cur_credit = 1'b1;
      cur_given++;
    end
  end

  function automatic bit credit_allowed();
    if (!credit_phases) return 1'b1;
    if (credit_mode_left == 0) begin
      credit_mode = $urandom % 4;
      credit_mode_left = 50 + $urandom % 300;
    end
    credit_mode_left--;
    case (credit_mode)
      0: return ($urandom % 100) < 8;
      1: return ($urandom % 100) < 50;
      // Refill only once every credit came back as a beat, so the lane holds all 16.
      2: begin
        if (cur_given == received) credit_burst = 1'b1;
        if (credit_burst && cur_given + 1 - received >= CurCredits) begin
          credit_burst = 1'b0;
          return 1'b1;
        end
        return credit_burst;
      end
      default: return 1'b1;
    endcase
  endfunction

  // Monitors
  always @(posedge clk) begin
    int held;
    real now;

    cycle = cycle + 1;
    // through a variable: Verilator 5.046 takes $realtime as whole ns inside the cast's expression
    now = $realtime;
    last_rise_ps = longint'(now * 1000.0);
    if (!rst_n && reset_left > 0) reset_left = reset_left - 1;

    if (!rst_n) begin
      reset_edges = reset_edges + 1;
      since_release = 0;
      if (reset_edges >= 4) begin
        if (cur_valid) fail("cur_valid high during reset");
        if (part_credit) fail("part_credit high during reset");
        if (lane_ready) fail("lane_ready high during reset");
      end
    end else begin
      reset_edges = 0;
      since_release = since_release + 1;
    end

    if (rst_n && !in_reset) begin
      if (part_credit) begin
        if (credited >= sent - (part_valid ? 1 : 0))
          fail($sformatf("part_credit with no word in the lane (sent %0d, credited %0d)", sent, credited));
        else begin
          credit_cycle[credited] = cycle;
          credited = credited + 1;
          last_progress = cycle;
        end
      end

      if (cur_valid) begin
        if (received >= cur_given - (cur_credit ? 1 : 0))
          fail($sformatf("beat %0d sent without a current credit", received));
        if (received >= beat_total)
          fail($sformatf("beat %0d beyond the %0d expected: %h", received, beat_total, cur_data));
        else if (cur_data !== beats[received])
          fail($sformatf("beat %0d: got %h, expected %h", received, cur_data, beats[received]));
        if (lane_ready) fail($sformatf("lane_ready high with beat %0d", received));
        received = received + 1;
        last_progress = cycle;
      end

      held = cur_given - (cur_credit ? 1 : 0) - received;
      if (held > peak_held) peak_held = held;

      if (since_release <= ClearCycles && lane_ready)
        fail($sformatf("lane_ready high %0d cycles after reset, before the clear", since_release));

      // A particle waiting six edges is in the FIFO, and one that has just left it is in the pipes.
      if (lane_ready) begin
        if (credited < sent && !words[credited][0] && cycle - sent_cycle[credited] >= 6)
          fail($sformatf("lane_ready high with particle %0d waiting", credited));
        if (credited > 0 && !words[credited - 1][0] && cycle - credit_cycle[credited - 1] <= 3)
          fail($sformatf("lane_ready high %0d cycles after particle %0d left the FIFO",
                         cycle - credit_cycle[credited - 1], credited - 1));
      end
    end

    idle_for_pair <= rst_n && !in_reset && lane_ready && credited == sent &&
                     received == FlushBeats * flushes_sent;

    if (cycle - last_progress > StallLimit) begin
      fail($sformatf("watchdog: nothing for %0d cycles (words %0d of %0d sent, %0d credited; beats %0d of %0d, %0d current credits given)",
                     StallLimit, sent, word_total, credited, received, beat_total, cur_given));
      finish_run();
    end
    if (cycle > MaxCycles) begin
      fail("watchdog: run too long");
      finish_run();
    end
  end

  // Sequencing helpers
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // The sender releases the reset and sends the first word at the same falling edge.
  task automatic reset_lane();
    reset_request = 1'b1;
    @(posedge clk);
    while (!rst_n) @(posedge clk);
  endtask

  task automatic wait_lane_ready();
    int waited = 0;
    while (!lane_ready) begin
      @(posedge clk);
      waited++;
      if (waited > ReadyLimit) begin
        fail($sformatf("lane_ready not high %0d cycles after reset", ReadyLimit));
        finish_run();
      end
    end
  endtask

  task automatic wait_done();
    int quiet = 0;
    while (!(sent == word_total && credited == sent && received == beat_total && lane_ready)) begin
      @(posedge clk);
    end
    // Nothing more may come out, and no gated clock may pulse.
    @(negedge clk);
`ifdef CDU_RULES
    cdu_clock_gating::idle = 1'b1;
`endif
    while (quiet < 100) begin
      @(posedge clk);
      quiet++;
      if (!lane_ready) fail("lane_ready fell with no work");
    end
    @(negedge clk);
`ifdef CDU_RULES
    cdu_clock_gating::idle = 1'b0;
`endif
  endtask

  // Cycles per particle from the part_credit returns, over the longest run of particles
  task automatic report_particle_rate();
    int best_start = 0, best_length = 0, start = 0, first, last;
    real rate;

    for (int i = 0; i <= word_total; i++) begin
      if (i == word_total || words[i][0]) begin
        if (i - start > best_length) begin
          best_start = start;
          best_length = i - start;
        end
        start = i + 1;
      end
    end
    if (best_length < 12) begin
      fail($sformatf("longest run of particles is %0d, too short to measure the rate", best_length));
      return;
    end
    first = best_start + 4;
    last = best_start + best_length - 1;
    rate = real'(credit_cycle[last] - credit_cycle[first]) / real'(last - first);
    $display("FIGURE lane_cycles_per_particle %0.2f", rate);
    if (rate > MaxCyclesPerParticle)
      fail($sformatf("%0.2f cycles per particle in one cell, above %0.1f", rate, MaxCyclesPerParticle));
    // Nine planes with no stall, at one plane a cycle or one in two with POINTS_PER_CYCLE 5
    else if (!(rate > 8.82 && rate < 9.18) && !(rate > 17.64 && rate < 18.36))
      fail($sformatf("%0.2f cycles per particle in one cell, neither 9 nor 18", rate));
  endtask

  // Runs
  task automatic run_case(string name);
    add_case(name);
    sending = 1'b1;
    reset_lane();
    wait_done();
  endtask

  task automatic run_credits();
    add_case("basic");
    add_case("same_cell");
    gap_percent = 40;
    credit_phases = 1'b1;
    sending = 1'b1;
    reset_lane();
    wait_done();
    $display("most current credits held: %0d", peak_held);
    if (peak_held != CurCredits) fail($sformatf("the lane never held %0d current credits", CurCredits));
  endtask

  // reset: twice in mid traffic, each time with a word in the first cycle after it
  task automatic run_reset();
    int first_flush = 0;

    add_case("basic");
    while (!words[first_flush][0]) first_flush++;
    sending = 1'b1;
    reset_lane();

    while (sent < first_flush * 3 / 4) @(posedge clk);
    wait_cycles($urandom % 8);
    $display("reset with %0d words sent, %0d credited", sent, credited);
    reset_lane();

    while (received < FlushBeats / 2) @(posedge clk);
    wait_cycles($urandom % 8);
    $display("reset at beat %0d with %0d words sent, %0d credited", received, sent, credited);
    reset_lane();

    wait_done();
  endtask

  initial begin
    wait (options_read);
    void'($urandom(seed));
    wait_cycles(2);
    $display("test %s, seed %0d, period %0.3f ns (%0d ps)", test, seed, period_ns, clk_period_ps);
    if (clk_period_ps < 10) begin
      fail($sformatf("period %0d ps out of range (at least 10 ps)", clk_period_ps));
      finish_run();
    end
    case (test)
      "basic", "faces", "empty_flush": run_case(test);
      "same_cell": begin
        run_case(test);
        report_particle_rate();
      end
      "flush_behind": begin
        // First while the lane clears, then each pair into an idle lane
        run_case(test);
        sending = 1'b0;
        pair_wait = 1'b1;
        reset_lane();
        wait_lane_ready();
        sending = 1'b1;
        wait_done();
      end
      "credits": run_credits();
      "reset": run_reset();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
