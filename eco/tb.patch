diff -ruN a/tb/model/pct_model_core.sv b/tb/model/pct_model_core.sv
--- a/tb/model/pct_model_core.sv
+++ b/tb/model/pct_model_core.sv
@@ -94,6 +94,7 @@
   logic [15:0] early_count;
   logic [15:0] coast_limit;
   logic [15:0] coast_count;
+  logic        coast_open;
   logic        coast_stop;
   logic        window_next;
   logic        window_registered;
@@ -246,8 +247,9 @@
 
     status = '0;
     early_count = '0;
-    coast_limit = '0;
+    coast_limit = 16'h1000;
     coast_count = '0;
+    coast_open = 1'b0;
     coast_stop = 1'b0;
     window_next = 1'b0;
     window_registered = 1'b0;
@@ -376,7 +378,7 @@
 
     if (address[15:8] == 8'h00) begin
       case (address[7:0])
-        8'h00: return 32'h50435402;
+        8'h00: return 32'h50435403;
         8'h04: return {10'd0, lookahead_count, 3'd0, shift_v, 3'd0, shift_p};
         8'h08: return {15'd0, amp_min};
         8'h0C: return {15'd0, amp_max};
@@ -1010,10 +1012,15 @@
     early_next = 1'b0;
     out_next = '0;
 
