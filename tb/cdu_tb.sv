`timescale 1ns/1ps

module cdu_tb;

  localparam int OpDepth = 8192;
  localparam int BeatDepth = 16384;
  localparam int SplitDepth = 17 * 768 + 8;
  localparam int FlushBeats = 384;
  localparam logic [31:0] IdValue = 32'h4344_5501;

  localparam logic [7:0] AddrId = 8'h00;
  localparam logic [7:0] AddrControl = 8'h01;
  localparam logic [7:0] AddrFlush = 8'h02;
  localparam logic [7:0] AddrStatus = 8'h03;
  localparam logic [7:0] AddrDropped = 8'h04;
  localparam logic [7:0] AddrTile = 8'h08;

  localparam int RstCycles = 16;
  localparam int RegRstCycles = 4;
  localparam real RegPeriod = 10.0;
  // Clocks on the 1 ps grid: clk first rises at ClkStartPs, reg_clk at
  // +reg_phase_ps (default RegPhasePs), and reg_clk's period is RegPeriodPs.
  localparam longint ClkStartPs = 300;
  localparam longint RegPeriodPs = 10000;
  localparam longint RegPhasePs = 3700;
  localparam int AckLimit = 300;
  // A STATUS read started this long after rst_n ends must show every lane ready.
  localparam int ReadyCycles = 250;
  // Before this many cycles after rst_n ends, no lane can have finished its clear.
  localparam int ClearCycles = 100;
  localparam longint StallLimit = 20000;
  localparam longint MaxCycles = 3000000;
  localparam real MinPointsPerCycle = 3.0;

  // Ports
  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         p_valid = 1'b0;
  logic         p_ready;
  logic [159:0] p_data = '0;
  logic         c_valid;
  logic         c_ready = 1'b0;
  logic [159:0] c_data;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [16:0]  scan_in = '0;
  logic [16:0]  scan_out;

  cdu dut (
    .clk       (clk),
    .reg_clk   (reg_clk),
    .rst_n     (rst_n),
    .reg_rst_n (reg_rst_n),
    .p_valid   (p_valid),
    .p_ready   (p_ready),
    .p_data    (p_data),
    .c_valid   (c_valid),
    .c_ready   (c_ready),
    .c_data    (c_data),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Run options. +reg_phase_ps=N puts reg_clk's first rising edge at N ps
  // (1 to 10000); clk's first rising edge is at 300 ps.
  real    period_ns = 1.0;
  string  test = "workload";
  int     seed = 1;
  int     reg_phase_ps = int'(RegPhasePs);
  longint clk_period_ps = 1000;
  bit     options_read = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("reg_phase_ps=%d", reg_phase_ps)) reg_phase_ps = int'(RegPhasePs);
    clk_period_ps = longint'(period_ns * 1000.0);
    options_read = 1'b1;
  end

  // Clocks. Edge n of clk is at ClkStartPs + floor(n * period / 2) on the
  // 1 ps grid, so clk rises every period exactly and its average period is the
  // one asked for (an odd period in ps alternates its half periods): at
  // +period_ns=0.833 it runs at 833 ps. reg_clk rises at reg_phase_ps + m * 10 ns.
  // Unless both periods divide evenly, clk passes every phase of reg_clk, and
  // edges of both clocks meet. The bench never drives or samples on its own at
  // an edge (step_off_edges), and counts the offsets of its sweeps in clk
  // cycles from the clk edge that takes a register request (request_edge_ps).
  initial begin
    longint last, next, n;
    wait (options_read);
    #(ClkStartPs / 1000.0);
    last = ClkStartPs;
    clk = 1'b1;
    n = 1;
    forever begin
      next = ClkStartPs + (n * clk_period_ps) / 2;
      #((next - last) / 1000.0);
      last = next;
      clk = ~clk;
      n++;
    end
  end

  initial begin
    longint last, next;
    wait (options_read);
    last = 0;
    next = reg_phase_ps;
    forever begin
      #((next - last) / 1000.0);
      last = next;
      reg_clk = 1'b1;
      next = next + RegPeriodPs / 2;
      #((next - last) / 1000.0);
      last = next;
      reg_clk = 1'b0;
      next = next + RegPeriodPs / 2;
    end
  end

  // Times on the grid, in ps. $realtime goes through a variable: Verilator
  // 5.046 takes it as whole ns inside the cast's expression.
  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  // Whether an edge of clk (of the given period) or of reg_clk (of the
  // given phase) lies at t
  function automatic bit edge_at(longint t, longint period_ps, longint phase_ps);
    longint n;
    if (t >= phase_ps && (t - phase_ps) % (RegPeriodPs / 2) == 0) return 1'b1;
    if (t < ClkStartPs) return 1'b0;
    n = ((t - ClkStartPs) * 2) / period_ps;
    return ClkStartPs + (n * period_ps) / 2 == t || ClkStartPs + ((n + 1) * period_ps) / 2 == t;
  endfunction

  // First rising edge of clk, and first rising or falling edge of reg_clk, after t
  function automatic longint clk_rise_after(longint t);
    if (t < ClkStartPs) return ClkStartPs;
    return ClkStartPs + ((t - ClkStartPs) / clk_period_ps + 1) * clk_period_ps;
  endfunction

  function automatic longint reg_edge_after(longint t, bit falling);
    longint first;
    first = reg_phase_ps + (falling ? RegPeriodPs / 2 : 0);
    if (t < first) return first;
    return first + ((t - first) / RegPeriodPs + 1) * RegPeriodPs;
  endfunction

  // Waits until target_ps (SettleAt), or until the next falling (SettleFall)
  // or rising (SettleRise) edge of reg_clk, or not at all (SettleNow), and
  // then moves on by a picosecond at a time until no edge of either clock is
  // at that instant. A bench thread that an edge woke, or that a delay brought
  // onto one, so drives and samples off the edges and cannot race one, in any
  // simulator. The edges of reg_clk are found from the grid, not awaited as
  // events, so a thread that an edge of clk woke at the same instant as one of
  // reg_clk waits for the same edge in any simulator. The task takes the
  // clocks' settings as arguments.
  localparam int SettleNow = 0;
  localparam int SettleAt = 1;
  localparam int SettleFall = 2;
  localparam int SettleRise = 3;

  task automatic settle(int mode, longint target_ps, longint period_ps, longint phase_ps);
    longint start, t, first;
    real now;
    now = $realtime;
    start = longint'(now * 1000.0);
    t = start;
    if (mode == SettleAt && target_ps > start) t = target_ps;
    if (mode == SettleFall || mode == SettleRise) begin
      first = phase_ps + (mode == SettleFall ? RegPeriodPs / 2 : 0);
      t = start < first ? first : first + ((start - first) / RegPeriodPs + 1) * RegPeriodPs;
    end
    while (edge_at(t, period_ps, phase_ps)) t++;
    if (t > start) #((t - start) / 1000.0);
  endtask

  task automatic step_off_edges();
    settle(SettleNow, 0, clk_period_ps, reg_phase_ps);
  endtask

  task automatic delay_ns(real delay);
    #(delay);
    settle(SettleNow, 0, clk_period_ps, reg_phase_ps);
  endtask

  task automatic wait_until_ps(longint t);
    settle(SettleAt, t, clk_period_ps, reg_phase_ps);
  endtask

  // To just after the next falling (or rising) edge of reg_clk
  task automatic reg_fall();
    settle(SettleFall, 0, clk_period_ps, reg_phase_ps);
  endtask

  task automatic reg_rise();
    settle(SettleRise, 0, clk_period_ps, reg_phase_ps);
  endtask

  // Failure reporting
  int     errors = 0;
  longint cycle = 0;
  longint last_rise_ps = 0;
  longint reg_cycle = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 12) $display("ERROR at %0.1f ns, cycle %0d: %s", $realtime, cycle, message);
    if (errors >= 12) begin
      $display("BENCH FAIL: %0d errors, first shown above", errors);
      $finish;
    end
  endfunction

  task automatic finish_run();
    if (cycle > 1)
      $display("clk: %0d rising edges, %0.3f ps apart on average", cycle,
               real'(last_rise_ps - ClkStartPs) / real'(cycle - 1));
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors, first shown above", errors);
    $finish;
  endtask

  // Case data
  logic [31:0]  cfg [16];
  logic [167:0] ops [OpDepth];
  logic [159:0] file_beats [BeatDepth];
  logic [159:0] split_beats [SplitDepth];
  int           op_total = 0;
  int           file_beat_total = 0;
  int           split_total = 0;

  task automatic load_case(string name, bit with_beats);
    string folder;

    folder = {"tests/cases/top/", name};
    for (int i = 0; i < 16; i++) cfg[i] = '1;
    for (int i = 0; i < OpDepth; i++) ops[i] = '1;
    $readmemh({folder, "_cfg.hex"}, cfg);
    $readmemh({folder, "_in.hex"}, ops);
    if (&cfg[0] || &ops[0] || cfg[0] < 10) begin
      fail($sformatf("case %s could not be read", name));
      finish_run();
    end
    op_total = int'(ops[0]);
    if (op_total < 1 || op_total >= OpDepth) begin
      fail($sformatf("case %s has %0d entries, beyond the bench's buffer", name, op_total));
      finish_run();
    end
    for (int i = 1; i <= op_total; i++)
      if (&ops[i]) fail($sformatf("case %s: input entry %0d missing", name, i));

    file_beat_total = 0;
    if (with_beats) begin
      for (int i = 0; i < BeatDepth; i++) file_beats[i] = '1;
      $readmemh({folder, "_out.hex"}, file_beats);
      file_beat_total = int'(file_beats[0]);
      if (&file_beats[0] || file_beat_total >= BeatDepth) begin
        fail($sformatf("case %s: output file unreadable or too long", name));
        finish_run();
      end
      for (int i = 1; i <= file_beat_total; i++)
        if (&file_beats[i]) fail($sformatf("case %s: output entry %0d missing", name, i));
    end
    $display("case %s: %0d entries, %0d beats, DROPPED %0d, %0d deposited",
             name, op_total, file_beat_total, cfg[9], cfg[10]);
  endtask

  task automatic load_split();
    for (int i = 0; i < SplitDepth; i++) split_beats[i] = '1;
    $readmemh("tests/cases/top/r5_split.hex", split_beats);
    split_total = int'(split_beats[0]);
    if (&split_beats[0] || split_total != 17 * 2 * FlushBeats) begin
      fail("r5_split.hex unreadable or of the wrong length");
      finish_run();
    end
  endtask

  // Geometry, for the figures and to cross-check the case files
  logic [31:0] tile_shadow [8];

  function automatic int particle_lane(logic [159:0] word);
    int tile [3];
    for (int axis = 0; axis < 3; axis++) begin
      int old_position, new_position, mid, t, w_old, w_new;
      old_position = int'(word[24 * axis +: 24]);
      new_position = int'(word[72 + 24 * axis +: 24]);
      mid = (old_position + new_position) >> 1;
      t = ((mid >> 14) * 683) >> 12;
      w_old = old_position + 8192 - t * 6 * 16384;
      w_new = new_position + 8192 - t * 6 * 16384;
      if (w_old < 0 || w_old >= 7 * 16384 || w_new < 0 || w_new >= 7 * 16384) return -1;
      if ((w_old >> 14) - (w_new >> 14) > 1 || (w_new >> 14) - (w_old >> 14) > 1) return -1;
      tile[axis] = t;
    end
    for (int lane = 0; lane < 8; lane++)
      if (tile_shadow[lane][31] && int'(tile_shadow[lane][9:0]) == tile[0] &&
          int'(tile_shadow[lane][19:10]) == tile[1] && int'(tile_shadow[lane][29:20]) == tile[2])
        return lane;
    return -1;
  endfunction

  function automatic logic [159:0] empty_beat(int lane, int index, bit last_lane);
    logic [159:0] beat;
    beat = '0;
    beat[129:128] = 2'(index / 128);
    beat[132:130] = 3'((index / 16) % 8);
    beat[136:135] = 2'((index / 4) % 4);
    beat[134:133] = 2'(index % 4);
    beat[139:137] = 3'(lane);
    beat[140] = index == FlushBeats - 1;
    beat[141] = last_lane && index == FlushBeats - 1;
    return beat;
  endfunction

  // Particle port
  logic [159:0] feed [OpDepth];
  int     feed_count = 0;
  int     feed_limit = 0;
  int     presented = -1;
  int     accepted = 0;
  bit     feed_on = 1'b0;
  int     p_gap_percent = 0;
  real    accept_time [OpDepth];
  longint accept_cycle [OpDepth];
  longint last_progress = 0;

  // Resets, released by the particle driver so that a word can follow in the same cycle
  bit rst_release_request = 1'b0;
  bit feed_at_release = 1'b0;
  bit clk_started = 1'b0;
  bit reg_started = 1'b0;
  int rst_low_edges = 0;
  int rst_high_edges = 1 << 20;
  int reg_rst_low_edges = 0;
  int reg_rst_high_edges = 1 << 20;

  always @(negedge clk) begin
    if (rst_release_request) begin
      rst_release_request = 1'b0;
      rst_n = 1'b1;
      if (feed_at_release) feed_on = 1'b1;
      feed_at_release = 1'b0;
    end

    if (p_valid && presented == accepted && feed_on) begin
      // hold until the transfer
    end else if (feed_on && accepted < feed_limit && accepted < feed_count &&
                 !(p_gap_percent > 0 && ($urandom % 100) < p_gap_percent)) begin
      p_valid = 1'b1;
      p_data = feed[accepted];
      presented = accepted;
    end else begin
      p_valid = 1'b0;
      p_data = {$urandom, $urandom, $urandom, $urandom, $urandom};
      presented = -1;
    end
  end

  // Current port: ready (0), random (1), driven by the run (3) or toggling (4)
  localparam int ReadyByRun = 3;
  localparam int ReadyToggle = 4;
  int  c_ready_mode = 0;
  int  c_ready_left = 0;
  int  c_ready_kind = 0;
  int  c_ready_step = 0;
  localparam bit [9:0] ReadyPattern = 10'b1110010110;

  always @(negedge clk) begin
    case (c_ready_mode)
      0: c_ready = 1'b1;
      ReadyByRun: ;
      ReadyToggle: c_ready = !c_ready;
      default: begin
        if (c_ready_left == 0) begin
          c_ready_kind = $urandom % 5;
          c_ready_left = c_ready_kind == 4 ? 10 : 8 + $urandom % 60;
          c_ready_step = 0;
        end
        c_ready_left--;
        case (c_ready_kind)
          0: c_ready = 1'b0;
          1: c_ready = 1'b1;
          2: c_ready = ($urandom % 4) == 0;
          3: c_ready = ($urandom % 2) == 0;
          default: begin
            c_ready = ReadyPattern[c_ready_step];
            c_ready_step++;
          end
        endcase
      end
    endcase
  end

  // Beat checking: against a list, captured, or by address alone
  localparam int BeatExpect = 0;
  localparam int BeatCapture = 1;
  localparam int BeatShape = 2;
  int           beat_mode = BeatExpect;
  logic [159:0] expect_beats [BeatDepth];
  int           expect_total = 0;
  int           beat_index = 0;
  logic [159:0] capture [2 * FlushBeats];
  int           capture_count = 0;
  int           shape_lanes [$];
  bit           shape_last [$];
  int           shape_index = 0;

  task automatic expect_clear();
    expect_total = 0;
    beat_index = 0;
  endtask

  task automatic expect_empty_flush(logic [7:0] mask);
    int last = 0;
    for (int lane = 0; lane < 8; lane++) if (mask[lane]) last = lane;
    for (int lane = 0; lane < 8; lane++)
      if (mask[lane])
        for (int i = 0; i < FlushBeats; i++) begin
          expect_beats[expect_total] = empty_beat(lane, i, lane == last);
          expect_total++;
        end
  endtask

  task automatic expect_file();
    for (int i = 1; i <= file_beat_total; i++) begin
      expect_beats[expect_total] = file_beats[i];
      expect_total++;
    end
  endtask

  function automatic void shape_flush(logic [7:0] mask);
    int last = 0;
    for (int lane = 0; lane < 8; lane++) if (mask[lane]) last = lane;
    for (int lane = 0; lane < 8; lane++)
      if (mask[lane]) begin
        shape_lanes.push_back(lane);
        shape_last.push_back(lane == last);
      end
  endfunction

  function automatic void check_beat(logic [159:0] beat);
    logic [159:0] expected;
    case (beat_mode)
      BeatExpect: begin
        if (beat_index >= expect_total)
          fail($sformatf("beat %0d beyond the %0d expected: %h", beat_index, expect_total, beat));
        else if (beat !== expect_beats[beat_index])
          fail($sformatf("beat %0d: got %h, expected %h", beat_index, beat, expect_beats[beat_index]));
        beat_index++;
      end
      BeatCapture: begin
        if (capture_count >= 2 * FlushBeats) fail($sformatf("beat beyond two flushes: %h", beat));
        else capture[capture_count] = beat;
        capture_count++;
      end
      default: begin
        if (shape_lanes.size() == 0) fail($sformatf("beat with no flush running: %h", beat));
        else begin
          expected = empty_beat(shape_lanes[0], shape_index, shape_last[0]);
          if (beat[159:128] !== expected[159:128])
            fail($sformatf("beat %0d of lane %0d: address %h, expected %h",
                           shape_index, shape_lanes[0], beat[159:128], expected[159:128]));
          shape_index++;
          if (shape_index == FlushBeats) begin
            shape_index = 0;
            void'(shape_lanes.pop_front());
            void'(shape_last.pop_front());
          end
        end
      end
    endcase
  endfunction

  // Port record of the current-port runs. While it is on, a beat shown once
  // every expected beat is taken fails, and each transfer is kept.
  bit           port_record = 1'b0;
  longint       transfer_cycle [$];
  logic [159:0] transfer_beat [$];

  // Monitors on clk
  bit enable_may_be_on = 1'b0;

  always @(posedge clk) begin
    cycle = cycle + 1;
    last_rise_ps = now_ps();

    if (!rst_n) begin
      rst_low_edges = rst_low_edges + 1;
      rst_high_edges = 0;
      if (rst_low_edges >= 4) clk_started = 1'b1;
      // The flush in progress is gone once the reset has reached the port.
      if (rst_low_edges == 4) begin
        shape_lanes.delete();
        shape_last.delete();
        shape_index = 0;
      end
    end else begin
      rst_low_edges = 0;
      rst_high_edges = rst_high_edges + 1;
    end

    if (clk_started) clk_checks();
  end

  task automatic clk_checks();
    if (p_valid && p_ready) begin
      if (presented != accepted) fail("particle transfer of a word the bench did not present");
      accept_time[accepted] = $realtime;
      accept_cycle[accepted] = cycle;
      accepted = accepted + 1;
      last_progress = cycle;
    end
    if (port_record && c_valid && beat_mode == BeatExpect && beat_index >= expect_total)
      fail($sformatf("beat shown with every expected beat taken (%0d): %h", expect_total, c_data));
    if (c_valid && c_ready) begin
      if (port_record) begin
        transfer_cycle.push_back(cycle);
        transfer_beat.push_back(c_data);
      end
      check_beat(c_data);
      last_progress = cycle;
    end

    if (p_ready && !enable_may_be_on && (rst_n || rst_low_edges >= 4))
      fail("p_ready high while CONTROL.ENABLE is 0");
  endtask

  always @(posedge clk) begin
    if (cycle - last_progress > StallLimit) begin
      fail($sformatf("watchdog: no particle, beat or register access for %0d cycles (accepted %0d of %0d, beat %0d of %0d)",
                     StallLimit, accepted, feed_limit, beat_index, expect_total));
      finish_run();
    end
    if (cycle > MaxCycles) begin
      fail("watchdog: run too long");
      finish_run();
    end
  end

  // Ports in reset: from the edge that sees the synchronized reset until the synchronizer releases
  wire rst_window = (!rst_n && rst_low_edges >= 4) || (rst_n && rst_high_edges <= 3);
  wire rst_quiet = rst_n && rst_high_edges > 4;

  property ports_idle_in_reset;
    @(posedge clk) clk_started && rst_window |-> !p_ready && !c_valid;
  endproperty
  assert property (ports_idle_in_reset)
    else fail($sformatf("p_ready %b, c_valid %b during rst_n", p_ready, c_valid));

  property beat_held;
    @(posedge clk) disable iff (!rst_quiet || !clk_started) c_valid && !c_ready |=> c_valid && $stable(c_data);
  endproperty
  assert property (beat_held) else fail("c_valid or c_data changed while c_ready was low");

  // Monitors on reg_clk
  bit     req_pending = 1'b0;
  bit     read_pending = 1'b0;
  real    req_rise_time = 0.0;
  real    ack_rise_time = 0.0;
  longint ack_fall_ps = 0;
  logic [31:0] ack_rdata = '0;

  always @(posedge reg_clk) begin
    reg_cycle = reg_cycle + 1;
    if (!reg_rst_n) begin
      reg_rst_low_edges = reg_rst_low_edges + 1;
      reg_rst_high_edges = 0;
      if (reg_rst_low_edges >= 4) reg_started = 1'b1;
      if (reg_rst_low_edges >= 4 && reg_ack) fail("reg_ack high during reg_rst_n");
    end else begin
      reg_rst_low_edges = 0;
      reg_rst_high_edges = reg_rst_high_edges + 1;
      if (reg_started && reg_rst_high_edges <= 3 && reg_ack) fail("reg_ack high as reg_rst_n ends");
    end
    if (reg_started && reg_ack && read_pending && reg_rdata !== ack_rdata && reg_rst_n)
      fail($sformatf("reg_rdata changed from %h to %h while reg_ack was high", ack_rdata, reg_rdata));
  end

  // reg_ack changes at a rising edge of reg_clk. A particle accepted at a clk
  // edge at the same instant counts as accepted neither before nor after it.
  always @(posedge reg_ack) begin
    ack_rise_time = $realtime;
    ack_rdata = reg_rdata;
    // A register access is progress for the watchdog, which counts clk cycles:
    // the runs of register accesses alone take more of them at a shorter period.
    last_progress = cycle;
    // An access that reg_rst_n abandoned may still be acknowledged before the reset takes hold.
    if (reg_started && !req_pending && reg_rst_n)
      fail($sformatf("reg_ack rose with no request (reg_rst_n %b, %0d edges low, %0d high)",
                     reg_rst_n, reg_rst_low_edges, reg_rst_high_edges));
    req_pending = 1'b0;
  end

  always @(negedge reg_ack) begin
    ack_fall_ps = now_ps();
    if (reg_started && reg_req && reg_rst_n && rst_quiet) fail("reg_ack fell while reg_req was still high");
  end

  // Register access: the requester holds the request until reg_ack, and is itself reset by reg_rst_n.
  bit abandon_on_reg_reset = 1'b1;

  // The bench drives the register port just after a falling edge of reg_clk
  // (reg_fall), and never at an edge of clk.
  task automatic reg_start(bit write, logic [7:0] address, logic [31:0] data);
    step_off_edges();
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    req_pending = 1'b1;
    read_pending = !write;
    req_rise_time = $realtime;
    if (write && address == AddrControl && data[0]) enable_may_be_on = 1'b1;
    if (write && address == AddrFlush && data[7:0] != 0 && beat_mode == BeatShape) shape_flush(data[7:0]);
    if (write && address >= AddrTile && address < AddrTile + 8) tile_shadow[address - AddrTile] = data;
  endtask

  // With reg_req low the payload names a real register, so that a payload taken late shows.
  task automatic reg_drop();
    step_off_edges();
    reg_req = 1'b0;
    reg_write = 1'b1;
    case ($urandom % 3)
      0: reg_addr = AddrControl;
      1: reg_addr = AddrDropped;
      default: reg_addr = AddrTile + 8'($urandom % 8);
    endcase
    reg_wdata = $urandom;
  endtask

  // Returns 0 when reg_rst_n ended the access.
  task automatic reg_finish(output logic [31:0] data, output bit done);
    int waited = 0;
    done = 1'b0;
    data = '0;
    forever begin
      reg_fall();
      if (!reg_rst_n && abandon_on_reg_reset) begin
        reg_drop();
        req_pending = 1'b0;
        read_pending = 1'b0;
        while (!reg_rst_n) reg_fall();
        return;
      end
      if (reg_ack) break;
      waited++;
      if (waited > AckLimit) begin
        fail($sformatf("no reg_ack within %0d reg_clk cycles (address %h)", AckLimit, reg_addr));
        finish_run();
      end
    end
    data = reg_rdata;
    if (reg_write && reg_addr == AddrControl && !reg_wdata[0]) enable_may_be_on = 1'b0;
    // The request may stay up for a while after reg_ack, which must hold
    // meanwhile. The payload is free once reg_ack is 1.
    repeat ($urandom % 4) begin
      reg_write = 1'b1;
      reg_addr = AddrTile + 8'($urandom % 8);
      reg_wdata = $urandom;
      reg_fall();
      if (!reg_rst_n || !reg_ack) break;
    end
    reg_drop();
    waited = 0;
    while (reg_ack) begin
      reg_fall();
      waited++;
      if (waited > AckLimit) begin
        fail("reg_ack stayed high after reg_req fell");
        finish_run();
      end
    end
    read_pending = 1'b0;
    done = 1'b1;
  endtask

  task automatic reg_wait_idle();
    reg_fall();
    while (reg_ack || !reg_rst_n) reg_fall();
  endtask

  task automatic reg_access(bit write, logic [7:0] address, logic [31:0] data_in, output logic [31:0] data_out);
    bit done;
    reg_wait_idle();
    reg_start(write, address, data_in);
    reg_finish(data_out, done);
    if (!done) fail($sformatf("access to %h ended by reg_rst_n", address));
  endtask

  task automatic reg_wr(logic [7:0] address, logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_rd(logic [7:0] address, output logic [31:0] data);
    reg_access(1'b0, address, '0, data);
  endtask

  task automatic expect_reg(logic [7:0] address, logic [31:0] mask, logic [31:0] expected, string what);
    logic [31:0] value;
    reg_rd(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, value, expected, mask));
  endtask

  // Where a request is taken into clk. The bench's model of the crossing of
  // the register port (interface specification, "Register handshake"): a
  // request raised just after a falling edge of reg_clk is held at the next
  // rising edge of reg_clk, the first flop of the synchronizer takes it at the
  // first rising edge of clk after that (an edge at the same instant still
  // sees the old value, as every flop in a simulation does), and the second
  // flop at the next one. Offsets of the sweeps count clk cycles from that
  // second edge, so they mean the same at any period and phase.
  function automatic longint request_edge_ps(longint fall_ps);
    return clk_rise_after(clk_rise_after(fall_ps + RegPeriodPs / 2));
  endfunction

  // The model holds only for a request raised once the acknowledge of the
  // access before has come back through both synchronizers: the clk side
  // drops it within three clk cycles after reg_ack falls, and the reg_clk
  // side passes the fall at its second rising edge after that. Returns the
  // first falling edge of reg_clk after not_before_ps at which a request may
  // rise.
  function automatic longint request_fall_ps(longint not_before_ps);
    longint held_min, fall;
    held_min = reg_edge_after(ack_fall_ps + 3 * clk_period_ps, 1'b0) + 2 * RegPeriodPs;
    fall = reg_edge_after(not_before_ps, 1'b1);
    while (fall + RegPeriodPs / 2 < held_min) fall = fall + RegPeriodPs;
    return fall;
  endfunction

  // An access whose request is raised just after the second falling edge of
  // reg_clk from now or later, as the model needs, with the particles up to
  // feed_count released so that the first of them is presented at the falling
  // edge of clk before the rising edge `offset` clk cycles after the edge that
  // takes the request (before it for a negative offset). The port accepts it at
  // that rising edge while p_ready is 1. Returns that edge's time.
  task automatic access_with_release(bit write, logic [7:0] address, logic [31:0] data, int offset,
                                     output logic [31:0] value, output bit done, output longint accept_ps);
    longint fall, release_ps;
    fall = request_fall_ps(reg_edge_after(now_ps(), 1'b1));
    while (request_edge_ps(fall) + (offset - 1) * clk_period_ps <= now_ps()) fall = fall + RegPeriodPs;
    accept_ps = request_edge_ps(fall) + offset * clk_period_ps;
    release_ps = accept_ps - clk_period_ps;
    fork
      begin
        wait_until_ps(release_ps);
        feed_limit = feed_count;
      end
      begin
        wait_until_ps(fall);
        reg_start(write, address, data);
        reg_finish(value, done);
      end
    join
  endtask

  // The particle of feed entry index must have been accepted where it was placed.
  function automatic void check_placed(int index, longint accept_ps, string what);
    if (index >= accepted)
      fail($sformatf("%s: particle %0d not accepted yet", what, index));
    else if (longint'(accept_time[index] * 1000.0) != accept_ps)
      fail($sformatf("%s: particle accepted at %0.3f ns, not at %0.3f ns where it was placed",
                     what, accept_time[index], accept_ps / 1000.0));
  endfunction

  // Resets. rst_n and reg_rst_n change off the edges of both clocks.
  task automatic assert_rst();
    step_off_edges();
    rst_n = 1'b0;
    // A held write of ENABLE may still be performed after the reset.
    enable_may_be_on = reg_req && reg_write && reg_addr == AddrControl && reg_wdata[0];
    for (int lane = 0; lane < 8; lane++) tile_shadow[lane][31] = 1'b0;
  endtask

  // Holds rst_n for its minimum, then releases it at a falling edge of clk.
  task automatic hold_rst();
    while (rst_low_edges < RstCycles) @(posedge clk);
    rst_release_request = 1'b1;
    @(posedge clk);
  endtask

  task automatic set_reg_rst(bit level);
    step_off_edges();
    reg_rst_n = level;
  endtask

  task automatic reset_both();
    step_off_edges();
    feed_on = 1'b0;
    assert_rst();
    set_reg_rst(1'b0);
    reg_drop();
    repeat (RegRstCycles + 1) reg_rise();
    hold_rst();
    reg_fall();
    set_reg_rst(1'b1);
    shape_lanes.delete();
    shape_last.delete();
    shape_index = 0;
    expect_clear();
  endtask

  task automatic restart_feed();
    feed_count = 0;
    feed_limit = 0;
    accepted = 0;
    presented = -1;
  endtask

  // Configuration and file-driven traffic
  task automatic configure(bit enable);
    for (int lane = 0; lane < 8; lane++) reg_wr(AddrTile + 8'(lane), cfg[1 + lane]);
    if (enable) reg_wr(AddrControl, 32'h1);
  endtask

  task automatic wait_flush_idle();
    logic [31:0] value;
    int polls = 0;
    forever begin
      reg_rd(AddrFlush, value);
      if (!value[31]) break;
      polls++;
      if (polls > 2000) begin
        fail("FLUSH.BUSY stays high");
        finish_run();
      end
      repeat (4) reg_rise();
    end
  endtask

  task automatic wait_beats(int count);
    while (beat_index < count) @(posedge clk);
  endtask

  // Particles and FLUSH writes in file order, from entry first_op on. Returns
  // early once stop_particle particles are accepted or stop_beat beats checked.
  int stop_particle = -1;
  int stop_beat = -1;
  int beats_before_flush = 0;
  bit busy_checks = 1'b0;
  logic [7:0] last_mask = '0;

  function automatic bit stop_now();
    return (stop_particle >= 0 && accepted >= stop_particle) || (stop_beat >= 0 && beat_index >= stop_beat);
  endfunction

  task automatic run_ops(int first_op, output bit stopped);
    logic [7:0] mask;
    stopped = 1'b0;
    for (int i = first_op; i <= op_total; i++) begin
      if (ops[i][167:160] == 8'h00) begin
        feed[feed_count] = ops[i][159:0];
        feed_count++;
        feed_limit = feed_count;
        feed_on = 1'b1;
        continue;
      end
      while (accepted < feed_count || beat_index < beats_before_flush) begin
        @(posedge clk);
        if (stop_now()) begin
          stopped = 1'b1;
          return;
        end
      end
      wait_flush_idle();
      mask = ops[i][7:0];
      if (busy_checks) c_ready_mode = 1;
      reg_wr(AddrFlush, {24'h0, mask});
      last_mask = mask;
      beats_before_flush += FlushBeats * $countones(mask);
      if (busy_checks) check_while_busy(mask);
    end
    while (accepted < feed_count || beat_index < beats_before_flush) begin
      @(posedge clk);
      if (stop_now()) begin
        stopped = 1'b1;
        return;
      end
    end
    wait_flush_idle();
  endtask

  // While busy: readback, status, and two writes that must be ignored
  task automatic check_while_busy(logic [7:0] mask);
    expect_reg(AddrFlush, 32'h8000_00ff, {1'b1, 23'h0, mask}, "FLUSH while busy");
    expect_reg(AddrStatus, 32'h100, 32'h100, "STATUS flush busy");
    reg_wr(AddrFlush, {24'h0, ~mask});
    reg_wr(AddrFlush, 32'h0);
    expect_reg(AddrFlush, 32'h8000_00ff, {1'b1, 23'h0, mask}, "FLUSH after writes while busy");
    if (beat_index >= beats_before_flush) fail("flush ended before the writes while busy were checked");
  endtask

  task automatic check_totals();
    int deposited = 0, particles = 0;

    for (int i = 1; i <= op_total; i++)
      if (ops[i][167:160] == 8'h00) begin
        particles++;
        if (particle_lane(ops[i][159:0]) >= 0) deposited++;
      end
    if (deposited != int'(cfg[10]) || particles - deposited != int'(cfg[9]))
      fail($sformatf("bench geometry gives %0d of %0d particles deposited, the case file %0d deposited and %0d dropped",
                     deposited, particles, cfg[10], cfg[9]));
    if (beat_index != expect_total) fail($sformatf("%0d beats of %0d", beat_index, expect_total));
    expect_reg(AddrDropped, '1, cfg[9], "DROPPED after the case");
    expect_reg(AddrFlush, 32'h8000_00ff, {24'h0, last_mask}, "FLUSH after the case");
    expect_reg(AddrStatus, 32'h3ff, 32'h2ff, "STATUS after the case");
  endtask

  // Points per cycle over the longest run of particles, skipping its start and end
  task automatic report_rate(string figure, bit per_lane_busy);
    int best_start = 0, best_length = 0, start = 0, particle = 0, deposited = 0, first, last;
    int particle_op [OpDepth];
    real points;

    for (int i = 1; i <= op_total + 1; i++) begin
      if (i > op_total || ops[i][167:160] != 8'h00) begin
        if (particle - start > best_length) begin
          best_start = start;
          best_length = particle - start;
        end
        start = particle;
      end else begin
        particle_op[particle] = i;
        particle++;
      end
    end
    if (best_length < 200) begin
      fail($sformatf("longest run of particles is %0d, too short for a steady state", best_length));
      return;
    end
    first = best_start + 64;
    last = best_start + best_length - 8;
    for (int i = first + 1; i <= last; i++)
      if (particle_lane(ops[particle_op[i]][159:0]) >= 0) deposited++;
    points = 81.0 * deposited / (real'(accept_cycle[last] - accept_cycle[first]));
    $display("particles %0d to %0d: %0d deposited in %0d cycles", first, last, deposited,
             accept_cycle[last] - accept_cycle[first]);
    $display("FIGURE %s %0.3f", figure, points / 8.0);
    if (per_lane_busy) $display("FIGURE sorted_busy_lane_points_per_cycle %0.3f", points);
    if (!per_lane_busy && points / 8.0 < MinPointsPerCycle)
      fail($sformatf("%0.3f points per cycle per lane, below %0.1f", points / 8.0, MinPointsPerCycle));
    // Full rate is one plane a cycle, or one in two with POINTS_PER_CYCLE 5.
    if (!per_lane_busy && !(points / 8.0 > 8.82 && points / 8.0 < 9.18) &&
        !(points / 8.0 > 4.41 && points / 8.0 < 4.59))
      fail($sformatf("%0.3f points per cycle per lane with every lane busy, neither 9 nor 4.5", points / 8.0));
  endtask

  // Every tile must read zero after its flush.
  task automatic flush_empty_again();
    expect_empty_flush(8'hff);
    reg_wr(AddrFlush, 32'hff);
    last_mask = 8'hff;
    wait_beats(expect_total);
    wait_flush_idle();
    expect_reg(AddrStatus, 32'h3ff, 32'h2ff, "STATUS after the second flush");
  endtask

  // Within a run of particles to one lane the link carries one particle per
  // particle time of the lane: 9 cycles, or 18 with POINTS_PER_CYCLE 5.
  task automatic check_run_intervals();
    int start = 0, particle = 0, runs = 0;
    int lanes [OpDepth];
    real interval;

    for (int i = 1; i <= op_total; i++)
      if (ops[i][167:160] == 8'h00) begin
        lanes[particle] = particle_lane(ops[i][159:0]);
        particle++;
      end
    for (int i = 1; i <= particle; i++) begin
      if (i < particle && lanes[i] == lanes[start]) continue;
      if (i - start >= 40 && lanes[start] >= 0) begin
        interval = real'(accept_cycle[i - 5] - accept_cycle[start + 12]) / real'(i - 17 - start);
        $display("lane %0d, particles %0d to %0d: %0.2f cycles per particle", lanes[start], start, i - 1, interval);
        if (!(interval > 8.82 && interval < 9.18) && !(interval > 17.64 && interval < 18.36))
          fail($sformatf("lane %0d takes %0.2f cycles per particle in a sorted run", lanes[start], interval));
        runs++;
      end
      start = i;
    end
    if (runs == 0) fail("no run of 40 particles to one lane");
  endtask

  task automatic run_file(string name, int ready_mode);
    bit stopped;
    load_case(name, 1'b1);
    reset_both();
    restart_feed();
    expect_file();
    beat_mode = BeatExpect;
    c_ready_mode = ready_mode;
    configure(1'b1);
    beats_before_flush = 0;
    run_ops(1, stopped);
    check_totals();
  endtask

  // Register map checks from reset values
  task automatic check_reset_values(string when, bit flush_too);
    expect_reg(AddrId, '1, IdValue, {"ID ", when});
    expect_reg(AddrControl, '1, 32'h0, {"CONTROL ", when});
    for (int lane = 0; lane < 8; lane++)
      expect_reg(AddrTile + 8'(lane), 32'h8000_0000, 32'h0, $sformatf("TILE%0d valid %s", lane, when));
    expect_reg(AddrDropped, '1, 32'h0, {"DROPPED ", when});
    if (flush_too) begin
      expect_reg(AddrFlush, 32'h8000_0000, 32'h0, {"FLUSH.BUSY ", when});
      expect_reg(AddrStatus, 32'h300, 32'h200, {"STATUS ", when});
    end
  endtask

  task automatic check_register_map();
    for (int address = 5; address < 8; address++) begin
      reg_wr(8'(address), 32'hffff_ffff);
      expect_reg(8'(address), '1, 32'h0, "unlisted address");
    end
    reg_wr(8'h10, 32'hffff_ffff);
    expect_reg(8'h10, '1, 32'h0, "unlisted address");
    reg_wr(8'hff, 32'hffff_ffff);
    expect_reg(8'hff, '1, 32'h0, "unlisted address");
    reg_wr(AddrId, 32'h0);
    expect_reg(AddrId, '1, IdValue, "ID after a write");
    reg_wr(AddrStatus, 32'hffff_ffff);
    expect_reg(AddrStatus, 32'h300, 32'h200, "STATUS after a write");
    reg_wr(AddrControl, 32'hffff_fffe);
    expect_reg(AddrControl, '1, 32'h0, "CONTROL after writing ones but ENABLE");
    for (int lane = 0; lane < 8; lane++) begin
      reg_wr(AddrTile + 8'(lane), 32'h7fff_ffff);
      expect_reg(AddrTile + 8'(lane), '1, 32'h3fff_ffff, $sformatf("TILE%0d fields", lane));
    end
    reg_wr(AddrTile + 8'd3, 32'hffff_ffff);
    expect_reg(AddrTile + 8'd3, '1, 32'hbfff_ffff, "TILE3 with VALID");
    reg_wr(AddrTile + 8'd3, 32'h0);
    expect_reg(AddrTile + 8'd3, '1, 32'h0, "TILE3 cleared");
    reg_wr(AddrDropped, 32'h1234_5678);
    expect_reg(AddrDropped, '1, 32'h0, "DROPPED after a write");
    reg_wr(AddrFlush, 32'h0);
    expect_reg(AddrFlush, 32'h8000_0000, 32'h0, "FLUSH with a zero mask");
  endtask

  // match: R11 and the register map; random c_ready for R1 and R15
  task automatic run_match();
    logic [31:0] value;
    bit stopped, done;

    load_case("match", 1'b1);
    if (ops[1][167:160] != 8'h00) fail("match must start with a particle");
    restart_feed();

    // Both resets end together, with a particle and a read in their first cycle.
    feed[0] = ops[1][159:0];
    feed_count = 1;
    feed_limit = 1;
    assert_rst();
    set_reg_rst(1'b0);
    repeat (RegRstCycles + 1) reg_rise();
    while (rst_low_edges < RstCycles) @(posedge clk);
    reg_fall();
    feed_at_release = 1'b1;
    rst_release_request = 1'b1;
    set_reg_rst(1'b1);
    reg_start(1'b0, AddrId, '0);
    reg_finish(value, done);
    if (value !== IdValue) fail($sformatf("ID read in the first cycle after reset: %h", value));

    check_reset_values("after reset", 1'b1);
    check_register_map();

    // The first particle has waited at the port since the first cycle.
    if (accepted != 0) fail("particle accepted before CONTROL.ENABLE");
    expect_clear();
    expect_file();
    beat_mode = BeatExpect;
    configure(1'b1);
    expect_reg(AddrControl, '1, 32'h1, "CONTROL after enable");

    c_ready_mode = 0;
    beats_before_flush = 0;
    busy_checks = 1'b1;
    run_ops(2, stopped);
    busy_checks = 1'b0;
    c_ready_mode = 0;

    // A zero mask when idle is ignored too.
    reg_wr(AddrFlush, 32'h0);
    repeat (200) @(posedge clk);
    expect_reg(AddrFlush, 32'h8000_00ff, {24'h0, last_mask}, "FLUSH after a zero mask");
    check_totals();
    expect_reg(AddrControl, '1, 32'h1, "CONTROL at the end");
    expect_reg(AddrId, '1, IdValue, "ID at the end");
    reg_wr(AddrDropped, 32'h0);
    expect_reg(AddrDropped, '1, 32'h0, "DROPPED after clearing");
  endtask

  // r5: FLUSH raised at each offset of a burst to one lane. The split table
  // is for lane 2; its sums hold for any lane that owns the burst's tile.
  logic [159:0] burst [16];

  task automatic r5_burst(int lane, int offset, int fillers);
    int base, k_min, k_max, found;
    bit done, matched_first;
    logic [31:0] value;
    logic [159:0] expected;
    string matching;

    capture_count = 0;

    // Zero charge deposits nothing, and moves the lane's FIFO pointers.
    for (int i = 0; i < fillers; i++) begin
      feed[feed_count] = {16'h0, burst[0][143:0]};
      feed_count++;
    end
    feed_limit = feed_count;
    while (accepted < feed_count) @(posedge clk);

    base = feed_count;
    for (int i = 0; i < 16; i++) feed[base + i] = burst[i];
    feed_count = base + 16;

    // Offsets 0 to 7 present the burst's first particle so that it is taken
    // 6 + offset clk cycles before the edge that takes the FLUSH request into
    // clk (request_edge_ps), at any period and phase; at 1.0 ns and the
    // default phase that is offset + 0.5 cycles before reg_req rises. Later
    // offsets raise the request once that many particles are in.
    if (offset < 8) begin
      longint first_accept_ps;
      access_with_release(1'b1, AddrFlush, 32'(1 << lane), -6 - offset, value, done, first_accept_ps);
      check_placed(base, first_accept_ps, $sformatf("lane %0d offset %0d, first of the burst", lane, offset));
    end else begin
      feed_limit = feed_count;
      reg_fall();
      while (accepted - base < offset) reg_fall();
      reg_start(1'b1, AddrFlush, 32'(1 << lane));
      reg_finish(value, done);
    end

    k_min = 0;
    k_max = 0;
    for (int i = 0; i < 16; i++) begin
      if (base + i < accepted && accept_time[base + i] < req_rise_time) k_min++;
      if (base + i < accepted && accept_time[base + i] <= ack_rise_time) k_max++;
    end

    while (accepted < feed_count) @(posedge clk);
    while (capture_count < FlushBeats) @(posedge clk);
    wait_flush_idle();
    reg_wr(AddrFlush, 32'(1 << lane));
    while (capture_count < 2 * FlushBeats) @(posedge clk);
    wait_flush_idle();

    found = -1;
    matching = "";
    for (int k = 0; k <= 16; k++) begin
      matched_first = 1'b1;
      for (int i = 0; i < FlushBeats; i++) begin
        expected = split_beats[1 + k * 2 * FlushBeats + i];
        expected[139:137] = 3'(lane);
        if (capture[i] !== expected) matched_first = 1'b0;
      end
      if (!matched_first) continue;
      matching = {matching, $sformatf(" %0d", k)};
      if (k < k_min || k > k_max) continue;
      found = k;
      for (int i = 0; i < FlushBeats; i++) begin
        expected = split_beats[1 + k * 2 * FlushBeats + FlushBeats + i];
        expected[139:137] = 3'(lane);
        if (capture[FlushBeats + i] !== expected) found = -2;
      end
      if (found == k) break;
    end
    $display("lane %0d, offset %0d, %0d before: reg_req after %0d particles, reg_ack after %0d, first flush holds k =%s",
             lane, offset, fillers, k_min, k_max, matching);
    if (found == -1)
      fail($sformatf("lane %0d offset %0d: first flush matches no split with %0d <= k <= %0d", lane, offset, k_min, k_max));
    else if (found == -2)
      fail($sformatf("lane %0d offset %0d: second flush is not the remainder of the first", lane, offset));
  endtask

  task automatic run_r5();
    load_case("r5", 1'b0);
    load_split();
    for (int i = 0; i < 16; i++) begin
      if (ops[i + 1][167:160] != 8'h00) fail("r5 must hold 16 particles");
      burst[i] = ops[i + 1][159:0];
    end
    reset_both();
    restart_feed();
    configure(1'b1);
    c_ready_mode = 0;
    beat_mode = BeatCapture;
    feed_on = 1'b1;

    for (int offset = 0; offset < 16; offset++) r5_burst(2, offset, 0);
    expect_reg(AddrDropped, '1, 32'h0, "DROPPED after the bursts to lane 2");

    // Every lane, at each alignment of its FIFO while the burst waits behind a flush
    for (int lane = 0; lane < 8; lane++) begin
      for (int other = 0; other < 8; other++)
        reg_wr(AddrTile + 8'(other), other == lane ? cfg[3] : 32'h0);
      for (int fillers = 0; fillers < 4; fillers++) r5_burst(lane, (lane + fillers) % 6, fillers);
    end
    expect_reg(AddrDropped, '1, 32'h0, "DROPPED after the bursts");
  endtask

  // rst: rst_n alone in mid traffic, twice. The first particle waits at the
  // port from the first cycle after each reset.
  task automatic reset_with_traffic();
    feed_on = 1'b0;
    assert_rst();
    // The port may still take the word it holds until the reset reaches it.
    while (rst_low_edges < 4) @(posedge clk);
    @(negedge clk);
    step_off_edges();
    restart_feed();
    feed[0] = ops[1][159:0];
    feed_count = 1;
    feed_limit = 1;
    feed_at_release = 1'b1;
    hold_rst();
  endtask

  task automatic run_rst();
    bit stopped, done;
    logic [31:0] value;

    load_case("workload", 1'b1);
    if (ops[1][167:160] != 8'h00) fail("workload must start with a particle");
    reset_both();
    restart_feed();
    expect_file();
    beat_mode = BeatExpect;
    configure(1'b1);

    // In the particle stream
    beats_before_flush = 0;
    stop_particle = 2000;
    run_ops(1, stopped);
    stop_particle = -1;
    if (!stopped) fail("workload ended before the reset");
    // Somewhere in a clk cycle, at the same fraction of it at any period
    repeat ($urandom % 5) @(posedge clk);
    delay_ns((0.1 + 0.1 * ($urandom % 7)) * period_ns);
    $display("rst_n asserted with %0d particles accepted", accepted);
    reset_with_traffic();

    // A FLUSH of every lane in the first reg_clk cycle, while the lanes clear
    reg_fall();
    expect_clear();
    expect_empty_flush(8'hff);
    reg_start(1'b1, AddrFlush, 32'hff);
    reg_finish(value, done);
    check_reset_values("after rst_n", 1'b0);
    expect_reg(AddrStatus, 32'h200, 32'h200, "STATUS path empty after rst_n");
    wait_beats(8 * FlushBeats);
    wait_flush_idle();
    if (accepted != 0) fail("particle accepted with CONTROL.ENABLE at 0");

    // In the flush stream
    expect_file();
    configure(1'b1);
    beats_before_flush = 8 * FlushBeats;
    stop_beat = 8 * FlushBeats + 1000 + $urandom % 500;
    run_ops(2, stopped);
    stop_beat = -1;
    if (!stopped) fail("workload ended before the second reset");
    delay_ns((0.05 + 0.1 * ($urandom % 9)) * period_ns);
    $display("rst_n asserted at beat %0d", beat_index);
    reset_with_traffic();

    // A read in the first reg_clk cycle, then the whole workload
    reg_fall();
    reg_start(1'b0, AddrControl, '0);
    reg_finish(value, done);
    if (value !== 32'h0) fail($sformatf("CONTROL read in the first cycle after rst_n: %h", value));
    check_reset_values("after the second rst_n", 1'b1);
    expect_clear();
    expect_file();
    configure(1'b1);
    beats_before_flush = 0;
    run_ops(2, stopped);
    check_totals();
  endtask

  // regrst: reg_rst_n alone in each phase of a write
  logic [31:0] snapshot [16];

  task automatic take_snapshot();
    reg_rd(AddrControl, snapshot[AddrControl]);
    reg_rd(AddrFlush, snapshot[AddrFlush]);
    reg_rd(AddrDropped, snapshot[AddrDropped]);
    for (int lane = 0; lane < 8; lane++) reg_rd(AddrTile + 8'(lane), snapshot[AddrTile + lane]);
  endtask

  function automatic logic [31:0] readable(logic [7:0] address);
    case (address)
      AddrId, AddrDropped: return '1;
      AddrControl: return 32'h1;
      AddrFlush: return 32'h8000_00ff;
      AddrStatus: return 32'h3ff;
      default: return address >= AddrTile && address < AddrTile + 8 ? 32'hbfff_ffff : '0;
    endcase
  endfunction

  // Every register keeps its value, except the target, which may also hold the written one.
  task automatic compare_snapshot(logic [7:0] target, logic [31:0] written, bit clk_reset, string what);
    logic [31:0] value, previous, allowed_mask;
    logic [7:0] address;
    written = written & readable(target);
    for (int i = 0; i < 11; i++) begin
      address = i == 0 ? AddrControl : i == 1 ? AddrFlush : i == 2 ? AddrDropped : AddrTile + 8'(i - 3);
      allowed_mask = address == AddrFlush ? 32'h0000_00ff : '1;
      previous = snapshot[address];
      if (clk_reset) begin
        if (address == AddrControl) previous = '0;
        if (address == AddrDropped) previous = '0;
        if (address >= AddrTile) begin
          previous[31] = 1'b0;
          allowed_mask = 32'h8000_0000;
        end
        if (address == AddrFlush) begin
          previous = '0;
          allowed_mask = 32'h8000_0000;
        end
      end
      reg_rd(address, value);
      if ((value & allowed_mask) !== (previous & allowed_mask) &&
          !(address == target && (value & allowed_mask) === (written & allowed_mask) ||
            address == target && target == AddrDropped && value === 32'h0))
        fail($sformatf("%s: register %h reads %h, expected %h (target %h written %h)",
                       what, address, value, previous, target, written));
    end
    expect_reg(AddrId, '1, IdValue, {"ID ", what});
  endtask

  task automatic run_regrst();
    logic [31:0] value, written;
    bit done;
    logic [7:0] target;

    reset_both();
    restart_feed();
    for (int lane = 0; lane < 8; lane++) reg_wr(AddrTile + 8'(lane), $urandom & 32'h3fff_ffff);

    // A write raised during reg_rst_n is held, and performed only after the reset.
    reg_wait_idle();
    set_reg_rst(1'b0);
    repeat (3) reg_fall();
    abandon_on_reg_reset = 1'b0;
    reg_start(1'b1, AddrControl, 32'h1);
    fork
      reg_finish(value, done);
      begin
        repeat (RegRstCycles) reg_rise();
        reg_fall();
        set_reg_rst(1'b1);
      end
      begin
        // The clk side must not see the write while reg_rst_n holds.
        while (!reg_rst_n) begin
          @(posedge clk);
          if (p_ready) fail("CONTROL written while reg_rst_n was asserted");
        end
      end
    join
    abandon_on_reg_reset = 1'b1;
    if (!done) fail("held write not acknowledged after reg_rst_n");
    expect_reg(AddrControl, '1, 32'h1, "CONTROL after the held write");
    reg_wr(AddrControl, 32'h0);

    // Each phase, with a requester that keeps to the handshake and with one reset along with the port
    for (int variant = 0; variant < 2; variant++)
      for (int phase = 1; phase <= 4; phase++) begin
        logic [31:0] id_value;
        bit requester_done, id_done;
        string requester;

        requester = variant == 1 ? "reset with the port" : "holding its request";
        $display("reg_rst_n in phase %0d, requester %s", phase, requester);
        take_snapshot();
        target = AddrTile + 8'($urandom % 8);
        written = $urandom;
        abandon_on_reg_reset = variant == 1;
        requester_done = 1'b0;
        reg_wait_idle();
        reg_start(1'b1, target, written);
        fork
          begin
            reg_finish(value, done);
            requester_done = 1'b1;
          end
          begin
            case (phase)
              1: delay_ns(RegPeriod * (1 + $urandom % 3) + 1.0);
              2: begin
                @(posedge reg_ack);
                delay_ns(1.0);
              end
              3: begin
                @(posedge reg_ack);
                @(negedge reg_req);
                delay_ns(1.0);
              end
              default: begin
                @(posedge reg_ack);
                @(negedge reg_ack);
                delay_ns(1.0);
              end
            endcase
            if (phase == 2 && !(reg_req && reg_ack)) fail("phase 2 missed");
            if (phase == 3 && !(!reg_req && reg_ack)) fail("phase 3 missed");
            set_reg_rst(1'b0);
            repeat (RegRstCycles) reg_rise();
            reg_fall();
            set_reg_rst(1'b1);
            // The next access starts in the first cycle after the reset unless the requester still holds one.
            if (!abandon_on_reg_reset)
              while (!requester_done || reg_ack) reg_fall();
            reg_start(1'b0, AddrId, '0);
            reg_finish(id_value, id_done);
            if (id_value !== IdValue) fail($sformatf("phase %0d: ID read after reg_rst_n gives %h", phase, id_value));
          end
        join
        compare_snapshot(target, written, 1'b0, $sformatf("reg_rst_n in phase %0d, requester %s", phase, requester));
      end
    abandon_on_reg_reset = 1'b1;
    reg_wr(AddrControl, 32'h0);
    expect_reg(AddrControl, '1, 32'h0, "CONTROL at the end");

    // A read raised during rst_n waits there over several reg_clk edges, and
    // must still be performed as a read, whatever reg_wdata holds.
    reg_wr(AddrTile + 8'd5, 32'h8123_4567);
    for (int round = 0; round < 2; round++) begin
      logic [7:0] address;
      logic [31:0] expected;

      address = round == 0 ? AddrControl : AddrTile + 8'd5;
      expected = round == 0 ? 32'h0 : 32'h0123_4567;
      reg_wait_idle();
      assert_rst();
      while (rst_low_edges < 4) @(posedge clk);
      reg_fall();
      reg_start(1'b0, address, 32'hffff_ffff);
      fork
        reg_finish(value, done);
        begin
          repeat (3) reg_rise();
          hold_rst();
        end
      join
      if (!done || value !== expected)
        fail($sformatf("read of %h held through rst_n gives %h, expected %h", address, value, expected));
      expect_reg(address, '1, expected, "register after a read held through rst_n");
    end
  endtask

  // resets: both resets, alone and together, at each cycle of a write
  task automatic random_tiles();
    for (int lane = 0; lane < 8; lane++)
      reg_wr(AddrTile + 8'(lane), {1'b1, 1'b0, 10'($urandom % 64), 10'($urandom % 64), 10'($urandom % 64)});
  endtask

  function automatic logic [159:0] random_particle();
    logic [159:0] word;
    int lane, coordinate;
    word = {$urandom, $urandom, $urandom, $urandom, $urandom};
    if ($urandom % 4 == 0) return word;
    lane = $urandom % 8;
    for (int axis = 0; axis < 3; axis++) begin
      coordinate = int'(tile_shadow[lane][10 * axis +: 10]) * 6 * 16384 + 16384 + int'($urandom % (4 * 16384));
      word[24 * axis +: 24] = 24'(coordinate);
      word[72 + 24 * axis +: 24] = 24'(coordinate + int'($urandom % 16384) - 8192);
    end
    return word;
  endfunction

  task automatic random_traffic(int particles, bit with_flush);
    p_gap_percent = 30;
    for (int i = 0; i < particles; i++) begin
      feed[feed_count] = random_particle();
      feed_count++;
    end
    feed_limit = feed_count;
    feed_on = 1'b1;
    while (accepted < feed_count) @(posedge clk);
    if (with_flush) begin
      wait_flush_idle();
      reg_wr(AddrFlush, 32'(1 << ($urandom % 8)));
    end
    p_gap_percent = 0;
  endtask

  task automatic run_resets();
    logic [31:0] value, written;
    logic [7:0] target;
    bit done, rst_hit;
    real delay;

    beat_mode = BeatShape;
    c_ready_mode = 1;
    reset_both();
    restart_feed();
    random_tiles();
    reg_wr(AddrControl, 32'h1);

    for (int kind = 0; kind < 4; kind++)
      for (int offset = 0; offset < 8; offset++) begin
        random_traffic(10 + $urandom % 30, $urandom % 2);
        expect_reg(AddrStatus, 32'h200, 32'h200, "particle path empty");
        take_snapshot();
        case ($urandom % 4)
          0: target = AddrControl;
          1: target = AddrDropped;
          default: target = AddrTile + 8'($urandom % 8);
        endcase
        written = target == AddrControl ? 32'($urandom % 2) : $urandom;
        rst_hit = kind != 1;
        $display("reset kind %0d at reg_clk cycle %0d of a write to %h", kind, offset, target);

        reg_wait_idle();
        reg_start(1'b1, target, written);
        fork
          reg_finish(value, done);
          begin
            delay = RegPeriod * offset + 0.5 + 0.1 * ($urandom % 80);
            delay_ns(delay);
            case (kind)
              0: begin
                assert_rst();
                @(posedge clk);
                hold_rst();
              end
              1: begin
                set_reg_rst(1'b0);
                repeat (RegRstCycles) reg_rise();
                reg_fall();
                set_reg_rst(1'b1);
              end
              2: begin
                assert_rst();
                set_reg_rst(1'b0);
                fork
                  begin
                    @(posedge clk);
                    hold_rst();
                  end
                  begin
                    repeat (RegRstCycles) reg_rise();
                    reg_fall();
                    set_reg_rst(1'b1);
                  end
                join
              end
              default: begin
                // reg_rst_n first and released first
                set_reg_rst(1'b0);
                delay_ns(RegPeriod * 2.5);
                assert_rst();
                fork
                  begin
                    repeat (RegRstCycles) reg_rise();
                    reg_fall();
                    set_reg_rst(1'b1);
                  end
                  begin
                    @(posedge clk);
                    hold_rst();
                    repeat (40) @(posedge clk);
                  end
                join
              end
            endcase
          end
        join
        if (rst_hit) begin
          shape_lanes.delete();
          shape_last.delete();
          shape_index = 0;
          restart_feed();
        end

        // The first access after the resets, in their first reg_clk cycle where the requester is free
        reg_wait_idle();
        reg_start(1'b0, AddrId, '0);
        reg_finish(value, done);
        if (value !== IdValue) fail($sformatf("kind %0d offset %0d: ID read after the reset gives %h", kind, offset, value));
        compare_snapshot(target, written, rst_hit, $sformatf("reset kind %0d at reg_clk cycle %0d", kind, offset));

        // Restore a known state for the next round.
        reg_rd(AddrControl, value);
        enable_may_be_on = value[0];
        for (int lane = 0; lane < 8; lane++) begin
          reg_rd(AddrTile + 8'(lane), value);
          tile_shadow[lane] = value;
        end
        if (rst_hit || !tile_shadow[0][31]) random_tiles();
        reg_wr(AddrControl, 32'h1);
      end

    // Afterwards the whole match case must still come out exactly.
    wait_flush_idle();
    while (shape_lanes.size() != 0) @(posedge clk);
    c_ready_mode = 0;
    run_file("match", 1);
  endtask

  // idle: no traffic after reset; every lane must report ready in time
  task automatic run_idle();
    logic [31:0] value;
    bit done;
    longint released, started, lanes_ready_at;

    load_case("workload", 1'b1);
    restart_feed();
    assert_rst();
    set_reg_rst(1'b0);
    repeat (RegRstCycles + 1) reg_rise();
    hold_rst();
    released = cycle;
    reg_fall();
    set_reg_rst(1'b1);

    lanes_ready_at = -1;
    forever begin
      started = cycle;
      reg_start(1'b0, AddrStatus, '0);
      reg_finish(value, done);
      if (value[9:8] !== 2'b10) fail($sformatf("STATUS %h after reset with no traffic", value));
      if (cycle - released < ClearCycles && value[7:0] !== 8'h00)
        fail($sformatf("STATUS %h only %0d cycles after reset", value, cycle - released));
      if (value[7:0] === 8'hff) begin
        lanes_ready_at = cycle - released;
        break;
      end
      if (started - released > ReadyCycles) begin
        fail($sformatf("lane_ready %b in STATUS read %0d cycles after reset", value[7:0], started - released));
        break;
      end
      reg_fall();
    end
    $display("every lane ready in a STATUS read %0d cycles after reset", lanes_ready_at);

    expect_clear();
    expect_file();
    beat_mode = BeatExpect;
    configure(1'b1);
    beats_before_flush = 0;
    begin
      bit stopped;
      run_ops(1, stopped);
    end
    check_totals();
  endtask

  // clear: particles reach lane 2 while it clears its banks after rst_n alone
  task automatic run_clear();
    logic [31:0] value;
    bit done;
    longint released;

    load_case("r5", 1'b0);
    load_split();
    reset_both();
    restart_feed();
    repeat (300) @(posedge clk);
    beat_mode = BeatCapture;
    capture_count = 0;
    c_ready_mode = 0;
    for (int i = 0; i < 16; i++) feed[i] = ops[i + 1][159:0];
    feed_count = 16;
    feed_limit = 16;

    // TILE2 is written while rst_n holds, and ENABLE right after it.
    assert_rst();
    while (rst_low_edges < 4) @(posedge clk);
    reg_fall();
    reg_start(1'b1, AddrTile + 8'd2, cfg[3]);
    fork
      reg_finish(value, done);
      begin
        feed_at_release = 1'b1;
        hold_rst();
        released = cycle;
      end
    join
    reg_wr(AddrControl, 32'h1);
    while (accepted < 16) @(posedge clk);
    $display("particles accepted from %0d to %0d cycles after rst_n ended",
             accept_cycle[0] - released, accept_cycle[15] - released);

    reg_wr(AddrFlush, 32'h4);
    while (capture_count < FlushBeats) @(posedge clk);
    wait_flush_idle();
    for (int i = 0; i < FlushBeats; i++)
      if (capture[i] !== split_beats[1 + 16 * 2 * FlushBeats + i]) begin
        fail($sformatf("beat %0d: got %h, expected %h", i, capture[i], split_beats[1 + 16 * 2 * FlushBeats + i]));
      end
    expect_reg(AddrStatus, 32'h3ff, 32'h2ff, "STATUS after the flush");
  endtask

  // backlog: each lane's flush command waits at the head of its full queue,
  // once in each of the four entries, while the lane still deposits the
  // particles ahead of it. Nothing is presented from the FLUSH request until
  // the flush takes the port, then four words queue behind the command. The
  // queued particles carry no charge, and the workload closes the run, so its
  // one flush must still come out exactly.
  logic [159:0] lane_sample [8];
  int           lane_words [8];

  function automatic logic [159:0] zero_charge(int lane);
    return {16'h0, lane_sample[lane][143:0]};
  endfunction

  task automatic queue_word(logic [159:0] word);
    int lane;
    lane = particle_lane(word);
    if (lane >= 0) lane_words[lane]++;
    feed[feed_count] = word;
    feed_count++;
  endtask

  task automatic flush_with_backlog(logic [7:0] mask, int behind);
    logic [31:0] value;
    bit done;
    int waited;

    feed_limit = feed_count;
    feed_on = 1'b1;
    while (accepted < feed_count) @(posedge clk);
    while (!p_ready) @(posedge clk);
    reg_fall();
    reg_start(1'b1, AddrFlush, 32'(mask));
    for (int lane = 0; lane < 8; lane++) if (mask[lane]) lane_words[lane]++;

    waited = 0;
    while (p_ready) begin
      @(posedge clk);
      waited++;
      if (waited > 200) begin
        fail("p_ready still high 200 cycles after the FLUSH request");
        finish_run();
      end
    end
    for (int k = 0; k < behind; k++)
      for (int lane = 0; lane < 8; lane++)
        if (mask[lane]) queue_word(zero_charge(lane));
    feed_limit = feed_count;
    reg_finish(value, done);
    last_mask = mask;

    while (accepted < feed_count) @(posedge clk);
    wait_beats(expect_total);
    wait_flush_idle();
  endtask

  task automatic run_backlog();
    int pad;

    load_case("workload", 1'b1);
    reset_both();
    restart_feed();
    expect_clear();
    beat_mode = BeatExpect;
    c_ready_mode = 0;
    configure(1'b1);

    for (int lane = 0; lane < 8; lane++) begin
      lane_sample[lane] = '1;
      lane_words[lane] = 0;
      for (int i = op_total; i >= 1; i--)
        if (ops[i][167:160] == 8'h00 && particle_lane(ops[i][159:0]) == lane) lane_sample[lane] = ops[i][159:0];
      if (&lane_sample[lane]) begin
        fail($sformatf("the workload has no particle for lane %0d", lane));
        finish_run();
      end
    end

    // Twelve particles keep the lane busy, and the pad puts the command in the entry.
    for (int lane = 0; lane < 8; lane++) begin
      for (int entry = 0; entry < 4; entry++) begin
        pad = ((entry - lane_words[lane] - 12) % 4 + 4) % 4;
        for (int k = 0; k < pad + 12; k++) queue_word(zero_charge(lane));
        if (lane_words[lane] % 4 != entry) fail($sformatf("lane %0d: command would take entry %0d", lane, lane_words[lane] % 4));
        expect_empty_flush(8'(1 << lane));
        flush_with_backlog(8'(1 << lane), 4);
      end
      $display("backlog: lane %0d flushed from each queue entry, %0d beats so far", lane, beat_index);
    end

    for (int i = 1; i <= op_total; i++)
      if (ops[i][167:160] == 8'h00) queue_word(ops[i][159:0]);
    expect_file();
    flush_with_backlog(8'hff, 0);

    if (beat_index != expect_total) fail($sformatf("%0d beats of %0d", beat_index, expect_total));
    expect_reg(AddrDropped, '1, cfg[9], "DROPPED after the backlog runs");
    expect_reg(AddrStatus, 32'h3ff, 32'h2ff, "STATUS after the backlog runs");
  endtask

  // Current-port runs, on flushes of empty tiles

  // A beat's place in its lane's flush, from its address
  function automatic int beat_number(logic [159:0] beat);
    return int'({beat[129:128], beat[132:130], beat[136:135], beat[134:133]});
  endfunction

  task automatic port_start();
    reset_both();
    restart_feed();
    beat_mode = BeatExpect;
    transfer_cycle.delete();
    transfer_beat.delete();
    port_record = 1'b1;
  endtask

  task automatic port_flush(logic [7:0] mask);
    expect_empty_flush(mask);
    reg_wr(AddrFlush, {24'h0, mask});
    last_mask = mask;
  endtask

  // Every expected beat, then quiet_cycles in which none may be shown
  task automatic port_finish(int quiet_cycles);
    wait_beats(expect_total);
    repeat (quiet_cycles) @(posedge clk);
    wait_flush_idle();
  endtask

  // sustained: c_ready high over a flush of each lane alone, of every lane and
  // of every other lane (G10). A lane's 384 beats must leave on consecutive
  // cycles, and its first beat may follow the last beat of the lane before by
  // the credit loop at most, so a flush of n lanes lasts at most
  // n * 384 + (n - 1) * CreditLoop cycles from its first beat to its last. The
  // loop is bounded by the 16 FIFO entries that cover it.
  localparam int CreditLoop = 16;

  task automatic sustained_flush(logic [7:0] mask);
    int lanes [$];
    int first, total, slowest_switch;
    longint gap, length, limit;

    for (int lane = 0; lane < 8; lane++) if (mask[lane]) lanes.push_back(lane);
    first = transfer_cycle.size();
    port_flush(mask);
    port_finish(64);
    total = transfer_cycle.size() - first;
    if (total != FlushBeats * lanes.size()) begin
      fail($sformatf("flush of mask %h: %0d beats taken, expected %0d", mask, total, FlushBeats * lanes.size()));
      return;
    end

    slowest_switch = 0;
    for (int i = 1; i < total; i++) begin
      gap = transfer_cycle[first + i] - transfer_cycle[first + i - 1];
      if (i % FlushBeats != 0 && gap != 1)
        fail($sformatf("lane %0d: %0d cycles without a beat between its beats %0d and %0d with c_ready high",
                       lanes[i / FlushBeats], gap - 1, i % FlushBeats - 1, i % FlushBeats));
      if (i % FlushBeats == 0) begin
        if (gap > slowest_switch) slowest_switch = int'(gap);
        if (gap > CreditLoop)
          fail($sformatf("lane %0d's first beat %0d cycles after lane %0d's last, beyond the credit loop of %0d",
                         lanes[i / FlushBeats], gap, lanes[i / FlushBeats - 1], CreditLoop));
      end
    end

    length = transfer_cycle[first + total - 1] - transfer_cycle[first] + 1;
    limit = lanes.size() * FlushBeats + (lanes.size() - 1) * CreditLoop;
    $display("sustained: mask %h, %0d beats in %0d cycles from the first (limit %0d)%s", mask, total, length, limit,
             lanes.size() > 1 ? $sformatf(", each lane's first beat at most %0d cycles after the last of the lane before",
                                          slowest_switch) : "");
    if (length > limit)
      fail($sformatf("flush of mask %h: %0d cycles from its first beat to its last, over %0d", mask, length, limit));
  endtask

  task automatic run_sustained();
    c_ready_mode = 0;
    port_start();
    for (int lane = 0; lane < 8; lane++) sustained_flush(8'(1 << lane));
    sustained_flush(8'hff);
    sustained_flush(8'h5a);
  endtask

  // ready_pattern: review finding R1 as a directed run. With a beat on the
  // port and beats arriving every cycle, c_ready at 0,1,1,0,1,0,0,1,1,1 must
  // take the next six beats, once each and in order. It is applied at each
  // lane's first beat and again from its beat 100 on.
  task automatic apply_ready_pattern(string where);
    int first, start;
    bit in_order;
    string seen;

    // Called at a falling edge of clk with a beat on the port
    first = transfer_beat.size();
    start = beat_number(c_data);
    for (int i = 0; i < 10; i++) begin
      if (i > 0) @(negedge clk);
      if (!c_valid) fail($sformatf("%s: no beat on the port in cycle %0d of the ready pattern", where, i));
      c_ready = ReadyPattern[i];
    end
    @(negedge clk);
    c_ready = 1'b1;

    seen = "";
    in_order = transfer_beat.size() - first == 6;
    for (int i = first; i < transfer_beat.size(); i++) begin
      seen = {seen, $sformatf(" %0d", beat_number(transfer_beat[i]))};
      if (beat_number(transfer_beat[i]) != start + i - first) in_order = 1'b0;
    end
    $display("ready pattern at %s: beats%s taken", where, seen);
    if (!in_order)
      fail($sformatf("ready pattern at %s: beats%s taken, expected %0d to %0d", where, seen, start, start + 5));
  endtask

  task automatic run_ready_pattern();
    int base;

    c_ready_mode = ReadyByRun;
    port_start();
    for (int lane = 0; lane < 8; lane++) begin
      @(negedge clk);
      c_ready = 1'b0;
      base = beat_index;
      fork
        port_flush(8'(1 << lane));
        begin
          @(negedge clk);
          while (!c_valid) @(negedge clk);
          apply_ready_pattern($sformatf("lane %0d's first beat", lane));
          while (beat_index < base + 100 || !c_valid) @(negedge clk);
          apply_ready_pattern($sformatf("lane %0d's beat %0d", lane, beat_index - base));
        end
      join
      port_finish(64);
    end
  endtask

  // ready_edges: the ends of a flush (G11). c_ready low from reset until the
  // port and the FIFO are full, c_ready toggling every cycle, c_ready high
  // after a flush's last beat, and c_ready low on that beat and then high. No
  // beat may be shown after the last one.
  task automatic run_ready_edges();
    c_ready_mode = ReadyByRun;
    c_ready = 1'b0;
    port_start();

    // Low from reset
    port_flush(8'h08);
    while (!c_valid) @(negedge clk);
    repeat (100) @(negedge clk);
    if (beat_index != 0 || !c_valid)
      fail($sformatf("c_ready low from reset: %0d beats taken, c_valid %b", beat_index, c_valid));
    c_ready = 1'b1;
    port_finish(64);

    // Toggling, over every lane and on after the last beat
    c_ready_mode = ReadyToggle;
    port_flush(8'hff);
    port_finish(64);
    c_ready_mode = ReadyByRun;

    // Random, and high from the last beat on
    fork
      port_flush(8'h81);
      forever begin
        @(negedge clk);
        if (beat_index >= expect_total) break;
        c_ready = ($urandom % 2) == 0;
      end
    join
    c_ready = 1'b1;
    port_finish(64);

    // High, then low on the last beat, then high
    fork
      port_flush(8'h40);
      forever begin
        @(negedge clk);
        if (beat_index == expect_total - 1 && c_valid) break;
        c_ready = 1'b1;
      end
    join
    c_ready = 1'b0;
    if (c_data[141] !== 1'b1) fail($sformatf("beat held for the end is not the flush's last: %h", c_data));
    repeat (8) @(negedge clk);
    c_ready = 1'b1;
    port_finish(64);
  endtask

  // first_cycle: c_ready high from the first cycle after every reset. We read
  // the interface specification as follows. rst_n ends the flush in progress
  // and empties the port and the output FIFO, and the port takes no transfer
  // while its logic is in reset, so from the reset on no beat may be shown
  // until a flush started after it sends one. That flush's first beat must be
  // taken at the first edge that shows it, and the rest once each and in
  // order. reg_rst_n alone leaves the clk domain, so the flush that it meets
  // goes on and ends exactly. Each reset but the first meets a flush whose
  // beats wait at the port with c_ready low.
  task automatic hold_flush(logic [7:0] mask);
    @(negedge clk);
    c_ready = 1'b0;
    port_flush(mask);
    while (!c_valid) @(negedge clk);
    repeat (40) @(negedge clk);
  endtask

  // c_ready rises at the falling edge of clk that releases rst_n.
  task automatic ready_at_release();
    fork
      begin
        @(posedge rst_n);
        c_ready = 1'b1;
      end
    join_none
  endtask

  task automatic flush_after_reset(logic [7:0] mask, int quiet_cycles, string what);
    int first;
    longint shown_edge;

    repeat (quiet_cycles) @(negedge clk);
    first = transfer_cycle.size();
    fork
      port_flush(mask);
      begin
        @(negedge clk);
        while (!c_valid) @(negedge clk);
        shown_edge = cycle + 1;
      end
    join
    port_finish(64);
    if (transfer_cycle.size() == first) fail($sformatf("%s: no beat taken", what));
    else if (transfer_cycle[first] != shown_edge)
      fail($sformatf("%s: first beat shown at edge %0d, taken at %0d", what, shown_edge, transfer_cycle[first]));
  endtask

  task automatic run_first_cycle();
    c_ready_mode = ReadyByRun;
    ready_at_release();
    port_start();
    flush_after_reset(8'hff, 0, "flush right after both resets");

    // rst_n alone
    hold_flush(8'hff);
    assert_rst();
    while (rst_low_edges < 4) @(posedge clk);
    expect_clear();
    ready_at_release();
    hold_rst();
    flush_after_reset(8'h24, 300, "flush after rst_n");

    // reg_rst_n alone
    hold_flush(8'h03);
    set_reg_rst(1'b0);
    repeat (RegRstCycles) reg_rise();
    reg_fall();
    set_reg_rst(1'b1);
    c_ready = 1'b1;
    port_finish(64);

    // Both
    hold_flush(8'hc0);
    ready_at_release();
    reset_both();
    flush_after_reset(8'h81, 300, "flush after both resets");
  endtask

  // With no work left, no gated clock may pulse.
  task automatic check_idle_clocks();
    logic [31:0] value;

    feed_on = 1'b0;
    reg_rd(AddrStatus, value);
    if (value[9:0] !== 10'h2ff) begin
      fail($sformatf("STATUS %h at the end, not idle", value));
      return;
    end
    repeat (20) @(posedge clk);
    @(negedge clk);
    step_off_edges();
    if (p_valid || c_valid) fail("port traffic at the end");
`ifdef CDU_RULES
    cdu_clock_gating::idle = 1'b1;
