--- a/rtl/cdu_registers.sv
+++ b/rtl/cdu_registers.sv
@@ -17,13 +17,14 @@
   output logic [7:0]   tile_valid
 );
 
-  localparam logic [31:0] IDENTIFIER = 32'h4344_5502;
+  localparam logic [31:0] IDENTIFIER = 32'h4344_5503;
 
   logic        write;
   logic        enable;
   logic        busy;
   logic [7:0]  flush_mask;
   logic [31:0] dropped;
+  logic        late_tile_write;
 
   assign write = access & access_write;
   assign enable_next = (write & (access_address == 8'h01)) ? access_write_data[0] : enable;
@@ -36,6 +37,7 @@
       flush_mask <= 8'd0;
       dropped <= 32'd0;
       tile_valid <= 8'd0;
+      late_tile_write <= 1'b0;
     end else begin
       enable <= enable_next;
       if (flush_start) begin
@@ -56,6 +58,13 @@
           tile_valid[lane] <= access_write_data[31];
         end
       end
+      // a TILE write while the particle path is not empty is flagged until a
+      // STATUS write clears the flag
+      if (write & (access_address == 8'h03)) begin
+        late_tile_write <= 1'b0;
+      end else if (write & (access_address[7:3] == 5'b00001) & ~path_empty) begin
+        late_tile_write <= 1'b1;
+      end
     end
   end
 
@@ -75,7 +84,7 @@
       8'h00: access_read_data = IDENTIFIER;
       8'h01: access_read_data = {31'd0, enable};
       8'h02: access_read_data = {busy, 23'd0, flush_mask};
-      8'h03: access_read_data = {22'd0, path_empty, busy, lane_ready};
+      8'h03: access_read_data = {21'd0, late_tile_write, path_empty, busy, lane_ready};
       8'h04: access_read_data = dropped;
       8'h08, 8'h09, 8'h0A, 8'h0B, 8'h0C, 8'h0D, 8'h0E, 8'h0F: access_read_data = {tile_valid[access_address[2:0]], 1'b0, tile_fields[30*access_address[2:0] +: 30]};
       default: access_read_data = 32'd0;