-    // coast count, judged against the limit held before this edge
-    if (window_registered) coast_count = '0;
-    else if (coast_count != 16'hFFFF) coast_count++;
-    if (coast_limit != 16'd0 && coast_count >= coast_limit) raise_status(COAST);
+    // coast count, judged against the limit held before this edge. After a reset nothing sets COAST until the first
+    // set with a head in its window has cleared the count.
+    if (window_registered) begin
+      coast_count = '0;
+      coast_open = 1'b1;
+    end else if (coast_count != 16'hFFFF) begin
+      coast_count++;
+    end
+    if (coast_open && coast_limit != 16'd0 && coast_count >= coast_limit) raise_status(COAST);
     window_next = 1'b0;
 
     for (int c = 0; c < 4; c++) begin
diff -ruN a/tb/pct_tb.sv b/tb/pct_tb.sv
--- a/tb/pct_tb.sv
+++ b/tb/pct_tb.sv
@@ -293,7 +293,10 @@
     core_high_ns = (period_ps / 2) / 1000.0;
     core_low_ns = (period_ps - period_ps / 2) / 1000.0;
     #(5.0);
+
+    // the edge is counted before clk_core rises, so every process that wakes on the edge reads its number
     forever begin
+      core_cycle++;
       clk_core = 1;
       #(core_high_ns);
       clk_core = 0;
@@ -314,7 +317,6 @@
   end
 
   always @(posedge clk_core) begin
-    core_cycle++;
     failure_log::cycle = core_cycle;
     if (core_cycle == core_fall_edge + 3) reg_edge_at_core_cleared = reg_edge;
     if (core_cycle == core_release_edge + 20) reg_edge_at_core_ready = reg_edge;
@@ -445,7 +447,10 @@
   endtask
 
   // core monitor and stimulus
+  // both act one time step (0.1 ps) after the falling edge, so a run that changes the stimulus or reads the monitor
+  // at that edge always comes first. The clk_reg grid is 0.3 ps off and never falls into that step.
   always @(negedge clk_core) begin
+    #(0.0001);
     if (checks_on && !finished) begin
       compare_core();
       core_monitor();
@@ -981,18 +986,21 @@
     end
   endtask
 
-  // the stream pauses around a command so that the command acts on a known set.
+  // the stream pauses around a command so that the command acts on a known set. The stream mode comes back through
+  // plan_stream, and the tag is set with it one cycle ahead, so both reach the set of the twelfth falling edge.
   task automatic command(input int bits, input longint new_home);
     int saved;
     saved = set_mode;
     set_mode = SET_OFF;
     repeat (BEAT_DELAY + 4) @(negedge clk_core);
     reg_write(ADDR_COMMAND, bits);
-    repeat (12) @(negedge clk_core);
+    repeat (11) @(negedge clk_core);
+    #(1.0);
     if ((bits & COMMAND_APPLY) != 0) home = new_home;
     tag_next_set = ((bits & COMMAND_PRESET) != 0 ? FLAG_PRESET : 0) | ((bits & COMMAND_APPLY) != 0 ? FLAG_APPLY : 0);
     if ((bits & COMMAND_APPLY) != 0) aligned = 1;
-    set_mode = saved;
+    plan_stream(core_cycle + 2, saved, set_interval);
+    @(negedge clk_core);
   endtask
 
   task automatic home_axis(input longint new_home);
@@ -1193,7 +1201,7 @@
   // motion starts at an edge that takes a set to keep its phase against the stream independent of the setup time.
   task automatic align_to_sets();
     if (set_mode != SET_EVERY) return;
-    do @(posedge clk_core); while ((core_cycle + 1 - last_presented) % set_interval != 0);
+    do @(posedge clk_core); while ((core_cycle - last_presented) % set_interval != 0);
   endtask
 
   task automatic move_to(input real goal, input real speed);
@@ -1244,10 +1252,18 @@
         coast_across_core_reset();
         start_over();
         scan_reset_at_decision();
+        start_over();
+        late_stream_after_reset();
+        for (int offset = 0; offset <= 1; offset++) begin
+          start_over();
+          gate_against_first_set(offset);
+        end
       end
       "reg_reset": begin
         run_reg_reset();
         coast_across_reg_reset();
+        start_over();
+        gate_across_reg_reset();
       end
       "reload": begin
         run_reload();
@@ -1270,6 +1286,8 @@
         run_count_collisions();
         start_over();
         run_coast_timing();
+        start_over();
+        run_default_limit();
       end
       "homing": run_homing();
       default: fail($sformatf("unknown test %s", test_name));
@@ -1420,7 +1438,13 @@
 
   task automatic watchdog();
     int limit_us;
-    if (!$value$plusargs("watchdog_us=%d", limit_us)) limit_us = (test_name == "failed_heads") ? 900 : 200;
+    if (!$value$plusargs("watchdog_us=%d", limit_us))
+      case (test_name)
+        "failed_heads": limit_us = 900;
+        "early_sets": limit_us = 500;
+        "core_reset", "reg_reset": limit_us = 400;
+        default: limit_us = 200;
+      endcase
     #(limit_us * 1000.0);
     fail($sformatf("watchdog: %s still running after %0d us", test_name, limit_us));
     finish_run();
diff -ruN a/tb/pct_tb_interface.svh b/tb/pct_tb_interface.svh
--- a/tb/pct_tb_interface.svh
+++ b/tb/pct_tb_interface.svh
@@ -27,14 +27,14 @@
   // timed transfers
   // the front end takes a transfer at the clk_reg rise after the fall that raises reg_req, and the core carries it
   // out at the third clk_core edge after that rise, so the edge is known before any set is scheduled
-  task automatic plan_transfer();
+  task automatic plan_transfer(input int falls = TIMED_FALLS);
     realtime reg_period;
     realtime take_time;
     @(negedge clk_reg);
     reg_period = 2.0 * ($realtime - reg_rise_time);
-    take_time = $realtime + (TIMED_FALLS + 1.5) * reg_period;
+    take_time = $realtime + (falls + 1.5) * reg_period;
     planned_edge = core_cycle + int'($floor((take_time - core_edge_time) / (core_high_ns + core_low_ns))) + 3;
-    planned_reg_edge = reg_edge + TIMED_FALLS + 2;
+    planned_reg_edge = reg_edge + falls + 2;
   endtask
 
   task automatic schedule_set(input int edge_number, input longint position);
@@ -45,9 +45,9 @@
   endtask
 
   task automatic planned_transfer(input bit we, input logic [15:0] addr, input logic [31:0] data,
-                                  output logic [31:0] rdata);
+                                  output logic [31:0] rdata, input int falls = TIMED_FALLS);
     int acknowledged;
-    repeat (TIMED_FALLS) @(negedge clk_reg);
+    repeat (falls) @(negedge clk_reg);
     reg_start(we, addr, data);
     reg_finish(rdata, acknowledged);
     if (we && acknowledged != planned_reg_edge)
@@ -882,16 +882,21 @@
   task automatic coast_across_core_reset();
     logic [31:0] data;
     int acknowledged;
+    int first_set;
     logic [15:0] held [2] = '{ADDR_COAST_LIMIT, ADDR_STATUS};
+    logic [31:0] wanted [2] = '{COAST_LIMIT_RESET, 32'h0};
     bring_up(0, 31, 0, 1, 0);
     for (int k = 0; k < 2; k++) begin
-      start_stream();
-      set_heads(0.1);
       reg_write(ADDR_AMP_MIN, 32'd9000);
       reg_write(ADDR_AMP_MAX, 32'd11000);
       reg_write(ADDR_COAST_LIMIT, 32'(COAST_LIMIT));
+      start_stream();
+      set_heads(0.1);
       wait_cycles(60);
-      expect_coast(1, "in an outage longer than the limit");
+
+      // the second outage follows a core reset with no head in its window since, so COAST stays off
+      expect_coast(k == 0, (k == 0) ? "in an outage longer than the limit" :
+                                      "in an outage with no head in its window since a core reset");
 
       // no sets after the reset, so the count runs from 0
       assert_core_reset();
@@ -902,13 +907,24 @@
       release_core_reset();
       reg_finish(data, acknowledged);
       check_first_read(acknowledged, reg_edge_at_core_ready + 3, "a core reset in an outage");
-      if (data !== 32'h0) fail($sformatf("%s reads 0x%08h in the first access after a core reset",
-                                         k == 0 ? "COAST_LIMIT" : "STATUS", data));
+      if (data !== wanted[k])
+        fail($sformatf("%s reads 0x%08h in the first access after a core reset, expected 0x%08h",
+                       k == 0 ? "COAST_LIMIT" : "STATUS", data, wanted[k]));
     end
+
+    // past the default limit with no set, and a limit written then, which waits for the next set as well
+    wait_edge(core_release_edge + 5000);
+    expect_coast(0, "5000 edges after a core reset with no set since");
     reg_write(ADDR_COAST_LIMIT, 32'd150);
-    expect_coast(0, "with a limit of 150 written soon after a core reset");
-    wait_edge(core_release_edge + 200);
-    expect_coast(1, "200 edges after a core reset with no set since");
+    expect_coast(0, "with a limit of 150 written 5000 edges after a core reset with no set since");
+
+    // a single set with a head in its window opens the gate, and the count reaches the limit 150 edges after it
+    set_heads(1.0);
+    first_set = core_cycle + 2;
+    send_set_at(first_set, 10000);
+    expect_coast(0, "just after the first set since a core reset");
+    wait_edge(first_set + WINDOW_STATUS_DELAY + 150 + 1);
+    expect_coast(1, "150 edges after the first set since a core reset, with a limit of 150");
   endtask
 
   // with scan_mode high the pin drives the reset without its synchronizer, so a pulse over one edge reaches the logic
@@ -973,3 +989,154 @@
     end
     set_heads(1.0);
   endtask
+
+  // coast limit at its reset value and the gate after a core reset
+  // FILTER, AMP_MIN and AMP_MAX share a clock gate with COAST_LIMIT. Each write is read back, then the limit, and
+  // the three go back to their reset values.
+  task automatic limit_across_config_writes(input string when);
+    logic [15:0] addresses [3] = '{ADDR_FILTER, ADDR_AMP_MIN, ADDR_AMP_MAX};
+    logic [31:0] values [3] = '{32'h00030905, 32'h00000100, 32'h0001FF00};
+    logic [31:0] resets [3] = '{32'h00000804, 32'h00000000, 32'h0001FFFF};
+    string names [3] = '{"FILTER", "AMP_MIN", "AMP_MAX"};
+    check_read(ADDR_COAST_LIMIT, COAST_LIMIT_RESET, $sformatf("COAST_LIMIT %s", when));
+    for (int k = 0; k < 3; k++) begin
+      reg_write(addresses[k], values[k]);
+      check_read(addresses[k], values[k], $sformatf("%s after its write", names[k]));
+      check_read(ADDR_COAST_LIMIT, COAST_LIMIT_RESET, $sformatf("COAST_LIMIT after a write of %s %s", names[k], when));
+    end
+    for (int k = 0; k < 3; k++) reg_write(addresses[k], resets[k]);
+  endtask
+
+  // no set for 6,000 cycles after a core reset, then a stream that fires as usual
+  task automatic late_stream_after_reset();
+    int release_edge;
+    release_edge = core_release_edge;
+    limit_across_config_writes("after a core reset");
+    reg_write(ADDR_STATUS, 32'h1 << STATUS_COAST);
+    wait_edge(release_edge + 6000);
+    expect_coast(0, "6000 edges after a core reset with no set");
+    bring_up(0, 3, 0, 1, 0);
+    track_on = 1;
+    track_tol = 40.0;
+    for (int j = 0; j < 4; j++) write_entry(0, j, entry(0, j, 2000 + 1000 * j, DIR_RISING, j == 3, 2));
+    enable_channel(0, 0, 8);
+    move_to(6000.0, 20.0);
+    hold_axis();
+    wait_cycles(40);
+    expect_fires(0, 4, "RRRR");
+    expect_coast(0, "after a stream that started 6000 edges after a core reset");
+    check_read(ADDR_COAST_LIMIT, COAST_LIMIT_RESET, "COAST_LIMIT after a stream that started late");
+    finish_log(0);
+    check_counts(1);
+  endtask
+
+  // with a limit of 1 written after a core reset, the first set s with a head in its window opens the gate at edge
+  // s + 10 + D, and COAST is set at the next edge, where the count reads 1. A read at that edge still sees 0.
+  task automatic gate_against_first_set(input int offset);
+    logic [31:0] data;
+    reg_write(ADDR_COAST_LIMIT, 32'd1);
+    expect_coast(0, "with a limit of 1 and no set since a core reset");
+    plan_transfer();
+    schedule_set(planned_edge - offset - WINDOW_STATUS_DELAY - 1, 10000);
+    planned_transfer(0, ADDR_STATUS, 32'h0, data);
+    if (data[STATUS_COAST] !== (offset > 0))
+      fail($sformatf("STATUS.COAST is %b in a read at offset %0d from edge s + 11 + D of the first set after a reset",
+                     data[STATUS_COAST], offset));
+  endtask
+
+  // a register port reset alone, with every head out since a core reset, leaves the gate closed and the default or
+  // a written limit as it was. After the heads return, one in mid-stream leaves the gate open.
+  task automatic gate_across_reg_reset();
+    logic [31:0] data;
+    int acknowledged;
+    int last_set;
+    logic [31:0] limits [2] = '{COAST_LIMIT_RESET, 32'd40};
+    reg_write(ADDR_AMP_MIN, 32'd9000);
+    reg_write(ADDR_AMP_MAX, 32'd11000);
+    set_heads(0.1);
+    start_stream();
+    for (int k = 0; k < 2; k++) begin
+      if (k == 1) reg_write(ADDR_COAST_LIMIT, limits[1]);
+      wait_edge(core_release_edge + 2000 + 3500 * k);
+      assert_reg_reset();
+      reg_start(0, ADDR_COAST_LIMIT, 32'h0);
+      repeat (10) @(posedge clk_core);
+      release_reg_reset();
+      reg_finish(data, acknowledged);
+      check_first_read(acknowledged, reg_release_edge + 3, "a register reset with the gate closed");
+      if (data !== limits[k])
+        fail($sformatf("COAST_LIMIT reads 0x%08h in the first access after a register reset, expected 0x%08h", data,
+                       limits[k]));
+      if (k == 0) wait_edge(core_release_edge + 5000);
+      expect_coast(0, $sformatf("with a limit of %0d and every head out since a core reset, after a register reset",
+                                limits[k]));
+    end
+    reg_write(ADDR_COAST_LIMIT, COAST_LIMIT_RESET);
+
+    // heads back, then a register reset in mid-stream whose first access reads STATUS
+    set_heads(1.0);
+    wait_cycles(100);
+    assert_reg_reset();
+    reg_start(0, ADDR_STATUS, 32'h0);
+    repeat (10) @(posedge clk_core);
+    release_reg_reset();
+    reg_finish(data, acknowledged);
+    check_first_read(acknowledged, reg_release_edge + 3, "a register reset with the gate open");
+    if (data !== 32'h00000F02)
+      fail($sformatf("STATUS reads 0x%08h in the first access after a register reset, expected 0x00000f02", data));
+
+    // the stream stops, and the default limit is reached 4,096 edges after the count clears for the last set
+    set_mode = SET_OFF;
+    last_set = last_presented;
+    wait_edge(last_set + WINDOW_STATUS_DELAY + COAST_LIMIT_RESET - 60);
+    expect_coast(0, "60 edges before the stopped stream reaches the default limit");
+    wait_edge(last_set + WINDOW_STATUS_DELAY + COAST_LIMIT_RESET + 1);
+    expect_coast(1, "once a stopped stream has reached the default limit, the gate open across a register reset");
+  endtask
+
+  // default limit
+  // a read of STATUS at the edge at which the count reaches 4,096 after the last set, and one edge later
+  task automatic read_against_default_limit(input int offset);
+    logic [31:0] data;
+    int falls;
+    int last_set;
+    ramp_setup(COAST_STEP);
+    falls = int'((COAST_LIMIT_RESET + 64) * (core_high_ns + core_low_ns) / 20.0);
+    plan_transfer(falls);
+    last_set = planned_edge - offset - WINDOW_STATUS_DELAY - COAST_LIMIT_RESET;
+    rest_until(last_set, kick_base);
+    schedule_set(last_set, kick_base);
+    planned_transfer(0, ADDR_STATUS, 32'h0, data, falls);
+    if (data[STATUS_COAST] !== (offset > 0))
+      fail($sformatf("STATUS.COAST is %b in a read at offset %0d from the edge that meets the default limit",
+                     data[STATUS_COAST], offset));
+    start_stream();
+  endtask
+
+  // two sets with a head in their window spacing edges apart, the stream stopped between them. At 4,097 the count
+  // reaches the default limit at edge s + 10 + D + 4096, where channel 0 is decided and fires, and channel 1, decided
+  // one edge later, fires nothing. At 4,096 it stays one short and both fire.
+  task automatic default_limit_spacing(input int spacing);
+    int last;
+    bit stops;
+    last = last_firing(COAST_LIMIT_RESET);
+    stops = spacing > COAST_LIMIT_RESET;
+    ramp_setup(SLOW_STEP);
+    load_ramp(0, 0, last);
+    load_ramp(1, 0, last + 1);
+    kick_soon(0, spacing);
+    wait_edge(ramp_pulse(last + 1) + 10);
+    expect_fires(0, 1, "R");
+    expect_pulse(0, 0, last);
+    expect_fires(1, stops ? 0 : 1, "R");
+    expect_pulse(1, 0, last + 1);
+    expect_coast(stops, $sformatf("with the default limit and two sets %0d edges apart", spacing));
+    settle_coast('{0, stops ? 1 : 0, 0, 0});
+  endtask
+
+  task automatic run_default_limit();
+    bring_up(31, 0, 0, 1, 0);
+    check_read(ADDR_COAST_LIMIT, COAST_LIMIT_RESET, "COAST_LIMIT after a core reset and a homing");
+    for (int offset = 0; offset <= 1; offset++) read_against_default_limit(offset);
+    for (int spacing = COAST_LIMIT_RESET; spacing <= COAST_LIMIT_RESET + 1; spacing++) default_limit_spacing(spacing);
+  endtask
diff -ruN a/tb/pct_tb_pkg.sv b/tb/pct_tb_pkg.sv
--- a/tb/pct_tb_pkg.sv
+++ b/tb/pct_tb_pkg.sv
@@ -45,7 +45,8 @@
   localparam int CH_FIRE_COUNT = 'h1C;
   localparam int CH_MISS_COUNT = 'h20;
 
-  localparam logic [31:0] ID_VALUE = 32'h50435402;
+  localparam logic [31:0] ID_VALUE = 32'h50435403;
+  localparam int COAST_LIMIT_RESET = 'h1000;
 
   localparam int COMMAND_APPLY  = 1;
   localparam int COMMAND_PRESET = 2;
diff -ruN a/tb/pct_tb_runs.svh b/tb/pct_tb_runs.svh
--- a/tb/pct_tb_runs.svh
+++ b/tb/pct_tb_runs.svh
@@ -124,7 +124,7 @@
     sine_period = 1600.0;
     sine_phase = -TWO_PI / 4.0;
     align_to_sets();
-    sine_start = core_cycle + 1;
+    sine_start = core_cycle;
     axis_mode = AXIS_SINE;
     track_on = 1;
 
@@ -132,7 +132,7 @@
     // 28000 (2 pi / 1600)^2 = 0.43 units per cycle squared holds the beats about 0.43 * 2^7 = 55 units behind the axis
     // per cycle of set spacing, and the limit is a little over twice that
     track_tol = 125.0 * SET_SPACING;
-    start_edge = core_cycle;
+    start_edge = core_cycle - 1;
     window_from = start_edge + 1000;
     window_to = start_edge + 3000;
     window_beats = 0;
@@ -202,7 +202,7 @@
     sine_period = 24.0;
     sine_phase = 0.0;
     align_to_sets();
-    sine_start = core_cycle + 1;
+    sine_start = core_cycle;
     axis_mode = AXIS_SINE;
     wait_cycles(240);
     if (fired_n[3] != 1) fail($sformatf("dither of 3 units at a target with hysteresis 8 gave %0d pulses", fired_n[3]));
@@ -366,17 +366,21 @@
   endtask
 
   // coast limit
-  // a set COAST_STEP units ahead of a filter at rest, with SHIFT_P 31 and SHIFT_V 0, goes into the velocity alone.
-  // The look-ahead (LOOKAHEAD 0) then passes kick_base + j COAST_STEP at the look-ahead edge whose pulse leaves at
+  // a set ramp_step units ahead of a filter at rest, with SHIFT_P 31 and SHIFT_V 0, goes into the velocity alone.
+  // The look-ahead (LOOKAHEAD 0) then passes kick_base + j ramp_step at the look-ahead edge whose pulse leaves at
   // kick_edge + PULSE_DELAY + j, and a set on that ramp adds no innovation.
   localparam int COAST_STEP = 8;
   localparam int COAST_LIMIT = 12;
 
+  // a stream stopped for longer than 4,096 cycles must stay within half a signal period, or the heads slip on return
+  localparam int SLOW_STEP = 2;
+
   int     kick_edge;
   longint kick_base;
+  int     ramp_step;
 
   function automatic longint ramp_target(input int j);
-    return kick_base + longint'(j) * COAST_STEP - COAST_STEP / 2;
+    return kick_base + longint'(j) * ramp_step - ramp_step / 2;
   endfunction
 
   function automatic int ramp_pulse(input int j);
@@ -416,13 +420,13 @@
   // at the kick's edge a full-rate stream runs on along the ramp.
   task automatic kick_at(input int edge_number, input bit heads_out, input int back);
     kick_edge = edge_number;
-    schedule_set(edge_number, kick_base + COAST_STEP);
+    schedule_set(edge_number, kick_base + ramp_step);
     fork
       begin
         before_set(edge_number + 1);
-        axis_pos = real'(kick_base - COAST_STEP);
-        axis_vel = COAST_STEP;
-        axis_vel_goal = COAST_STEP;
+        axis_pos = real'(kick_base - ramp_step);
+        axis_vel = ramp_step;
+        axis_vel_goal = ramp_step;
         axis_acc = 0.0;
         axis_mode = AXIS_VELOCITY;
         if (heads_out) begin
@@ -465,15 +469,20 @@
   // from rest at the axis position, with the limit written while sets keep the count low
   task automatic coast_setup(input int limit);
     reg_write(ADDR_COAST_LIMIT, 32'h0);
+    ramp_setup(COAST_STEP);
+    reg_write(ADDR_COAST_LIMIT, 32'(limit));
+  endtask
+
+  task automatic ramp_setup(input int step);
     set_mode = SET_OFF;
     hold_axis();
     set_heads(1.0);
+    ramp_step = step;
     kick_base = longint'($floor(axis_pos));
     preset_to(kick_base);
     start_stream();
     write_filter(31, 0, 0);
     reg_write(ADDR_STATUS, 32'hFFF);
-    reg_write(ADDR_COAST_LIMIT, 32'(limit));
   endtask
 
   task automatic wait_edge(input int edge_number);
@@ -1354,10 +1363,11 @@
     check_read(channel_addr(3, CH_STATUS), 32'h0, "CH_STATUS reset value");
     check_read(channel_addr(0, CH_HYSTERESIS), 32'h1, "HYSTERESIS reset value");
     check_read(channel_addr(0, CH_TBL_ADDR), 32'h0, "TBL_ADDR reset value");
-    check_read(ADDR_COAST_LIMIT, 32'h0, "COAST_LIMIT reset value");
+    check_read(ADDR_COAST_LIMIT, COAST_LIMIT_RESET, "COAST_LIMIT reset value");
     check_read(16'h0030, 32'h0, "unlisted address 0x0030");
     check_read(16'h0400, 32'h0, "unlisted address 0x0400");
     check_read(16'h0001, 32'h0, "address with bit 0 set");
+    limit_across_config_writes("after the power-up reset");
 
     check_masks(ADDR_FILTER, 32'h003F1F1F, "FILTER after writing ones");
     check_masks(ADDR_AMP_MAX, 32'h0001FFFF, "AMP_MAX after writing ones");
@@ -1368,7 +1378,7 @@
     check_masks(channel_addr(2, CH_HYSTERESIS), 32'h0000FFFF, "HYSTERESIS after writing ones");
     check_masks(channel_addr(2, CH_TBL_ADDR), 32'h000001FF, "TBL_ADDR after writing ones");
     check_masks(ADDR_COAST_LIMIT, 32'h0000FFFF, "COAST_LIMIT after writing ones");
-    reg_write(ADDR_COAST_LIMIT, 32'h0);
+    reg_write(ADDR_COAST_LIMIT, COAST_LIMIT_RESET);
     tbl_addr_shadow[2] = 511;
     reg_write(channel_addr(2, CH_CONTROL), 32'hFFFFFFFE);
     check_read(channel_addr(2, CH_CONTROL), 32'h2, "CH_CONTROL after writing ones without ENABLE");