`endif
    repeat (64) @(posedge clk);
    @(negedge clk);
    step_off_edges();
`ifdef CDU_RULES
    cdu_clock_gating::idle = 1'b0;
`endif
  endtask

  initial begin
    wait (options_read);
    void'($urandom(seed));
    for (int lane = 0; lane < 8; lane++) tile_shadow[lane] = '0;
    $display("test %s, seed %0d, clk period %0.3f ns (%0d ps), reg_clk first rising edge at %0d ps",
             test, seed, period_ns, clk_period_ps, reg_phase_ps);
    if (clk_period_ps < 10 || reg_phase_ps < 1 || reg_phase_ps > RegPeriodPs) begin
      fail($sformatf("period %0d ps or reg_clk phase %0d ps out of range (at least 10 ps; 1 to %0d ps)",
                     clk_period_ps, reg_phase_ps, RegPeriodPs));
      finish_run();
    end
    case (test)
      "workload": begin
        run_file("workload", 0);
        report_rate("lane_points_per_cycle", 1'b0);
        flush_empty_again();
      end
      "sorted": begin
        run_file("sorted", 0);
        report_rate("sorted_lane_points_per_cycle", 1'b1);
        check_run_intervals();
      end
      "match": run_match();
      "r5": run_r5();
      "rst": run_rst();
      "regrst": run_regrst();
      "resets": run_resets();
      "idle": run_idle();
      "clear": run_clear();
      "backlog": run_backlog();
      "sustained": run_sustained();
      "ready_pattern": run_ready_pattern();
      "ready_edges": run_ready_edges();
      "first_cycle": run_first_cycle();
      default: fail($sformatf("unknown test %s", test));
    endcase
    check_idle_clocks();
    finish_run();
  end

endmodule
