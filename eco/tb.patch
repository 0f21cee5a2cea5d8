diff -ruN a/tb/model/pct_model_core.sv b/tb/model/pct_model_core.sv
--- a/tb/model/pct_model_core.sv
+++ b/tb/model/pct_model_core.sv
@@ -92,6 +92,11 @@
   logic [4:0]  out_next;
   logic [4:0]  out_registered;
   logic [15:0] early_count;
+  logic [15:0] coast_limit;
+  logic [15:0] coast_count;
+  logic        coast_stop;
+  logic        window_next;
+  logic        window_registered;
   logic [31:0] timestamp;
   logic [47:0] snapshot_position;
   logic [23:0] snapshot_velocity;
@@ -241,6 +246,11 @@
 
     status = '0;
     early_count = '0;
+    coast_limit = '0;
+    coast_count = '0;
+    coast_stop = 1'b0;
+    window_next = 1'b0;
+    window_registered = 1'b0;
     early_next = 1'b0;
     early_registered = 1'b0;
     out_next = '0;
@@ -364,7 +374,7 @@
 
     if (address[15:8] == 8'h00) begin
       case (address[7:0])
-        8'h00: return 32'h50435401;
+        8'h00: return 32'h50435402;
         8'h04: return {10'd0, lookahead_count, 3'd0, shift_v, 3'd0, shift_p};
         8'h08: return {15'd0, amp_min};
         8'h0C: return {15'd0, amp_max};
@@ -374,6 +384,7 @@
         8'h20: return broadcast_position[31:0];
         8'h24: return {16'd0, snapshot_position[47:32]};
         8'h28: return 32'(signed'(snapshot_velocity));
+        8'h2C: return {16'd0, coast_limit};
         default: return 32'd0;
       endcase
     end
@@ -427,6 +438,7 @@
   localparam int EARLY = 0;
   localparam int ALL_OUT = 1;
   localparam int LOG_LOST = 2;
+  localparam int COAST = 3;
   localparam int UNDERRUN = 4;
   localparam int HEAD_OUT = 8;
 
@@ -457,6 +469,7 @@
         end
         8'h14: status &= ~(data[11:0] & ~status_events);
         8'h18: early_count = '0;
+        8'h2C: coast_limit = data[15:0];
         default: ;
       endcase
     end
@@ -673,10 +686,15 @@
     retire[c] = 1'b1;
     if (decision.hit) reference[c] = prev;
     last_direction[c] = decision.falling ? FALLING : RISING;
-    slot = int'((edge_number + 64'(RECORD_DELAY)) % 64'd4);
-    record_due[c][slot] = 1'b1;
-    record_scheduled[c][slot] = log_record(timestamp, 2'(c), queue[c][0].address, decision.code, !decision.fire,
-                                           decision.falling);
+
+    // while coasting every retirement counts as missed and writes no record, and no block starts
+    if (coast_stop) decision.fire = 1'b0;
+    if (!coast_stop) begin
+      slot = int'((edge_number + 64'(RECORD_DELAY)) % 64'd4);
+      record_due[c][slot] = 1'b1;
+      record_scheduled[c][slot] = log_record(timestamp, 2'(c), queue[c][0].address, decision.code, !decision.fire,
+                                             decision.falling);
+    end
 
     if (decision.fire) begin
       width = pulse_width(queue[c][0].data);
@@ -862,6 +880,7 @@
       if (apply) active_offset[h] = shadow_offset[h];
     end
     sample_set[s].all_out = !found;
+    window_next = found;
     for (int h = 0; h < 4; h++) out_next[h] = !sample_set[s].in_window[h];
     out_next[4] = !found;
   endtask
@@ -962,6 +981,7 @@
 
     write_pending = 1'b0;
     status_events = '0;
+    coast_stop = status[COAST];
     log_read_now = 1'b0;
     log_request = '0;
     for (int c = 0; c < 4; c++) begin
@@ -988,6 +1008,12 @@
     early_next = 1'b0;
     out_next = '0;
 
