--- a/tb/cdu_tb.sv
+++ b/tb/cdu_tb.sv
@@ -2797,6 +2797,42 @@
 `endif
   endtask
 
+  // Combined runs of the 1.2 GHz grade, whose main bench holds twelve runs at
+  // most. Between two runs we make the idle check that ends a run alone, then
+  // both resets, and put c_ready and its mode back to their values at time
+  // zero, since the port runs set them up for themselves from there.
+  task automatic between_runs(string finished);
+    check_idle_clocks();
+    $display("%s done at cycle %0d with %0d errors", finished, cycle, errors);
+    c_ready_mode = 0;
+    port_record = 1'b0;
+    reset_both();
+    c_ready = 1'b0;
+  endtask
+
+  // clear_backlog: clear, then backlog. clear is the shortest run of the
+  // twelve, and both begin with both resets and load their own case, so
+  // neither needs a state that only time zero gives. clear goes first,
+  // because its lane 2 must clear its banks after rst_n alone, and backlog
+  // writes every TILE again before its traffic.
+  task automatic run_clear_backlog();
+    run_clear();
+    between_runs("clear");
+    run_backlog();
+  endtask
+
+  // current_port: the four current-port runs in turn (G10, R1, G11 and the
+  // first cycle after a reset)
+  task automatic run_current_port();
+    run_sustained();
+    between_runs("sustained");
+    run_ready_pattern();
+    between_runs("ready_pattern");
+    run_ready_edges();
+    between_runs("ready_edges");
+    run_first_cycle();
+  endtask
+
   initial begin
     wait (options_read);
     void'($urandom(seed));
@@ -2833,6 +2869,8 @@
       "first_cycle": run_first_cycle();
       "saturate": run_saturate();
       "late_tile": run_late_tile();
+      "clear_backlog": run_clear_backlog();
+      "current_port": run_current_port();
       default: fail($sformatf("unknown test %s", test));
     endcase
     check_idle_clocks();
