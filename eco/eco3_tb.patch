--- a/tb/cdu_tb.sv
+++ b/tb/cdu_tb.sv
@@ -6,7 +6,7 @@
   localparam int BeatDepth = 16384;
   localparam int SplitDepth = 17 * 768 + 8;
   localparam int FlushBeats = 384;
-  localparam logic [31:0] IdValue = 32'h4344_5502;
+  localparam logic [31:0] IdValue = 32'h4344_5503;
 
   localparam logic [7:0] AddrId = 8'h00;
   localparam logic [7:0] AddrControl = 8'h01;
@@ -379,7 +379,8 @@
     end
   end
 
-  // Current port: ready (0), random (1), driven by the run (3) or toggling (4)
+  // Current port: ready (0), random (1), held low (2), driven by the run (3)
+  // or toggling (4)
   localparam int ReadyByRun = 3;
   localparam int ReadyToggle = 4;
   int  c_ready_mode = 0;
@@ -391,6 +392,7 @@
   always @(negedge clk) begin
     case (c_ready_mode)
       0: c_ready = 1'b1;
+      2: c_ready = 1'b0;
       ReadyByRun: ;
       ReadyToggle: c_ready = !c_ready;
       default: begin
@@ -2315,6 +2317,461 @@
     expect_reg(AddrId, '1, IdValue, "ID after the saturate run");
   endtask
 
+  // late_tile: STATUS bit 10, LATE_TILE_WRITE (release 1.3). A write to any
+  // TILE register performed in a cycle in which STATUS bit 9 reads 0 sets it;
+  // any STATUS write and rst_n clear it, and reg_rst_n alone leaves it. The
+  // run sets it with a particle held in stage 1's register behind a flush that
+  // c_ready holds, with particles flowing, and with one particle in the port
+  // register alone, and shows that a TILE write with the path empty, or with a
+  // particle presented but not accepted, leaves it.
+  function automatic logic [159:0] tile_particle(int lane, bit charged);
+    logic [159:0] word;
+    int coordinate;
+    word = '0;
+    for (int axis = 0; axis < 3; axis++) begin
+      coordinate = int'(tile_shadow[lane][10 * axis +: 10]) * 6 * 16384 + 16384 + int'($urandom % (4 * 16384));
+      word[24 * axis +: 24] = 24'(coordinate);
+      word[72 + 24 * axis +: 24] = 24'(coordinate + int'($urandom % 16384) - 8192);
+    end
+    word[159:144] = charged ? 16'($urandom) : 16'h0;
+    return word;
+  endfunction
+
+  // Reads STATUS and checks LATE_TILE_WRITE; the bits above it read zero.
+  task automatic read_late(bit expected, string what, output logic [31:0] value);
+    reg_rd(AddrStatus, value);
+    if (value[31:11] !== '0) fail($sformatf("%s: STATUS %h has bits above bit 10 set", what, value));
+    if (value[10] !== expected)
+      fail($sformatf("%s: STATUS %h, LATE_TILE_WRITE (bit 10) %b, expected %b", what, value, value[10], expected));
+  endtask
+
+  task automatic expect_late(bit expected, string what);
+    logic [31:0] value;
+    read_late(expected, what, value);
+  endtask
+
+  // reg_rst_n alone for its minimum, then one access started in the first
+  // reg_clk cycle after it ends, as in the regrst run
+  task automatic late_reg_reset(bit write, logic [7:0] address, logic [31:0] data, output logic [31:0] value);
+    bit done;
+    reg_wait_idle();
+    set_reg_rst(1'b0);
+    repeat (RegRstCycles) reg_rise();
+    reg_fall();
+    set_reg_rst(1'b1);
+    reg_start(write, address, data);
+    reg_finish(value, done);
+    if (!done) fail($sformatf("access to %h in the first cycle after reg_rst_n not completed", address));
+  endtask
+
+  // rst_n alone with particles still flowing, kept up until the reset reaches
+  // the port; a particle waits at the port from the first cycle after the
+  // reset, and one access starts in the first reg_clk cycle after it, as in
+  // the rst run.
+  task automatic late_rst(bit write, logic [7:0] address, logic [31:0] data, output logic [31:0] value);
+    bit done;
+    if (!feed_on || accepted >= feed_limit) fail("no particle left to flow when rst_n asserts");
+    $display("late_tile: rst_n asserted with %0d of %0d particles accepted", accepted, feed_limit);
+    assert_rst();
+    while (rst_low_edges < 4) @(posedge clk);
+    feed_on = 1'b0;
+    @(negedge clk);
+    step_off_edges();
+    restart_feed();
+    feed[0] = tile_particle(0, 1'b0);
+    feed_count = 1;
+    feed_limit = 1;
+    feed_at_release = 1'b1;
+    hold_rst();
+    reg_fall();
+    reg_start(write, address, data);
+    reg_finish(value, done);
+    if (!done) fail($sformatf("access to %h in the first cycle after rst_n not completed", address));
+  endtask
+
+  // Waits until p_ready has stayed low for 100 cycles with words left to send.
+  task automatic wait_backed_up(string what);
+    int quiet = 0, waited = 0;
+    while (quiet < 100) begin
+      @(posedge clk);
+      quiet = p_ready || accepted >= feed_limit ? 0 : quiet + 1;
+      waited++;
+      if (waited > 3000) begin
+        fail($sformatf("the particle path did not back up %s", what));
+        finish_run();
+      end
+    end
+  endtask
+
+  // A TILE write, of the value the register holds, while particles for every
+  // lane flow back to back. From the first transfer on, and while words are
+  // left to send, the port register or the stages behind it hold a particle,
+  // so STATUS bit 9 reads 0 in every cycle of the write.
+  task automatic late_in_traffic(string what);
+    logic [31:0] value;
+    int lane, start;
+
+    p_gap_percent = 0;
+    for (int i = 0; i < 600; i++) begin
+      feed[feed_count] = random_particle();
+      feed_count++;
+    end
+    start = accepted;
+    feed_limit = feed_count;
+    feed_on = 1'b1;
+    while (accepted < start + 40) @(posedge clk);
+    lane = $urandom % 8;
+    reg_wr(AddrTile + 8'(lane), tile_shadow[lane]);
+    if (accepted >= feed_limit) fail($sformatf("particles ran out before the TILE%0d write in traffic ended", lane));
+    read_late(1'b1, $sformatf("after a TILE%0d write with particles flowing, %s", lane, what), value);
+  endtask
+
+  // The path empty: after reset, with a particle presented while
+  // CONTROL.ENABLE is 0 (not accepted, so not in the port register), and
+  // after the particle has passed
+  task automatic late_path_empty();
+    logic [31:0] value;
+
+    read_late(1'b0, "after reset", value);
+    if (value[9] !== 1'b1) fail($sformatf("STATUS %h after reset: particle path not empty", value));
+    random_tiles();
+    expect_late(1'b0, "after the TILE writes of the configuration");
+
+    feed[feed_count] = tile_particle(0, 1'b0);
+    feed_count++;
+    feed_limit = feed_count;
+    feed_on = 1'b1;
+    repeat (20) @(posedge clk);
+    if (!p_valid || accepted != 0) fail("the particle is not waiting at the port with CONTROL.ENABLE 0");
+    read_late(1'b0, "with a particle presented and CONTROL.ENABLE 0", value);
+    if (value[9] !== 1'b1) fail($sformatf("STATUS %h: bit 9 reads 0 with no particle accepted", value));
+    for (int lane = 0; lane < 8; lane++) reg_wr(AddrTile + 8'(lane), tile_shadow[lane]);
+    read_late(1'b0, "after TILE writes with a particle presented but not accepted", value);
+    if (value[9] !== 1'b1 || !p_valid || accepted != 0)
+      fail($sformatf("STATUS %h: the presented particle did not stay out of the path", value));
+
+    reg_wr(AddrControl, 32'h1);
+    while (accepted < feed_count) @(posedge clk);
+    wait_path_empty();
+    for (int lane = 0; lane < 8; lane++) reg_wr(AddrTile + 8'(lane), tile_shadow[lane]);
+    read_late(1'b0, "after TILE writes with the path empty", value);
+    if (value[9] !== 1'b1) fail($sformatf("STATUS %h: path not empty after the TILE writes", value));
+    reg_wr(AddrStatus, 32'hffff_ffff);
+    expect_late(1'b0, "after a STATUS write of ffffffff with the flag clear");
+  endtask
+
+  // Lane 0 flushes while c_ready holds the current port low, so the particles
+  // for lane 0 sent after the flush fill its queue, the next one waits in
+  // stage 1's register for a particle credit and the ones behind it stop the
+  // port. In that state nothing moves, so STATUS reads the same before and
+  // after each access.
+  task automatic late_held();
+    logic [31:0] at_start, at_write, value;
+    logic [31:0] clear_data [4];
+    logic [7:0] elsewhere [8];
+    int held;
+    longint start;
+
+    clear_data = '{32'h0, 32'hffff_ffff, 32'h0000_0400, 32'hffff_fbff};
+    elsewhere = '{8'h05, 8'h06, 8'h07, 8'h10, 8'h18, 8'h48, 8'h88, 8'hf8};
+    c_ready_mode = 2;
+    reg_wr(AddrFlush, 32'h1);
+    for (int i = 0; i < 16; i++) begin
+      feed[feed_count] = tile_particle(0, 1'b0);
+      if (particle_lane(feed[feed_count]) != 0) fail("the particle for lane 0 is not routed to lane 0");
+      feed_count++;
+    end
+    feed_limit = feed_count;
+    feed_on = 1'b1;
+    wait_backed_up("behind lane 0's held flush");
+    held = accepted;
+    start = cycle;
+    $display("late_tile: %0d of 16 particles accepted behind the held flush", held - (feed_count - 16));
+    read_late(1'b0, "with particles held behind the flush, before any TILE write", at_start);
+    if (at_start[9] !== 1'b0 || at_start[8] !== 1'b1)
+      fail($sformatf("STATUS %h with particles held behind the flush: bit 9 should read 0 and bit 8 1", at_start));
+
+    // Writes to other addresses, and reads of every TILE register, leave it.
+    reg_wr(AddrControl, 32'h1);
+    reg_wr(AddrDropped, $urandom);
+    reg_wr(AddrFlush, 32'h0);
+    reg_wr(AddrId, 32'hffff_ffff);
+    foreach (elsewhere[i]) reg_wr(elsewhere[i], 32'hffff_ffff);
+    for (int lane = 0; lane < 8; lane++) reg_rd(AddrTile + 8'(lane), value);
+    read_late(1'b0, "after writes to addresses other than TILE and TILE reads, with the path held", value);
+    if (value[9:0] !== at_start[9:0] || accepted != held)
+      fail($sformatf("STATUS %h after the other writes, %h before: the held path moved", value, at_start));
+
+    // Each TILE register sets it, and STATUS writes of any data clear it.
+    for (int lane = 0; lane < 8; lane++) begin
+      reg_wr(AddrTile + 8'(lane), tile_shadow[lane]);
+      read_late(1'b1, $sformatf("after a TILE%0d write with a particle held in stage 1's register", lane), at_write);
+      if (at_write[9] !== 1'b0 || accepted != held)
+        fail($sformatf("STATUS %h after the TILE%0d write: the path did not stay held", at_write, lane));
+      if (lane == 0) begin
+        expect_late(1'b1, "read again, after a TILE0 write with the path held");
+        reg_wr(AddrControl, 32'h1);
+        reg_wr(AddrDropped, 32'h0);
+        reg_wr(AddrFlush, 32'h0);
+        reg_wr(8'h05, 32'hffff_ffff);
+        reg_rd(AddrTile, value);
+        reg_wr(AddrTile + 8'd1, tile_shadow[1]);
+        expect_late(1'b1, "after other writes, a TILE read and a second TILE write, flag set");
+      end
+      reg_wr(AddrStatus, clear_data[lane % 4]);
+      read_late(1'b0, $sformatf("after a STATUS write of %h with the path held", clear_data[lane % 4]), value);
+      if (value[9:0] !== at_write[9:0])
+        fail($sformatf("STATUS bits 9:0 read %h before and %h after a STATUS write of %h",
+                       at_write[9:0], value[9:0], clear_data[lane % 4]));
+    end
+    reg_wr(AddrStatus, 32'hffff_ffff);
+    read_late(1'b0, "after a STATUS write of ffffffff with the flag clear and the path held", value);
+    if (value[9:0] !== at_start[9:0]) fail($sformatf("STATUS %h after a STATUS write, %h before", value, at_start));
+
+    // reg_rst_n alone keeps it; the first access after it is performed normally.
+    reg_wr(AddrTile + 8'd7, tile_shadow[7]);
+    expect_late(1'b1, "after a TILE7 write with the path held");
+    late_reg_reset(1'b0, AddrStatus, '0, value);
+    if (value[10] !== 1'b1 || value[9] !== 1'b0)
+      fail($sformatf("STATUS %h read in the first cycle after reg_rst_n: bit 10 should read 1, bit 9 0", value));
+    expect_late(1'b1, "after reg_rst_n alone, with the path held");
+    reg_wr(AddrStatus, 32'h0);
+    expect_late(1'b0, "after a STATUS write, before reg_rst_n");
+    late_reg_reset(1'b1, AddrTile + 8'd3, tile_shadow[3], value);
+    read_late(1'b1, "after a TILE3 write in the first cycle after reg_rst_n, with the path held", value);
+    if (value[9] !== 1'b0 || accepted != held) fail($sformatf("STATUS %h: the path did not stay held over reg_rst_n", value));
+    $display("late_tile: path held for %0d cycles", cycle - start);
+
+    // The flag stays once the path empties.
+    c_ready_mode = 0;
+    while (accepted < feed_count) @(posedge clk);
+    wait_flush_idle();
+    wait_path_empty();
+    read_late(1'b1, "once the held particles have gone", value);
+    late_reg_reset(1'b0, AddrStatus, '0, value);
+    if (value[10] !== 1'b1 || value[9] !== 1'b1)
+      fail($sformatf("STATUS %h read in the first cycle after reg_rst_n: bit 10 should read 1, bit 9 1", value));
+    reg_wr(AddrTile + 8'd5, tile_shadow[5]);
+    expect_late(1'b1, "after a TILE5 write with the path empty and the flag set");
+    reg_wr(AddrStatus, 32'hffff_ffff);
+    expect_late(1'b0, "after a STATUS write of ffffffff with the path empty");
+    late_reg_reset(1'b1, AddrTile + 8'd6, tile_shadow[6], value);
+    read_late(1'b0, "after a TILE6 write in the first cycle after reg_rst_n, with the path empty", value);
+    if (value[9] !== 1'b1) fail($sformatf("STATUS %h: path not empty after reg_rst_n", value));
+  endtask
+
+  // One particle for lane 0 accepted offset - 6 clk cycles after the edge
+  // that takes the request of a TILE0 write into clk (request_edge_ps), at
+  // any period and phase; at 1.0 ns and the default phase it is released
+  // offset - 0.5 cycles after reg_req rises. The write makes TILE0 invalid,
+  // so the particle is dropped if it is dispatched after the write. Returns
+  // LATE_TILE_WRITE and DROPPED read afterwards, and where the particle was
+  // accepted: -1 before reg_req rose, 1 after reg_ack rose, 0 in between.
+  task automatic late_offset(int offset, output bit late, output bit dropped, output int position);
+    logic [31:0] value, valid_tile;
+    bit done;
+    int index;
+    real req_time, ack_time;
+    longint accept_ps;
+
+    valid_tile = tile_shadow[0];
+    index = feed_count;
+    feed[feed_count] = tile_particle(0, 1'b0);
+    feed_count++;
+    access_with_release(1'b1, AddrTile, {1'b0, valid_tile[30:0]}, offset - 6, value, done, accept_ps);
+    req_time = req_rise_time;
+    ack_time = ack_rise_time;
+    while (accepted < feed_count) @(posedge clk);
+    check_placed(index, accept_ps, $sformatf("TILE0 write, offset %0d", offset));
+    wait_path_empty();
+    reg_rd(AddrStatus, value);
+    late = value[10];
+    reg_rd(AddrDropped, value);
+    if (value !== 32'h0 && value !== 32'h1) fail($sformatf("DROPPED reads %h after one particle", value));
+    dropped = value === 32'h1;
+    position = accept_time[index] < req_time ? -1 : accept_time[index] > ack_time ? 1 : 0;
+    reg_wr(AddrStatus, 32'h0);
+    reg_wr(AddrDropped, 32'h0);
+    reg_wr(AddrTile, valid_tile);
+  endtask
+
+  // One particle for lane 0 placed at the same offset from the edge that
+  // takes the request of a STATUS read; returns bit 9 of the value read and
+  // where the particle was accepted, as above.
+  task automatic path_offset(int offset, output bit path_empty, output int position);
+    logic [31:0] value;
+    bit done;
+    int index;
+    real req_time, ack_time;
+    longint accept_ps;
+
+    index = feed_count;
+    feed[feed_count] = tile_particle(0, 1'b0);
+    feed_count++;
+    access_with_release(1'b0, AddrStatus, '0, offset - 6, value, done, accept_ps);
+    req_time = req_rise_time;
+    ack_time = ack_rise_time;
+    path_empty = value[9];
+    while (accepted < feed_count) @(posedge clk);
+    check_placed(index, accept_ps, $sformatf("STATUS read, offset %0d", offset));
+    wait_path_empty();
+    position = accept_time[index] < req_time ? -1 : accept_time[index] > ack_time ? 1 : 0;
+  endtask
+
+  // The offsets step by one until two past the run of marked ones, then by
+  // four until the particle comes after reg_ack three times.
+  function automatic int next_offset(bit marks [64], int offsets [64], int count);
+    bit seen = 1'b0;
+    int clear = 0;
+    for (int i = 0; i < count; i++) begin
+      if (marks[i]) begin
+        seen = 1'b1;
+        clear = 0;
+      end else if (seen) clear++;
+    end
+    return offsets[count - 1] + (seen && clear >= 2 ? 4 : 1);
+  endfunction
+
+  // The first and last marked offsets; the marks must make one run, after
+  // the first offset of the sweep.
+  function automatic void offset_run(bit marks [64], int offsets [64], int count, string what,
+                                     output int first, output int last);
+    first = -1;
+    last = -1;
+    for (int i = 0; i < count; i++)
+      if (marks[i]) begin
+        if (first < 0) first = i;
+        last = i;
+      end
+    if (first < 0) begin
+      fail($sformatf("%s at no offset of the sweep, though the particle was in the path at some", what));
+      return;
+    end
+    if (first == 0) fail($sformatf("%s at the first offset of the sweep, which must start before the path", what));
+    for (int i = first; i <= last; i++)
+      if (!marks[i]) fail($sformatf("offset %0d: not %s, inside the run of offsets that are", offsets[i], what));
+  endfunction
+
+  // A particle in the port register alone. One particle is placed at each
+  // clk offset across a STATUS read, and then across a TILE write. Both
+  // sweeps count the offsets from the clk edge that takes the request, so an
+  // offset puts the particle at the same place in the path, against the cycle
+  // in which the access is performed, in both sweeps and at any period and
+  // phase. The read shows bit 9 at 0 at the offsets at which the particle is
+  // in the path when the read is performed; the last of them is the particle
+  // accepted in the cycle before, so in the port register alone. The write
+  // must set the flag at exactly those offsets. At the offsets before the
+  // write's run the particle goes by the old TILE0; from the second of the run
+  // on it goes by the new one and is dropped.
+  task automatic late_port_sweep();
+    bit busy_at [64], late_at [64], dropped_at [64];
+    int position_at [64], offset_at [64];
+    int count, after_ack, first, last, busy_first, busy_last, busy_from, busy_to;
+    bit path_empty;
+
+    for (int lane = 1; lane < 8; lane++) reg_wr(AddrTile + 8'(lane), 32'h0);
+    reg_wr(AddrTile, {2'b10, 10'($urandom % 64), 10'($urandom % 64), 10'($urandom % 64)});
+    reg_wr(AddrDropped, 32'h0);
+    reg_wr(AddrStatus, 32'h0);
+
+    // Across a STATUS read
+    count = 0;
+    after_ack = 0;
+    while (after_ack < 3 && count < 64) begin
+      offset_at[count] = count == 0 ? -6 : next_offset(busy_at, offset_at, count);
+      path_offset(offset_at[count], path_empty, position_at[count]);
+      busy_at[count] = !path_empty;
+      if (position_at[count] > 0) after_ack++;
+      if (busy_at[count] && position_at[count] > 0)
+        fail($sformatf("offset %0d: STATUS bit 9 read 0 before the particle was accepted", offset_at[count]));
+      count++;
+    end
+    offset_run(busy_at, offset_at, count, "STATUS bit 9 read 0", busy_first, busy_last);
+    if (busy_first < 0) return;
+    busy_from = offset_at[busy_first];
+    busy_to = offset_at[busy_last];
+    $display("late_tile: STATUS read with one particle at offsets -6 to %0d: bit 9 read 0 from %0d to %0d",
+             offset_at[count - 1], busy_from, busy_to);
+    expect_late(1'b0, "after the STATUS reads of the sweep");
+
+    // Across a TILE write
+    count = 0;
+    after_ack = 0;
+    while (after_ack < 3 && count < 64) begin
+      offset_at[count] = count == 0 ? -6 : next_offset(late_at, offset_at, count);
+      late_offset(offset_at[count], late_at[count], dropped_at[count], position_at[count]);
+      if (position_at[count] > 0) after_ack++;
+      count++;
+    end
+    for (int i = 0; i < count; i++)
+      $display("late_tile:   offset %0d: accepted %s, LATE_TILE_WRITE %b, %s", offset_at[i],
+               position_at[i] < 0 ? "before reg_req" : position_at[i] > 0 ? "after reg_ack" : "in between",
+               late_at[i], dropped_at[i] ? "dropped (new TILE0)" : "deposited (old TILE0)");
+    offset_run(late_at, offset_at, count, "LATE_TILE_WRITE set", first, last);
+    if (first < 0) return;
+    $display("late_tile: TILE0 write with one particle at offsets -6 to %0d: LATE_TILE_WRITE set from %0d to %0d",
+             offset_at[count - 1], offset_at[first], offset_at[last]);
+    if (offset_at[last] - offset_at[first] != busy_to - busy_from)
+      fail($sformatf("LATE_TILE_WRITE set at %0d offsets, but STATUS bit 9 reads 0 at %0d: %s",
+                     offset_at[last] - offset_at[first] + 1, busy_to - busy_from + 1,
+                     offset_at[last] - offset_at[first] < busy_to - busy_from
+                       ? "a particle in part of the path does not set it" : "it is set with the path empty"));
+    else if (offset_at[first] != busy_from)
+      fail($sformatf("LATE_TILE_WRITE set from offset %0d to %0d, but STATUS bit 9 reads 0 from %0d to %0d",
+                     offset_at[first], offset_at[last], busy_from, busy_to));
+    for (int i = 0; i < count; i++) begin
+      if (late_at[i] && position_at[i] > 0)
+        fail($sformatf("offset %0d: LATE_TILE_WRITE set by a write acknowledged before the particle was accepted",
+                       offset_at[i]));
+      if (i < first && dropped_at[i])
+        fail($sformatf("offset %0d: particle dropped by the new TILE0, yet the write left the flag clear", offset_at[i]));
+      if (i > first && !dropped_at[i])
+        fail($sformatf("offset %0d: particle in the path or behind it at the write went by the old TILE0", offset_at[i]));
+    end
+  endtask
+
+  task automatic run_late_tile();
+    logic [31:0] value;
+
+    reset_both();
+    restart_feed();
+    beat_mode = BeatShape;
+    c_ready_mode = 0;
+    p_gap_percent = 0;
+    expect_reg(AddrId, '1, IdValue, "ID before the late_tile run");
+
+    late_path_empty();
+    late_held();
+    late_port_sweep();
+
+    // rst_n alone in mid traffic clears it; a STATUS read first after it
+    random_tiles();
+    late_in_traffic("before the first rst_n");
+    late_rst(1'b0, AddrStatus, '0, value);
+    if (value[10] !== 1'b0 || value[9] !== 1'b1)
+      fail($sformatf("STATUS %h read in the first cycle after rst_n: bit 10 should read 0, bit 9 1", value));
+    expect_late(1'b0, "after rst_n alone in mid traffic");
+
+    // The same with a TILE write first after rst_n, which finds the path
+    // empty: CONTROL.ENABLE is 0, and the particle at the port waits.
+    random_tiles();
+    reg_wr(AddrControl, 32'h1);
+    late_in_traffic("before the second rst_n");
+    late_rst(1'b1, AddrTile + 8'd2, tile_shadow[2], value);
+    read_late(1'b0, "after a TILE2 write in the first cycle after rst_n", value);
+    if (value[9] !== 1'b1 || accepted != 0)
+      fail($sformatf("STATUS %h after rst_n: a particle entered the path with CONTROL.ENABLE 0", value));
+
+    // The lanes finish their clear, and the flag is still clear.
+    for (int polls = 0; polls < 100; polls++) begin
+      reg_rd(AddrStatus, value);
+      if (value[9:0] === 10'h2ff) break;
+    end
+    if (value[9:0] !== 10'h2ff) fail($sformatf("STATUS %h: lanes not ready after rst_n", value));
+    read_late(1'b0, "at the end", value);
+    expect_reg(AddrId, '1, IdValue, "ID after the late_tile run");
+  endtask
+
   // With no work left, no gated clock may pulse.
   task automatic check_idle_clocks();
     logic [31:0] value;
@@ -2375,6 +2832,7 @@
       "ready_edges": run_ready_edges();
       "first_cycle": run_first_cycle();
       "saturate": run_saturate();
+      "late_tile": run_late_tile();
       default: fail($sformatf("unknown test %s", test));
     endcase
     check_idle_clocks();
