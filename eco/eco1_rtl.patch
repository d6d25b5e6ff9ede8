--- a/rtl/cdu_registers.sv
+++ b/rtl/cdu_registers.sv
@@ -17,7 +17,7 @@
   output logic [7:0]   tile_valid
 );
 
-  localparam logic [31:0] IDENTIFIER = 32'h4344_5501;
+  localparam logic [31:0] IDENTIFIER = 32'h4344_5502;
 
   logic        write;
   logic        enable;
@@ -44,10 +44,11 @@
       end else if (flush_done) begin
         busy <= 1'b0;
       end
-      // a drop at the clearing edge is counted after the clear
+      // a drop at the clearing edge is counted after the clear, and the count
+      // stops at all ones
       if (write & (access_address == 8'h04)) begin
         dropped <= {31'd0, drop};
-      end else begin
+      end else if (dropped != 32'hFFFF_FFFF) begin
         dropped <= dropped + {31'd0, drop};
       end
       for (int lane = 0; lane < 8; lane++) begin
