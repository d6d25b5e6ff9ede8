// Both latency bounds counted in cycles on the assembled cdu
`timescale 1ns/1ps
module latency_tb;
  localparam int LANES = 8;
  localparam int BEATS = 384;
  localparam int TIMEOUT = 5000;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic p_valid = 1'b0;
  logic [159:0] p_data = '0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire p_ready, c_valid, reg_ack;
  wire [159:0] c_data;
  wire [31:0] reg_rdata;
  wire [16:0] scan_out;

  cdu dut (
    .clk(clk), .reg_clk(reg_clk), .rst_n(rst_n), .reg_rst_n(reg_rst_n),
    .p_valid(p_valid), .p_ready(p_ready), .p_data(p_data),
    .c_valid(c_valid), .c_ready(1'b1), .c_data(c_data),
    .reg_req(reg_req), .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
    .reg_ack(reg_ack), .reg_rdata(reg_rdata),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(17'd0), .scan_out(scan_out)
  );

  always #0.5 clk = ~clk;
  initial begin
    #0.37;
    forever #5 reg_clk = ~reg_clk;
  end

  wire [7:0] part_valid = {dut.u_lane7.part_valid, dut.u_lane6.part_valid, dut.u_lane5.part_valid,
                           dut.u_lane4.part_valid, dut.u_lane3.part_valid, dut.u_lane2.part_valid,
                           dut.u_lane1.part_valid, dut.u_lane0.part_valid};
  wire [7:0] lane_ready = {dut.u_lane7.lane_ready, dut.u_lane6.lane_ready, dut.u_lane5.lane_ready,
                           dut.u_lane4.lane_ready, dut.u_lane3.lane_ready, dut.u_lane2.lane_ready,
                           dut.u_lane1.lane_ready, dut.u_lane0.lane_ready};
  // Each lane's SRAM read enables, ORed, from the lane netlist at hand, and
  // SUSTAINED, which adds the stream and the flush of all eight lanes
  wire [7:0] bank_read;
  `include "latency_probes.svh"

  // Rising edges of clk so far. Levels are sampled in the low phase of clk,
  // never at an edge, since the netlist's flops change at the edge in zero
  // delay. A level seen after edge n is what edge n + 1 takes.
  int edges = 0;
  always @(posedge clk) edges++;

  task automatic stop(string reason);
    $display("LATENCY_ABORT %s", reason);
    $finish;
  endtask

  task automatic register_write(logic [7:0] address, logic [31:0] data);
    int waited = 0;
    @(negedge reg_clk);
    reg_write = 1'b1;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    do begin
      @(negedge reg_clk);
      if (++waited > 100) stop($sformatf("no reg_ack for the write of 0x%02h", address));
    end while (reg_ack !== 1'b1);
    reg_req = 1'b0;
    do begin
      @(negedge reg_clk);
      if (++waited > 200) stop($sformatf("reg_ack stays up after the write of 0x%02h", address));
    end while (reg_ack !== 1'b0);
  endtask

  task automatic wait_lanes_ready();
    int waited = 0;
    do begin
      @(negedge clk);
      if (++waited > TIMEOUT) stop($sformatf("lane_ready is %b", lane_ready));
    end while (lane_ready !== 8'hFF);
  endtask

  // A particle at rest in the middle of tile (lane, 0, 0)
  function automatic logic [159:0] particle(int lane);
    logic [23:0] x = 24'((6 * lane + 3) << 14) | 24'h1000;
    logic [23:0] yz = 24'(3 << 14) | 24'h1000;
    return {16'sd256, yz, yz, x, yz, yz, x};
  endfunction

  int particle_cycles [LANES];
  int current_cycles [LANES];
  int current_worst [LANES];

  task automatic measure_particle(int lane);
    int accepted = -1;
    int arrived = -1;
    int waited = 0;
    @(negedge clk);
    p_data = particle(lane);
    p_valid = 1'b1;
    // The port takes the word at the next edge if p_ready is up now.
    while (p_ready !== 1'b1) begin
      @(negedge clk);
      if (++waited > TIMEOUT) stop("p_ready never rose");
    end
    accepted = edges + 1;
    @(negedge clk);
    p_valid = 1'b0;
    p_data = '0;
    // The lane's input register takes part_valid at the first edge that sees it high.
    for (waited = 0; waited < 64 && arrived < 0; waited++) begin
      if (part_valid[lane] === 1'b1) arrived = edges + 1;
      else @(negedge clk);
    end
    if (arrived < 0) stop($sformatf("the particle for lane %0d never reached it", lane));
    for (int other = 0; other < LANES; other++)
      if (other != lane && part_valid[other] === 1'b1)
        stop($sformatf("the particle for lane %0d also reached lane %0d", lane, other));
    particle_cycles[lane] = arrived - accepted;
    $display("LATENCY particle lane %0d accepted at edge %0d, lane input register at edge %0d: %0d cycles",
             lane, accepted, arrived, arrived - accepted);
  endtask

  // Read edges of the flush pair in order with the beats that leave the port.
  task automatic measure_current(int lane);
    int reads [$];
    int beats [$];
    int waited = 0;
    fork
      register_write(8'h02, 32'(1 << lane));
    join_none
    while (beats.size() < BEATS) begin
      @(negedge clk);
      if (bank_read[lane] === 1'b1) reads.push_back(edges + 1);
      if (c_valid === 1'b1) begin
        if (c_data[139:137] !== 3'(lane))
          stop($sformatf("a beat of lane %0d during the flush of lane %0d", c_data[139:137], lane));
        beats.push_back(edges);
      end
      if (++waited > TIMEOUT) stop($sformatf("%0d of %0d beats of lane %0d", beats.size(), BEATS, lane));
    end
    wait fork;
    repeat (20) begin
      @(negedge clk);
      if (c_valid === 1'b1) stop($sformatf("more than %0d beats from lane %0d", BEATS, lane));
      if (bank_read[lane] === 1'b1) reads.push_back(edges + 1);
    end
    if (reads.size() != BEATS)
      stop($sformatf("lane %0d read its banks at %0d edges for %0d beats", lane, reads.size(), BEATS));
    current_cycles[lane] = beats[0] - reads[0];
    current_worst[lane] = 0;
    for (int beat = 0; beat < BEATS; beat++)
      if (beats[beat] - reads[beat] > current_worst[lane]) current_worst[lane] = beats[beat] - reads[beat];
    $display("LATENCY current lane %0d first read at edge %0d, first beat at the port at edge %0d: %0d cycles, worst beat %0d",
             lane, reads[0], beats[0], current_cycles[lane], current_worst[lane]);
  endtask

  // Sustained stream
  // Four particles for each lane, the lanes in turn and one offered every
  // cycle. Each is paired with the next arrival at its own lane, since a
  // lane takes its particles in order.
  localparam int STREAM_PER_LANE = 4;
  int stream_count [LANES];
  int stream_worst [LANES];

  task automatic measure_stream();
    int accepted [LANES][$];
    int offered = 0;
    int arrivals = 0;
    int waited = 0;
    int lane;
    int cycles;
    bit taken;
    @(negedge clk);
    p_data = particle(0);
    p_valid = 1'b1;
    while (arrivals < LANES * STREAM_PER_LANE) begin
      for (int other = 0; other < LANES; other++) begin
        if (part_valid[other] === 1'b1) begin
          if (accepted[other].size() == 0)
            stop($sformatf("lane %0d took a particle of the stream that it was not sent", other));
          cycles = edges + 1 - accepted[other].pop_front();
          if (cycles > stream_worst[other]) stream_worst[other] = cycles;
          stream_count[other]++;
          arrivals++;
        end
      end
      // The word on the port is taken at the next edge, so the next word is
      // shown only after that edge.
      taken = p_valid === 1'b1 && p_ready === 1'b1;
      if (taken) begin
        accepted[offered % LANES].push_back(edges + 1);
        offered++;
      end
      @(negedge clk);
      if (taken && offered < LANES * STREAM_PER_LANE) begin
        p_data = particle(offered % LANES);
      end else if (taken) begin
        p_valid = 1'b0;
        p_data = '0;
      end
      if (++waited > TIMEOUT) stop($sformatf("%0d of %0d particles of the stream arrived", arrivals, LANES * STREAM_PER_LANE));
    end
    repeat (64) begin
      @(negedge clk);
      if (part_valid !== 8'h00) stop($sformatf("part_valid is %b after the stream", part_valid));
    end
    for (lane = 0; lane < LANES; lane++)
      $display("LATENCY stream lane %0d: %0d particles, worst %0d cycles", lane, stream_count[lane], stream_worst[lane]);
  endtask

  // Sustained flush
  // One FLUSH of all eight lanes with c_ready high. Each beat names its lane
  // and its place in the lane's order, so it is paired with exactly its own
  // bank read even where the lanes' streams meet at the port.
  int flush_beats [LANES];
  int flush_first [LANES];
  int flush_worst [LANES];
  int flush_worst_beat [LANES];

  function automatic int beat_index(logic [159:0] beat);
    return ((int'(beat[129:128]) * 8 + int'(beat[132:130])) * 4 + int'(beat[136:135])) * 4 + int'(beat[134:133]);
  endfunction

  task automatic measure_flush();
    int reads [LANES][$];
    int total = 0;
    int waited = 0;
    int lane;
    int index;
    int cycles;
    int last_lane = 0;
    fork
      register_write(8'h02, 32'hFF);
    join_none
    while (total < LANES * BEATS) begin
      @(negedge clk);
      for (int other = 0; other < LANES; other++)
        if (bank_read[other] === 1'b1) reads[other].push_back(edges + 1);
      if (c_valid === 1'b1) begin
        if ($isunknown(c_data[139:128])) stop($sformatf("c_data[139:128] is %b", c_data[139:128]));
        lane = int'(c_data[139:137]);
        index = beat_index(c_data);
        if (lane < last_lane) stop($sformatf("a beat of lane %0d after the beats of lane %0d", lane, last_lane));
        if (index != flush_beats[lane])
          stop($sformatf("lane %0d sent its beat %0d where beat %0d was due", lane, index, flush_beats[lane]));
        if (reads[lane].size() == 0) stop($sformatf("beat %0d of lane %0d left before its bank read", index, lane));
        cycles = edges - reads[lane].pop_front();
        if (index == 0) flush_first[lane] = cycles;
        if (cycles > flush_worst[lane]) begin
          flush_worst[lane] = cycles;
          flush_worst_beat[lane] = index;
        end
        flush_beats[lane]++;
        last_lane = lane;
        total++;
      end
      if (++waited > LANES * TIMEOUT) stop($sformatf("%0d of %0d beats of the flush of all lanes", total, LANES * BEATS));
    end
    wait fork;
    repeat (20) begin
      @(negedge clk);
      if (c_valid === 1'b1) stop("more beats than the flush of all lanes holds");
      if (bank_read !== 8'h00) stop($sformatf("bank reads %b after the last beat", bank_read));
    end
    for (lane = 0; lane < LANES; lane++) begin
      if (reads[lane].size() != 0) stop($sformatf("lane %0d read its banks %0d times more than it sent beats", lane, reads[lane].size()));
      $display("LATENCY flush of all lanes, lane %0d: %0d beats, first %0d cycles, worst %0d cycles at beat %0d",
               lane, flush_beats[lane], flush_first[lane], flush_worst[lane], flush_worst_beat[lane]);
    end
  endtask

  initial begin
    repeat (20) @(posedge clk);
    @(negedge clk) rst_n = 1'b1;
  end

  initial begin
    repeat (6) @(posedge reg_clk);
    @(negedge reg_clk) reg_rst_n = 1'b1;
    wait (rst_n === 1'b1);
    wait_lanes_ready();

    // Tile k to lane k, then the port on
    for (int lane = 0; lane < LANES; lane++)
      register_write(8'h08 + 8'(lane), 32'h8000_0000 | 32'(lane));
    register_write(8'h01, 32'h1);

    for (int lane = 0; lane < LANES; lane++) begin
      measure_particle(lane);
      repeat (30) @(negedge clk);
    end
    wait_lanes_ready();

    for (int lane = 0; lane < LANES; lane++) begin
      measure_current(lane);
      wait_lanes_ready();
    end

    if (SUSTAINED) begin
      measure_stream();
      wait_lanes_ready();
      measure_flush();
      wait_lanes_ready();
    end

    for (int lane = 0; lane < LANES; lane++)
      $display("LATENCY_RESULT lane %0d particle %0d current %0d current_worst %0d",
               lane, particle_cycles[lane], current_cycles[lane], current_worst[lane]);
    if (SUSTAINED)
      for (int lane = 0; lane < LANES; lane++)
        $display("LATENCY_SUSTAINED lane %0d particles %0d particle_worst %0d beats %0d current_first %0d current_worst %0d at_beat %0d",
                 lane, stream_count[lane], stream_worst[lane], flush_beats[lane], flush_first[lane],
                 flush_worst[lane], flush_worst_beat[lane]);
    $display("LATENCY_DONE");
    $finish;
  end
endmodule
