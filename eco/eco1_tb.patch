--- a/tb/cdu_tb.sv
+++ b/tb/cdu_tb.sv
@@ -6,7 +6,7 @@
   localparam int BeatDepth = 16384;
   localparam int SplitDepth = 17 * 768 + 8;
   localparam int FlushBeats = 384;
-  localparam logic [31:0] IdValue = 32'h4344_5501;
+  localparam logic [31:0] IdValue = 32'h4344_5502;
 
   localparam logic [7:0] AddrId = 8'h00;
   localparam logic [7:0] AddrControl = 8'h01;
@@ -2087,6 +2087,234 @@
     flush_after_reset(8'h81, 300, "flush after both resets");
   endtask
 
+  // saturate: DROPPED counts up to 0xFFFF_FFFF and stays there until a write.
+  // The preset bench sets the count near the bound, which the port alone
+  // would take 2^32 drops to reach.
+  function automatic logic [31:0] saturating_add(logic [31:0] count, int drops);
+    longint sum;
+    sum = longint'(count) + longint'(drops);
+    return sum > longint'(32'hFFFF_FFFF) ? 32'hFFFF_FFFF : 32'(sum);
+  endfunction
+
+  // A particle of a tile above 63 on every axis, which random_tiles never registers
+  function automatic logic [159:0] stray_particle();
+    logic [159:0] word;
+    int coordinate;
+    word = '0;
+    for (int axis = 0; axis < 3; axis++) begin
+      coordinate = (64 + int'($urandom % 100)) * 6 * 16384 + 16384 + int'($urandom % (4 * 16384));
+      word[24 * axis +: 24] = 24'(coordinate);
+      word[72 + 24 * axis +: 24] = 24'(coordinate + int'($urandom % 16384) - 8192);
+    end
+    word[159:144] = 16'($urandom);
+    return word;
+  endfunction
+
+  task automatic wait_path_empty();
+    logic [31:0] value;
+    int polls = 0;
+    forever begin
+      reg_rd(AddrStatus, value);
+      if (value[9]) break;
+      polls++;
+      if (polls > 200) begin
+        fail("particle path not empty 200 STATUS reads after the last particle");
+        finish_run();
+      end
+    end
+  endtask
+
+  // Particles back to back, stray_percent of them strays and the rest from
+  // random_particle. Returns the drops that the bench geometry predicts.
+  task automatic send_particles(int count, int stray_percent, output int drops);
+    logic [159:0] word;
+    drops = 0;
+    for (int i = 0; i < count; i++) begin
+      word = int'($urandom % 100) < stray_percent ? stray_particle() : random_particle();
+      if (particle_lane(word) < 0) drops++;
+      feed[feed_count] = word;
+      feed_count++;
+    end
+    feed_limit = feed_count;
+    feed_on = 1'b1;
+    while (accepted < feed_count) @(posedge clk);
+    wait_path_empty();
+  endtask
+
+  // Set by the saturate run when the preset module is bound into the design.
+  // The sign-off's mutants run a flattened copy of the RTL, which has no
+  // cdu_registers to bind to, so there the run keeps to the port checks.
+  bit preset_on = 1'b0;
+
+  // The preset module takes the request at the next falling edge of clk. No
+  // particle may be in flight then, because a drop while the count is forced
+  // would be lost.
+  task automatic preset_dropped(logic [31:0] value);
+`ifdef CDU_PRESET
+    int waited = 0;
+    cdu_dropped_preset::value = value;
+    cdu_dropped_preset::request = 1'b1;
+    while (cdu_dropped_preset::request) begin
+      @(posedge clk);
+      waited++;
+      if (waited > 10) begin
+        fail("DROPPED preset not taken");
+        finish_run();
+      end
+    end
+`else
+    fail("DROPPED preset asked for in a bench without it");
+`endif
+  endtask
+
+  // The preset module marks the edges of the last DROPPED write and the last drop.
+  function automatic bit drop_on_clearing_edge();
+`ifdef CDU_PRESET
+    return cdu_dropped_preset::drop_time == cdu_dropped_preset::clear_time;
+`else
+    return 1'b0;
+`endif
+  endfunction
+
+  // A DROPPED write with one stray particle accepted offset - 6 clk cycles
+  // after the edge that takes the request into clk (request_edge_ps), at any
+  // period and phase; at 1.0 ns and the default phase the particle is released
+  // offset - 0.5 cycles after reg_req rises. Returns the count read
+  // afterwards, and where the particle was accepted: -1 before reg_req rose,
+  // 1 after reg_ack rose, 0 in between.
+  task automatic clear_with_drop(int offset, output logic [31:0] count, output int position);
+    logic [31:0] value;
+    bit done;
+    int index;
+    real req_time, ack_time;
+    longint accept_ps;
+
+    index = feed_count;
+    feed[feed_count] = stray_particle();
+    feed_count++;
+    access_with_release(1'b1, AddrDropped, $urandom, offset - 6, value, done, accept_ps);
+    req_time = req_rise_time;
+    ack_time = ack_rise_time;
+    while (accepted < feed_count) @(posedge clk);
+    check_placed(index, accept_ps, $sformatf("DROPPED write, offset %0d", offset));
+    wait_path_empty();
+    reg_rd(AddrDropped, count);
+    position = accept_time[index] < req_time ? -1 : accept_time[index] > ack_time ? 1 : 0;
+  endtask
+
+  // From a preset near 0xFFFF_FFFF: up to the bound and held there, then a clear
+  task automatic count_to_bound();
+    logic [31:0] expected, start;
+    int drops;
+
+    // Up to the bound one drop at a time
+    expected = 32'hFFFF_FFFB;
+    preset_dropped(expected);
+    expect_reg(AddrDropped, '1, expected, "DROPPED after the preset");
+    for (int i = 0; i < 7; i++) begin
+      send_particles(1, 100, drops);
+      if (drops != 1) fail("stray particle not predicted as a drop");
+      expected = saturating_add(expected, drops);
+      expect_reg(AddrDropped, '1, expected, $sformatf("DROPPED after drop %0d from 0xFFFFFFFB", i + 1));
+    end
+
+    // Bursts that reach the bound or start on it, strays alone and mixed with deposits
+    for (int round = 0; round < 6; round++) begin
+      start = 32'hFFFF_FFFF - 32'(3 * (round % 3));
+      preset_dropped(start);
+      send_particles(30, round < 3 ? 100 : 50, drops);
+      expected = saturating_add(start, drops);
+      expect_reg(AddrDropped, '1, expected, $sformatf("DROPPED after %0d drops from %h", drops, start));
+    end
+
+    // A clear at the bound, after which counting starts again
+    reg_wr(AddrDropped, $urandom);
+    expect_reg(AddrDropped, '1, 32'h0, "DROPPED cleared at 0xFFFFFFFF");
+    send_particles(1, 100, drops);
+    expect_reg(AddrDropped, '1, 32'h1, "DROPPED after a clear at the bound and one drop");
+  endtask
+
+  task automatic run_saturate();
+    logic [31:0] expected, value;
+    int drops, position, offset, late, cleared, counted, edge_hits;
+    bit switched;
+
+    reset_both();
+    restart_feed();
+    beat_mode = BeatShape;
+    c_ready_mode = 0;
+    expect_reg(AddrId, '1, IdValue, "ID before the saturate run");
+    random_tiles();
+    reg_wr(AddrControl, 32'h1);
+`ifdef CDU_PRESET
+    preset_on = cdu_dropped_preset::bound;
+    if (!preset_on && $test$plusargs("require_preset"))
+      fail("the DROPPED preset module is not bound into the design");
+    else if (!preset_on)
+      $display("saturate: no cdu_registers to preset in this design, so only the port checks run");
+`endif
+
+    // Counting from zero, and a clear
+    send_particles(60, 50, drops);
+    expected = saturating_add(32'h0, drops);
+    expect_reg(AddrDropped, '1, expected, "DROPPED counting from zero");
+    $display("saturate: %0d of 60 particles dropped", drops);
+    reg_wr(AddrDropped, $urandom);
+    expect_reg(AddrDropped, '1, 32'h0, "DROPPED after a clear");
+
+    if (preset_on) count_to_bound();
+
+    // One drop at each clk offset across a DROPPED write, counted from the
+    // edge that takes the request into clk. The count must read 0 while the
+    // drop comes before the clear and 1 once it comes at or after the clearing
+    // edge, so the reads switch from 0 to 1 exactly once; with the preset
+    // module exactly one drop falls on the clearing edge.
+    switched = 1'b0;
+    late = 0;
+    cleared = 0;
+    counted = 0;
+    edge_hits = 0;
+    offset = -4;
+    while (late < 3) begin
+      if (preset_on) begin
+        preset_dropped(32'hFFFF_FFFF);
+        expect_reg(AddrDropped, '1, 32'hFFFF_FFFF, "DROPPED preset at the bound");
+      end else begin
+        send_particles(1 + (offset + 4) % 3, 100, drops);
+      end
+      clear_with_drop(offset, value, position);
+      if (value === 32'h0) cleared++;
+      else if (value === 32'h1) counted++;
+      if (value !== 32'h0 && value !== 32'h1)
+        fail($sformatf("DROPPED reads %h after a clear with one drop at offset %0d", value, offset));
+      else if (position < 0 && value !== 32'h0)
+        fail($sformatf("drop before reg_req rose (offset %0d) counted after the clear", offset));
+      else if (position > 0 && value !== 32'h1)
+        fail($sformatf("drop after reg_ack rose (offset %0d) lost by the clear", offset));
+      else if (switched && value !== 32'h1)
+        fail($sformatf("drop at offset %0d lost, although an earlier one was counted after the clear", offset));
+      if (value === 32'h1) switched = 1'b1;
+      // With the preset module the clearing edge is known, so the drop at that edge is checked exactly.
+      if (preset_on && drop_on_clearing_edge()) begin
+        edge_hits++;
+        $display("saturate: the drop at offset %0d fell on the clearing edge and reads %h", offset, value);
+        if (value !== 32'h1) fail($sformatf("drop at the clearing edge (offset %0d) reads %h, not 1", offset, value));
+      end
+      if (position > 0) late++;
+      offset++;
+      if (offset > 200) begin
+        fail("reg_ack of the DROPPED write never came before the drop");
+        break;
+      end
+    end
+    $display("saturate: drops at %0d offsets, %0d cleared and %0d counted", cleared + counted, cleared, counted);
+    if (cleared == 0 || counted == 0) fail("the drops did not reach both sides of the clearing edge");
+    if (preset_on && edge_hits != 1)
+      fail($sformatf("%0d drops fell on the clearing edge, one at each offset should give exactly one", edge_hits));
+
+    expect_reg(AddrId, '1, IdValue, "ID after the saturate run");
+  endtask
+
   // With no work left, no gated clock may pulse.
   task automatic check_idle_clocks();
     logic [31:0] value;
@@ -2146,6 +2374,7 @@
       "ready_pattern": run_ready_pattern();
       "ready_edges": run_ready_edges();
       "first_cycle": run_first_cycle();
+      "saturate": run_saturate();
       default: fail($sformatf("unknown test %s", test));
     endcase
     check_idle_clocks();
--- /dev/null
+++ b/tb/cdu_dropped_preset.sv
@@ -0,0 +1,47 @@
+`timescale 1ns/1ps
+
+// Preset of the DROPPED count, bound into the registers for the saturate run
+
+// Set by the testbench, except bound, which tells it that the preset module is
+// in the design. The preset module clears request once the count holds value.
+package cdu_dropped_preset;
+  bit          bound = 1'b0;
+  logic [31:0] value = '0;
+  bit          request = 1'b0;
+  realtime     clear_time = -1.0;
+  realtime     drop_time = -2.0;
+endpackage
+
+module cdu_dropped_preset_driver (
+  input logic       clk,
+  input logic       access,
+  input logic       access_write,
+  input logic [7:0] access_address,
+  input logic       drop
+);
+
+  initial cdu_dropped_preset::bound = 1'b1;
+
+  // The count is forced from one falling edge of clk to the next, so that a
+  // rising edge passes while it is held. Released at once, the force would be
+  // undone in Verilator, which keeps the register's own value.
+  always @(negedge clk) begin
+    if (cdu_dropped_preset::request) begin
+      force cdu_registers.dropped = cdu_dropped_preset::value;
+      @(negedge clk);
+      release cdu_registers.dropped;
+      cdu_dropped_preset::request = 1'b0;
+    end
+  end
+
+  // edges of the last DROPPED write and the last drop
+  always @(posedge clk) begin
+    if (access && access_write && access_address == 8'h04) cdu_dropped_preset::clear_time = $realtime;
+    if (drop) cdu_dropped_preset::drop_time = $realtime;
+  end
+
+endmodule
+
+bind cdu_registers cdu_dropped_preset_driver u_dropped_preset (
+  .clk(clk), .access(access), .access_write(access_write), .access_address(access_address), .drop(drop)
+);
