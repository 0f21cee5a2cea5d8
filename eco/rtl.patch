diff -ru a/rtl/pct_regs.sv b/rtl/pct_regs.sv
--- a/rtl/pct_regs.sv
+++ b/rtl/pct_regs.sv
@@ -25,6 +25,7 @@
   input  logic [31:0]        log_rdata,
   input  logic               early_set,
   input  logic               all_out,
+  input  logic               set_in_window,
   input  logic               log_lost,
   input  logic [3:0]         underrun,
   input  logic [3:0]         head_out,
@@ -41,11 +42,12 @@
   output logic [3:0][15:0]   phase_coef,
   output logic [3:0][39:0]   shadow_offset,
   output logic               apply_request,
-  output logic               preset_request
+  output logic               preset_request,
+  output logic               coast_stop
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h5043_5401;
-  localparam logic [11:0] STATUS_BITS = 12'hFF7;
+  localparam logic [31:0] BLOCK_ID = 32'h5043_5402;
+  localparam logic [11:0] STATUS_BITS = 12'hFFF;
 
   logic [3:0]        ready_count;
   logic              request_seen;
@@ -68,6 +70,7 @@
   logic              status_write;
   logic              early_clear;
   logic              command_write;
+  logic              coast_write;
   logic              snapshot_load;
   logic [11:0]       status;
   logic [11:0]       status_set;
@@ -75,6 +78,10 @@
   logic [15:0]       early_count;
   logic [15:0]       snapshot_position;
   logic [23:0]       snapshot_velocity;
+  logic [15:0]       coast_limit;
+  logic [15:0]       coast_count;
+  logic [15:0]       coast_next;
+  logic              coast_reached;
   logic [31:0]       global_rdata;
   logic [3:0][31:0]  head_rdata;
   logic [31:0]       rdata;
@@ -185,6 +192,7 @@
   assign status_write = global_write && global_offset == 8'h14;
   assign early_clear = global_write && global_offset == 8'h18;
   assign snapshot_load = read_complete && global_hit && global_offset == 8'h20;
+  assign coast_write = global_write && global_offset == 8'h2C;
 
   // filter and amplitude window
   pct_clock_gate u_config_gate (
@@ -227,9 +235,39 @@
     end
   end
 
+  // coast limit
+  always_ff @(posedge clk) begin
+    if (core_srst) begin
+      coast_limit <= '0;
+    end else if (coast_write) begin
+      coast_limit <= front_wdata[15:0];
+    end
+  end
+
+  always_comb begin
+    if (set_in_window) begin
+      coast_next = '0;
+    end else if (coast_count == 16'hFFFF) begin
+      coast_next = coast_count;
+    end else begin
+      coast_next = coast_count + 16'd1;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (core_srst) begin
+      coast_count <= '0;
+    end else begin
+      coast_count <= coast_next;
+    end
+  end
+
+  assign coast_reached = coast_limit != 16'd0 && coast_next >= coast_limit;
+  assign coast_stop = status[3];
+
   // an event in the same cycle as a write that clears its STATUS bit sets the bit again, to avoid
   // losing the event.
-  assign status_set = {head_out, underrun, 1'b0, log_lost, all_out, early_set};
+  assign status_set = {head_out, underrun, coast_reached, log_lost, all_out, early_set};
   assign status_clear = status_write ? front_wdata[11:0] : 12'd0;
 
   always_ff @(posedge clk) begin
@@ -346,6 +384,7 @@
       8'h20: global_rdata = broadcast_position[31:0];
       8'h24: global_rdata = {16'd0, snapshot_position};
       8'h28: global_rdata = {{8{snapshot_velocity[23]}}, snapshot_velocity};
+      8'h2C: global_rdata = {16'd0, coast_limit};
       default: global_rdata = '0;
     endcase
   end
diff -ru a/rtl/pct_top.sv b/rtl/pct_top.sv
--- a/rtl/pct_top.sv
+++ b/rtl/pct_top.sv
@@ -65,6 +65,7 @@
   logic                              early_set;
   logic [3:0]                        head_out;
   logic                              all_out;
+  logic                              coast_stop;
   logic                              lane_valid;
   logic [1:0]                        lane_slot;
   logic [LANES-1:0][27:0]            lane_sample;
@@ -146,6 +147,7 @@
     .log_rdata          (log_rdata),
     .early_set          (early_set),
     .all_out            (all_out),
+    .set_in_window      (unwrap_valid && !all_out),
     .log_lost           (log_lost),
     .underrun           (underrun),
     .head_out           (head_out),
@@ -162,7 +164,8 @@
     .phase_coef         (phase_coef),
     .shadow_offset      (shadow_offset),
     .apply_request      (apply_request),
-    .preset_request     (preset_request)
+    .preset_request     (preset_request),
+    .coast_stop         (coast_stop)
   );
 
   // sample input and lanes
@@ -295,6 +298,7 @@
       .scan_en            (scan_en),
       .lookahead_position (lookahead_position),
       .lookahead_jump     (lookahead_jump),
+      .coast_stop         (coast_stop),
       .timestamp          (timestamp),
       .bus_write          (bus_write),
       .bus_offset         (bus_offset),
diff -ru a/rtl/pct_trigger.sv b/rtl/pct_trigger.sv
--- a/rtl/pct_trigger.sv
+++ b/rtl/pct_trigger.sv
@@ -10,6 +10,7 @@
   input  logic        scan_en,
   input  logic [47:0] lookahead_position,
   input  logic        lookahead_jump,
+  input  logic        coast_stop,
   input  logic [31:0] timestamp,
   input  logic        bus_write,
   input  logic [5:0]  bus_offset,
@@ -658,7 +659,8 @@
     end
   end
 
-  assign fire = hit & !blocked;
+  // past the coast limit a hit retires its entry as missed, with no pulse and no record
+  assign fire = hit & !blocked & !coast_stop;
   assign missed = retire & !fire;
 
   // arming and pending flags
@@ -811,7 +813,7 @@
       record_valid <= 1'b0;
     end else begin
       decided_fire <= fire;
-      decided_record <= retire;
+      decided_record <= retire & !coast_stop;
       divided_fire <= decided_fire;
       divided_record <= decided_record;
       coded_fire <= divided_fire;