+    // coast count, judged against the limit held before this edge
+    if (window_registered) coast_count = '0;
+    else if (coast_count != 16'hFFFF) coast_count++;
+    if (coast_limit != 16'd0 && coast_count >= coast_limit) raise_status(COAST);
+    window_next = 1'b0;
+
     for (int c = 0; c < 4; c++) begin
       if (retire[c] && fired[c]) fire_count[c]++;
       if (retire[c] && !fired[c]) miss_count[c]++;
@@ -1008,6 +1034,7 @@
 
     early_registered = early_next;
     out_registered = out_next;
+    window_registered = window_next;
 
     // a register write acts last, so it wins over any change the block makes at the same edge
     if (write_pending) write_register(request_address, request_data);
diff -ruN a/tb/pct_tb.sv b/tb/pct_tb.sv
--- a/tb/pct_tb.sv
+++ b/tb/pct_tb.sv
@@ -1198,13 +1198,21 @@
     case (test_name)
       "workload": run_workload();
       "reversals": run_reversals();
-      "failed_heads": run_failed_heads();
+      "failed_heads": begin
+        run_failed_heads();
+        start_over();
+        run_coast_outages();
+      end
       "core_reset": begin
         run_core_reset();
         start_over();
         run_reset_release();
+        coast_across_core_reset();
+      end
+      "reg_reset": begin
+        run_reg_reset();
+        coast_across_reg_reset();
       end
-      "reg_reset": run_reg_reset();
       "reload": begin
         run_reload();
         start_over();
@@ -1224,6 +1232,8 @@
         run_status_timing();
         start_over();
         run_count_collisions();
+        start_over();
+        run_coast_timing();
       end
       "homing": run_homing();
       default: fail($sformatf("unknown test %s", test_name));
diff -ruN a/tb/pct_tb_interface.svh b/tb/pct_tb_interface.svh
--- a/tb/pct_tb_interface.svh
+++ b/tb/pct_tb_interface.svh
@@ -748,3 +748,180 @@
     reg_write(ADDR_AMP_MAX, 32'd11000);
     for (int offset = 0; offset <= 1; offset++) read_against_window(offset);
   endtask
+
+  // coast limit against register writes
+  // the count reaches the limit at edge s + 10 + D + limit, with s the last set that has a head in its window
+  task automatic load_ramp(input int c, input int index, input int j);
+    write_entry(c, index, entry(c, index, ramp_target(j), DIR_RISING, 1, 2));
+    enable_channel(c, 0, 4);
+  endtask
+
+  // the stream stops after set s and returns at s + limit + 1, so the count meets the limit at one edge alone
+  task automatic clear_against_coast(input int offset);
+    logic [31:0] unused;
+    int last_set;
+    coast_setup(COAST_LIMIT);
+    plan_transfer();
+    last_set = planned_edge - offset - WINDOW_STATUS_DELAY - COAST_LIMIT;
+    rest_until(last_set, kick_base);
+    schedule_set(last_set, kick_base);
+    schedule_set(last_set + COAST_LIMIT + 1, kick_base);
+    fork
+      begin
+        before_set(last_set + COAST_LIMIT + 1 + SET_SPACING);
+        start_stream();
+      end
+    join_none
+    planned_transfer(1, ADDR_STATUS, 32'h1 << STATUS_COAST, unused);
+    expect_coast(offset <= 0, $sformatf("after a write of 1 at offset %0d from the edge that meets the limit", offset));
+  endtask
+
+  // a limit written below the count sets COAST at the next edge, so firing stops one edge later
+  task automatic limit_below_count();
+    logic [31:0] unused;
+    int start;
+    coast_setup(0);
+    load_ramp(0, 0, 2);
+    load_ramp(1, 0, 3);
+    plan_transfer();
+    start = planned_edge + 1 - DECISION_DELAY - 2;
+    rest_until(start, kick_base);
+    kick_at(start, 1, start + 64);
+    planned_transfer(1, ADDR_COAST_LIMIT, 32'd6, unused);
+    wait_edge(start + 70);
+    write_filter(0, 31, 0);
+    expect_fires(0, 1, "R");
+    expect_pulse(0, 0, 2);
+    expect_fires(1, 0, "");
+    expect_coast(1, "after a limit below the count");
+    settle_coast('{0, 1, 0, 0});
+  endtask
+
+  // a limit written at the edge at which the count reaches the old one, or one edge earlier
+  task automatic limit_against_reach(input int offset);
+    logic [31:0] unused;
+    int start;
+    int last;
+    bit stopped;
+    last = last_firing(COAST_LIMIT);
+    stopped = offset >= 0;
+    coast_setup(COAST_LIMIT);
+    load_ramp(0, 0, last);
+    load_ramp(1, 0, last + 1);
+    plan_transfer();
+    start = planned_edge - offset - WINDOW_STATUS_DELAY - COAST_LIMIT;
+    rest_until(start, kick_base);
+    kick_at(start, 1, start + 64);
+    planned_transfer(1, ADDR_COAST_LIMIT, 32'd200, unused);
+    wait_edge(start + 70);
+    write_filter(0, 31, 0);
+    expect_fires(0, 1, "R");
+    expect_pulse(0, 0, last);
+    expect_fires(1, stopped ? 0 : 1, "R");
+    expect_coast(stopped, $sformatf("after a limit write at offset %0d from the edge that reaches the old limit",
+                                    offset));
+    settle_coast('{0, stopped ? 1 : 0, 0, 0});
+  endtask
+
+  // a clear at the edge at which the heads' return clears the count: the decision at that edge fires nothing, starts
+  // no block, and the next entry fires one edge later
+  task automatic resume_against_clear();
+    logic [31:0] unused;
+    int start;
+    coast_setup(COAST_LIMIT);
+    write_entry(0, 0, entry(0, 0, ramp_target(9), DIR_RISING, 0, 2));
+    load_ramp(0, 1, 10);
+    plan_transfer();
+    start = planned_edge - 16 - WINDOW_STATUS_DELAY;
+    rest_until(start, kick_base);
+    kick_at(start, 1, start + 16);
+    planned_transfer(1, ADDR_STATUS, 32'h1 << STATUS_COAST, unused);
+    wait_edge(ramp_pulse(10) + 4);
+    write_filter(0, 31, 0);
+    expect_fires(0, 1, "R");
+    expect_pulse(0, 0, 10);
+    expect_coast(0, "after a clear at the edge at which the count cleared");
+    settle_coast('{1, 0, 0, 0});
+  endtask
+
+  task automatic run_coast_timing();
+    bring_up(31, 0, 0, 1, 0);
+    reg_write(ADDR_AMP_MIN, 32'd9000);
+    reg_write(ADDR_AMP_MAX, 32'd11000);
+    check_handshake_timing();
+    for (int offset = -1; offset <= 1; offset++) clear_against_coast(offset);
+    limit_below_count();
+    for (int offset = -1; offset <= 0; offset++) limit_against_reach(offset);
+    resume_against_clear();
+  endtask
+
+  // each reset alone in an outage with a limit set, with the first access after it held across the reset
+  // a read is acknowledged three or four clk_reg edges after the front end takes it, as the phase of the clocks falls
+  task automatic check_first_read(input int acknowledged, input int taken, input string after);
+    if (acknowledged - taken < 3 || acknowledged - taken > 4)
+      fail($sformatf("first read after %s acknowledged at clk_reg edge %0d, the first take is at edge %0d", after,
+                     acknowledged, taken));
+  endtask
+
+  task automatic coast_across_core_reset();
+    logic [31:0] data;
+    int acknowledged;
+    logic [15:0] held [2] = '{ADDR_COAST_LIMIT, ADDR_STATUS};
+    bring_up(0, 31, 0, 1, 0);
+    for (int k = 0; k < 2; k++) begin
+      start_stream();
+      set_heads(0.1);
+      reg_write(ADDR_AMP_MIN, 32'd9000);
+      reg_write(ADDR_AMP_MAX, 32'd11000);
+      reg_write(ADDR_COAST_LIMIT, 32'(COAST_LIMIT));
+      wait_cycles(60);
+      expect_coast(1, "in an outage longer than the limit");
+
+      // no sets after the reset, so the count runs from 0
+      assert_core_reset();
+      set_mode = SET_OFF;
+      while (reg_edge <= reg_edge_at_core_cleared + 3) @(negedge clk_reg);
+      reg_start(0, held[k], 32'h0);
+      repeat (4) @(posedge clk_core);
+      release_core_reset();
+      reg_finish(data, acknowledged);
+      check_first_read(acknowledged, reg_edge_at_core_ready + 3, "a core reset in an outage");
+      if (data !== 32'h0) fail($sformatf("%s reads 0x%08h in the first access after a core reset",
+                                         k == 0 ? "COAST_LIMIT" : "STATUS", data));
+    end
+    reg_write(ADDR_COAST_LIMIT, 32'd150);
+    expect_coast(0, "with a limit of 150 written soon after a core reset");
+    wait_edge(core_release_edge + 200);
+    expect_coast(1, "200 edges after a core reset with no set since");
+  endtask
+
+  task automatic coast_across_reg_reset();
+    logic [31:0] data;
+    int acknowledged;
+    int out_edge;
+    logic [15:0] held [2] = '{ADDR_STATUS, ADDR_COAST_LIMIT};
+    logic [31:0] wanted [2] = '{32'h0F0A, 32'd40};
+    reg_write(ADDR_AMP_MIN, 32'd9000);
+    reg_write(ADDR_AMP_MAX, 32'd11000);
+    reg_write(ADDR_STATUS, 32'hFFF);
+    reg_write(ADDR_COAST_LIMIT, 32'd40);
+    @(negedge clk_core);
+    #(1.0);
+    out_edge = last_presented + SET_SPACING;
+    set_heads(0.1);
+
+    // the count reaches 40 at out_edge + 50, during the first register port reset
+    for (int k = 0; k < 2; k++) begin
+      wait_edge(out_edge + 42 + 40 * k);
+      assert_reg_reset();
+      reg_start(0, held[k], 32'h0);
+      repeat (10) @(posedge clk_core);
+      release_reg_reset();
+      reg_finish(data, acknowledged);
+      check_first_read(acknowledged, reg_release_edge + 3, "a register reset in an outage");
+      if (data !== wanted[k])
+        fail($sformatf("%s reads 0x%08h in the first access after a register reset, expected 0x%08h",
+                       k == 0 ? "STATUS" : "COAST_LIMIT", data, wanted[k]));
+    end
+    set_heads(1.0);
+  endtask
diff -ruN a/tb/pct_tb_pkg.sv b/tb/pct_tb_pkg.sv
--- a/tb/pct_tb_pkg.sv
+++ b/tb/pct_tb_pkg.sv
@@ -22,6 +22,7 @@
   localparam logic [15:0] ADDR_POSITION_LO = 16'h0020;
   localparam logic [15:0] ADDR_POSITION_HI = 16'h0024;
   localparam logic [15:0] ADDR_VELOCITY    = 16'h0028;
+  localparam logic [15:0] ADDR_COAST_LIMIT = 16'h002C;
   localparam logic [15:0] ADDR_LOG_COUNT   = 16'h0300;
   localparam logic [15:0] ADDR_LOG_LO      = 16'h0304;
   localparam logic [15:0] ADDR_LOG_HI      = 16'h0308;
@@ -44,7 +45,7 @@
   localparam int CH_FIRE_COUNT = 'h1C;
   localparam int CH_MISS_COUNT = 'h20;
 
-  localparam logic [31:0] ID_VALUE = 32'h50435401;
+  localparam logic [31:0] ID_VALUE = 32'h50435402;
 
   localparam int COMMAND_APPLY  = 1;
   localparam int COMMAND_PRESET = 2;
@@ -52,6 +53,7 @@
   localparam int STATUS_EARLY    = 0;
   localparam int STATUS_ALL_OUT  = 1;
   localparam int STATUS_LOG_LOST = 2;
+  localparam int STATUS_COAST    = 3;
 
   localparam int DIR_EITHER  = 0;
   localparam int DIR_RISING  = 1;
diff -ruN a/tb/pct_tb_runs.svh b/tb/pct_tb_runs.svh
--- a/tb/pct_tb_runs.svh
+++ b/tb/pct_tb_runs.svh
@@ -335,6 +335,237 @@
     end
   endtask
 
+  // coast limit
+  // a set COAST_STEP units ahead of a filter at rest, with SHIFT_P 31 and SHIFT_V 0, goes into the velocity alone.
+  // The look-ahead (LOOKAHEAD 0) then passes kick_base + j COAST_STEP at the look-ahead edge whose pulse leaves at
+  // kick_edge + PULSE_DELAY + j, and a set on that ramp adds no innovation.
+  localparam int COAST_STEP = 8;
+  localparam int COAST_LIMIT = 12;
+
+  int     kick_edge;
+  longint kick_base;
+
+  function automatic longint ramp_target(input int j);
+    return kick_base + longint'(j) * COAST_STEP - COAST_STEP / 2;
+  endfunction
+
+  function automatic int ramp_pulse(input int j);
+    return kick_edge + PULSE_DELAY + j;
+  endfunction
+
+  // the count clears 10 + D edges after the last set with a head in its window and that set's crossing is decided
+  // 7 edges later, so the ramp entry at j = limit - 7 is decided at the edge at which the count reaches the limit
+  function automatic int last_firing(input int limit);
+    return limit - 7;
+  endfunction
+
+  // returns after the negedge that presents edge - 1, so that a change of the stream reaches the set of edge
+  task automatic before_set(input int edge_number);
+    do @(negedge clk_core); while (core_cycle < edge_number - 2);
+    #(1.0);
+    if (core_cycle != edge_number - 2) fail($sformatf("set of edge %0d prepared too late", edge_number));
+  endtask
+
+  task automatic set_heads(input real scale);
+    for (int h = 0; h < 4; h++) head_scale[h] = scale;
+  endtask
+
+  // sets at rest on the grid of edge, up to it, so that the count stays low until then
+  task automatic rest_until(input int edge_number, input longint position);
+    int first;
+    set_mode = SET_OFF;
+    if (edge_number - last_presented < SET_SPACING || edge_number <= core_cycle + 1)
+      fail($sformatf("no room for a set at edge %0d", edge_number));
+    first = last_presented + SET_SPACING;
+    if (first < core_cycle + 2) first = core_cycle + 2;
+    if (first < edge_number) first += (edge_number - first) % SET_SPACING;
+    for (int t = first; t < edge_number; t += SET_SPACING) schedule_set(t, position);
+  endtask
+
+  // the kick at edge, then the axis on the ramp, with every head out or the stream stopped until edge back
+  task automatic kick_at(input int edge_number, input bit heads_out, input int back);
+    kick_edge = edge_number;
+    schedule_set(edge_number, kick_base + COAST_STEP);
+    fork
+      begin
+        before_set(edge_number + 1);
+        axis_pos = real'(kick_base - COAST_STEP);
+        axis_vel = COAST_STEP;
+        axis_vel_goal = COAST_STEP;
+        axis_acc = 0.0;
+        axis_mode = AXIS_VELOCITY;
+        if (heads_out) begin
+          set_heads(0.1);
+          set_mode = SET_EVERY;
+        end
+        before_set(back);
+        set_heads(1.0);
+        set_mode = SET_EVERY;
+      end
+    join_none
+  endtask
+
+  // the velocity is frozen once the kick has reached the beat, so that an inexact set cannot start an oscillation
+  task automatic freeze_velocity();
+    while (core_cycle <= kick_edge + BEAT_DELAY) @(negedge clk_core);
+    write_filter(0, 31, 0);
+  endtask
+
+  task automatic kick_soon(input bit heads_out, input int length);
+    int start;
+    start = core_cycle + 8;
+    rest_until(start, kick_base);
+    kick_at(start, heads_out, start + length);
+    freeze_velocity();
+  endtask
+
+  // from rest at the axis position, with the limit written while sets keep the count low
+  task automatic coast_setup(input int limit);
+    reg_write(ADDR_COAST_LIMIT, 32'h0);
+    set_mode = SET_OFF;
+    hold_axis();
+    set_heads(1.0);
+    kick_base = longint'($floor(axis_pos));
+    preset_to(kick_base);
+    start_stream();
+    write_filter(31, 0, 0);
+    reg_write(ADDR_STATUS, 32'hFFF);
+    reg_write(ADDR_COAST_LIMIT, 32'(limit));
+  endtask
+
+  task automatic wait_edge(input int edge_number);
+    if (core_cycle > edge_number) fail($sformatf("edge %0d passed before the step planned for it", edge_number));
+    while (core_cycle < edge_number) @(negedge clk_core);
+  endtask
+
+  task automatic expect_coast(input bit set, input string when);
+    logic [31:0] status;
+    read_status(status);
+    if (status[STATUS_COAST] !== set) fail($sformatf("STATUS.COAST is %b %s", status[STATUS_COAST], when));
+  endtask
+
+  task automatic expect_pulse(input int c, input int f, input int j);
+    if (fired_n[c] > f && fired_edge[c][f] != ramp_pulse(j))
+      fail($sformatf("pulse %0d of channel %0d at edge %0d, the ramp entry %0d gives %0d", f, c, fired_edge[c][f], j,
+                     ramp_pulse(j)));
+  endtask
+
+  // an entry retired while firing is stopped leaves no record, but MISS_COUNT counts it
+  task automatic settle_coast(input int silent [4]);
+    int count;
+    log_gaps_allowed = log_gaps + silent[0] + silent[1] + silent[2] + silent[3];
+    drain_log(2000, count);
+    for (int c = 0; c < 4; c++) begin
+      if (fired_logged[c] != fired_n[c])
+        fail($sformatf("channel %0d pulsed %0d times, the log holds %0d of its fires", c, fired_n[c], fired_logged[c]));
+      misses_logged[c] += silent[c];
+    end
+    check_counts(1);
+  endtask
+
+  // channel 0 is decided at the edge at which the count reaches the limit and channel 1 one edge later. Channel 2
+  // has a wide pulse under way then, and the second entry of channel 3 falls into its block.
+  task automatic load_stop(input int last, input int later [4]);
+    int first [4];
+    int second [4];
+    int widths [4] = '{15, 1, 15, 2};
+    first = '{last, last + 1, last - 4, last - 1};
+    second = '{last + 20, last + 6, last + 20, last + 1};
+    for (int c = 0; c < 4; c++) begin
+      write_entry(c, 0, entry(c, 0, ramp_target(first[c]), DIR_RISING, 0, widths[c]));
+      write_entry(c, 1, entry(c, 1, ramp_target(second[c]), DIR_RISING, later[c] < 0, widths[c]));
+      if (later[c] >= 0) write_entry(c, 2, entry(c, 2, ramp_target(later[c]), DIR_RISING, 1, 2));
+      enable_channel(c, 0, 4);
+    end
+  endtask
+
+  task automatic run_coast_outages();
+    int last;
+    int none [4] = '{-1, -1, -1, -1};
+    int later [4] = '{130, 220, 300, 301};
+    bring_up(31, 0, 0, 1, 0);
+    reg_write(ADDR_AMP_MIN, 32'd9000);
+    reg_write(ADDR_AMP_MAX, 32'd11000);
+    last = last_firing(COAST_LIMIT);
+
+    // no limit through an outage of 160 cycles, which fires as release 1.0 did
+    coast_setup(0);
+    for (int c = 0; c < 4; c++) begin
+      for (int k = 0; k < 2; k++)
+        write_entry(c, k, entry(c, k, ramp_target(40 + 80 * k + 5 * c), DIR_RISING, k == 1, 2));
+      enable_channel(c, 0, 4);
+    end
+    kick_soon(1, 160);
+    wait_edge(kick_edge + 170);
+    for (int c = 0; c < 4; c++) expect_fires(c, 2, "RR");
+    expect_status(32'hFF2, "after an outage with no limit");
+    settle_coast('{0, 0, 0, 0});
+
+    // outage one count short of the limit
+    coast_setup(COAST_LIMIT);
+    load_stop(last, none);
+    kick_soon(1, COAST_LIMIT);
+    wait_edge(ramp_pulse(last + 22));
+    expect_fires(0, 2, "RR");
+    expect_fires(1, 2, "RR");
+    expect_fires(2, 2, "RR");
+    expect_fires(3, 1, "R");
+    expect_pulse(0, 0, last);
+    expect_pulse(1, 0, last + 1);
+    expect_status(32'hFF2, "after an outage one count short of the limit");
+    settle_coast('{0, 0, 0, 0});
+    expect_misses(3, 1);
+
+    // outage that reaches the limit, a clear while every head is still out, and one after the heads are back
+    coast_setup(COAST_LIMIT);
+    load_stop(last, later);
+    kick_soon(1, 200);
+    wait_edge(kick_edge + 70);
+    expect_status(32'hF0A, "once the outage has reached the limit");
+    expect_fires(0, 1, "R");
+    expect_pulse(0, 0, last);
+    expect_fires(1, 0, "");
+    expect_fires(2, 1, "R");
+    expect_fires(3, 1, "R");
+    reg_write(ADDR_STATUS, 32'h1 << STATUS_COAST);
+    expect_coast(1, "after a clear with every head out");
+    wait_edge(ramp_pulse(later[0]) + 10);
+    expect_fires(0, 1, "R");
+    wait_edge(ramp_pulse(later[1]) + 10);
+    expect_fires(1, 0, "");
+    reg_write(ADDR_STATUS, 32'h1 << STATUS_COAST);
+    expect_status(32'hF32, "after a clear with the heads back");
+    wait_edge(ramp_pulse(later[3]) + 10);
+    expect_fires(0, 1, "R");
+    expect_fires(1, 0, "");
+    expect_fires(2, 2, "RR");
+    expect_fires(3, 2, "RR");
+    expect_pulse(2, 1, later[2]);
+    expect_pulse(3, 1, later[3]);
+    settle_coast('{2, 3, 1, 1});
+
+    // stream stopped, then a limit of 0, which keeps COAST, and a clear, after which firing resumes
+    coast_setup(COAST_LIMIT);
+    for (int c = 0; c < 4; c++) begin
+      write_entry(c, 0, entry(c, 0, ramp_target(last + c), DIR_RISING, 0, 2));
+      write_entry(c, 1, entry(c, 1, ramp_target(200 + c), DIR_RISING, 1, 2));
+      enable_channel(c, 0, 4);
+    end
+    kick_soon(0, 240);
+    wait_edge(kick_edge + 60);
+    expect_status(32'h8, "after the stream stopped for longer than the limit");
+    reg_write(ADDR_COAST_LIMIT, 32'h0);
+    expect_coast(1, "after a limit of 0 was written");
+    reg_write(ADDR_STATUS, 32'h1 << STATUS_COAST);
+    expect_coast(0, "after a clear with the limit at 0");
+    wait_edge(kick_edge + 260);
+    for (int c = 0; c < 4; c++) expect_fires(c, (c == 0) ? 2 : 1, "RR");
+    expect_pulse(0, 0, last);
+    expect_pulse(0, 1, 200);
+    settle_coast('{0, 1, 1, 1});
+    expect_status(32'hF0, "after the stream returned");
+  endtask
+
   task automatic write_entry_core_reset(input int c, input int index, input logic [63:0] value, input real delay_ns);
     logic [31:0] unused;
     int acknowledged;
@@ -1040,7 +1271,8 @@
     check_read(channel_addr(3, CH_STATUS), 32'h0, "CH_STATUS reset value");
     check_read(channel_addr(0, CH_HYSTERESIS), 32'h1, "HYSTERESIS reset value");
     check_read(channel_addr(0, CH_TBL_ADDR), 32'h0, "TBL_ADDR reset value");
-    check_read(16'h002C, 32'h0, "unlisted address 0x002C");
+    check_read(ADDR_COAST_LIMIT, 32'h0, "COAST_LIMIT reset value");
+    check_read(16'h0030, 32'h0, "unlisted address 0x0030");
     check_read(16'h0400, 32'h0, "unlisted address 0x0400");
     check_read(16'h0001, 32'h0, "address with bit 0 set");
 
@@ -1052,6 +1284,8 @@
     check_masks(head_addr(1, HEAD_POS_LO), 32'hFFFFFFFF, "POS_OFFSET_LO after writing ones");
     check_masks(channel_addr(2, CH_HYSTERESIS), 32'h0000FFFF, "HYSTERESIS after writing ones");
     check_masks(channel_addr(2, CH_TBL_ADDR), 32'h000001FF, "TBL_ADDR after writing ones");
+    check_masks(ADDR_COAST_LIMIT, 32'h0000FFFF, "COAST_LIMIT after writing ones");
+    reg_write(ADDR_COAST_LIMIT, 32'h0);
     tbl_addr_shadow[2] = 511;
     reg_write(channel_addr(2, CH_CONTROL), 32'hFFFFFFFE);
     check_read(channel_addr(2, CH_CONTROL), 32'h2, "CH_CONTROL after writing ones without ENABLE");
