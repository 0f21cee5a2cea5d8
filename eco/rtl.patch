diff -ru a/rtl/pct_regs.sv b/rtl/pct_regs.sv
--- a/rtl/pct_regs.sv
+++ b/rtl/pct_regs.sv
@@ -46,7 +46,7 @@
   output logic               coast_stop
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h5043_5402;
+  localparam logic [31:0] BLOCK_ID = 32'h5043_5403;
   localparam logic [11:0] STATUS_BITS = 12'hFFF;
 
   logic [3:0]        ready_count;
@@ -80,6 +80,7 @@
   logic [15:0]       coast_count;
   logic [15:0]       coast_next;
   logic              coast_reached;
+  logic              coast_open;
   logic [31:0]       global_rdata;
   logic [3:0][31:0]  head_rdata;
   logic [31:0]       rdata;
@@ -208,7 +209,7 @@
       lookahead <= '0;
       amp_min <= '0;
       amp_max <= '1;
-      coast_limit <= '0;
+      coast_limit <= 16'h1000;
     end else begin
       if (global_offset == 8'h04) begin
         shift_p <= front_wdata[4:0];
@@ -257,7 +258,17 @@
     end
   end
 
-  assign coast_reached = coast_limit != 16'd0 && coast_next >= coast_limit;
+  // after a core reset, COAST is held off until the first set with a head in its window has cleared the count, so
+  // that the default limit does not stop a stream that starts late
+  always_ff @(posedge clk) begin
+    if (core_srst) begin
+      coast_open <= 1'b0;
+    end else if (set_in_window) begin
+      coast_open <= 1'b1;
+    end
+  end
+
+  assign coast_reached = coast_open && coast_limit != 16'd0 && coast_next >= coast_limit;
   assign coast_stop = status[3];
 
   // an event in the same cycle as a write that clears its STATUS bit sets the bit again, to avoid
