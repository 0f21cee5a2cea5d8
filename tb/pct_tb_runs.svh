  int serviced_half [4];
  int worst_log_latency;

  // half the channel is in
  function automatic int current_half(input int c);
    int slot;
    if (fired_n[c] == 0) return serviced_half[c];
    slot = fired_pos[c][fired_n[c] - 1];
    if (fetch_entry[c][slot][42] && slot + 1 < fetch_count[c]) return fetch_index[c][slot + 1] / 256;
    return fetch_index[c][slot] / 256;
  endfunction

  task automatic service_port(input bit rewrite, input bit count_first);
    logic [31:0] available;
    logic [63:0] record;
    int half;
    int acknowledged;
    for (int c = 0; c < 4; c++) begin
      half = current_half(c);
      if (half != serviced_half[c]) begin
        if (rewrite) begin
          write_entry(c, (1 - half) * 256, table_image[c][(1 - half) * 256]);
          write_entry(c, (1 - half) * 256 + 1, table_image[c][(1 - half) * 256 + 1]);
        end
        mark_ready(c, 1 - half);
        serviced_half[c] = half;
      end
    end
    if (count_first) begin
      reg_read(ADDR_LOG_COUNT, available);
      if (available == 0) return;
    end
    reg_start(0, ADDR_LOG_LO, 32'h0);
    reg_finish(record[31:0], acknowledged);
    if (acknowledged - request_edge > worst_log_latency) worst_log_latency = acknowledged - request_edge;
    if (count_first || record[31:0] != 0) begin
      reg_read(ADDR_LOG_HI, record[63:32]);
      check_record(record);
    end
  endtask

  task automatic expect_status(input logic [31:0] wanted, input string when);
    logic [31:0] status;
    read_status(status);
    if (status !== wanted) fail($sformatf("STATUS is 0x%08h %s, expected 0x%08h", status, when, wanted));
  endtask

  task automatic finish_log(input int gaps);
    int count;
    log_gaps_allowed = gaps;
    drain_log(2000, count);
    for (int c = 0; c < 4; c++)
      if (fired_n[c] - fired_logged[c] > gaps)
        fail($sformatf("channel %0d pulsed %0d times, the log holds %0d of its fires", c, fired_n[c], fired_logged[c]));
  endtask

  task automatic expect_misses(input int c, input int count);
    if (misses_logged[c] != count)
      fail($sformatf("channel %0d logged %0d missed entries, expected %0d", c, misses_logged[c], count));
  endtask

  // SRAM access rates over the activity window, as its printed times bound it
  // The bench does not reach into the DUT, so the accesses are those of the model, whose SRAMs act at the same edges.
  localparam string SRAM_NAMES [5] = '{"table_0", "table_1", "table_2", "table_3", "log"};
  localparam string SRAM_PATHS [5] = '{"u_trigger[0].u_unit.u_table.u_macro", "u_trigger[1].u_unit.u_table.u_macro",
                                       "u_trigger[2].u_unit.u_table.u_macro", "u_trigger[3].u_unit.u_table.u_macro",
                                       "u_log.u_log_sram.u_macro"};

  real sram_from_ns;
  real sram_to_ns;
  int  sram_cycles;
  int  sram_enabled [5];

  always @(negedge clk_core)
    if ($realtime - core_high_ns > sram_from_ns && $realtime - core_high_ns <= sram_to_ns) begin
      sram_cycles++;
      for (int i = 0; i < 5; i++) if (pct_model_pkg::sram_activity::accessed[i]) sram_enabled[i]++;
    end

  task automatic report_sram_access();
    if (sram_cycles == 0) fail("no clk_core edge counted in the activity window");
    for (int i = 0; i < 5; i++) begin
      $display("%s enabled in %0d of %0d cycles", SRAM_PATHS[i], sram_enabled[i], sram_cycles);
      $display("FIGURE sram_access_rate_%s %0.6f", SRAM_NAMES[i], real'(sram_enabled[i]) / sram_cycles);
      if (sram_enabled[i] == 0) fail($sformatf("SRAM %s not enabled in the activity window", SRAM_PATHS[i]));
    end
  endtask

  task automatic run_workload();
    int  start_edge;
    int  end_edge;
    int  offset;
    int  width;
    int  up_direction;
    int  down_direction;
    longint up [4] = '{-18000, -6000, 6000, 18000};
    longint down [4] = '{12000, 0, -12000, -24000};
    bring_up(3, 7, 20, 0, 0);
    axis_goal = -28000.0;
    axis_speed = 60.0;
    align_to_sets();
    axis_mode = AXIS_MOVE;

    for (int c = 0; c < 4; c++) begin
      offset = 700 * ((c < 2) ? c : 2);
      width = (c == 3) ? 1 : c + 2;
      up_direction = (c == 2) ? DIR_RISING : DIR_EITHER;
      down_direction = (c == 2) ? DIR_FALLING : DIR_EITHER;
      for (int j = 0; j < 4; j++) begin
        write_entry(c, j, entry(c, j, up[j] + offset, up_direction, j == 3, width));
        write_entry(c, 256 + j, entry(c, 256 + j, down[j] + offset, down_direction, j == 3, width));
      end
    end
    for (int c = 0; c < 4; c++) begin
      enable_channel(c, 0, 16);
      mark_ready(c, 1);
      serviced_half[c] = 0;
    end
    while (axis_pos != -28000.0) @(negedge clk_core);
    wait_cycles(100);

    sine_center = 0.0;
    sine_amp = 28000.0;
    sine_period = 1600.0;
    sine_phase = -TWO_PI / 4.0;
    align_to_sets();
    sine_start = core_cycle;
    axis_mode = AXIS_SINE;
    track_on = 1;

    // the velocity takes 2^-7 of each innovation once per set, so the sine's peak acceleration of
    // 28000 (2 pi / 1600)^2 = 0.43 units per cycle squared holds the beats about 0.43 * 2^7 = 55 units behind the axis
    // per cycle of set spacing, and the limit is a little over twice that
    track_tol = 125.0 * SET_SPACING;
    start_edge = core_cycle - 1;
    window_from = start_edge + 1000;
    window_to = start_edge + 3000;
    window_beats = 0;
    $display("FIGURE activity_from_ns %0d", int'($realtime));
    sram_from_ns = int'($realtime);
    end_edge = start_edge + 4000;
    while (core_cycle < end_edge) service_port(1, 1);
    $display("FIGURE activity_to_ns %0d", int'($realtime));
    sram_to_ns = int'($realtime);
    track_on = 0;
    $display("FIGURE sets_per_kcycle %0d", window_beats * 1000 / (window_to - window_from));
    if (window_beats * 1000 / (window_to - window_from) < 1000 / SET_SPACING)
      fail($sformatf("%0d sets accepted in %0d cycles of full-rate stream", window_beats, window_to - window_from));
    hold_axis();
    wait_cycles(40);

    finish_log(0);
    check_counts(1);
    for (int c = 0; c < 4; c++) begin
      expect_fires(c, 20, "RRRRFFFFRRRRFFFFRRRR");
      expect_misses(c, 0);
    end
    expect_status(32'h0, "after the workload");
    $display("workload: worst distance of a beat from the axis %0.1f units over %0d beats", track_worst, track_count);
    report_sram_access();
  endtask

  task automatic run_reversals();
    int hysteresis [4] = '{7, 2, 0, 9};
    bring_up(0, 3, 0, 1, 0);
    track_on = 1;
    track_tol = 40.0;

    write_entry(0, 0, entry(0, 0, 300, DIR_FALLING, 0, 2));
    write_entry(0, 1, entry(0, 1, 200, DIR_FALLING, 0, 2));
    write_entry(0, 2, entry(0, 2, 100, DIR_FALLING, 1, 2));
    write_entry(1, 0, entry(1, 0, 150, DIR_RISING, 0, 3));
    write_entry(1, 1, entry(1, 1, 250, DIR_FALLING, 1, 3));
    write_entry(2, 0, entry(2, 0, 1000, DIR_RISING, 0, 1));
    write_entry(2, 1, entry(2, 1, 1006, DIR_RISING, 0, 1));
    write_entry(2, 2, entry(2, 2, 2000, DIR_RISING, 1, 1));
    write_entry(3, 0, entry(3, 0, 3000, DIR_EITHER, 0, 2));
    write_entry(3, 1, entry(3, 1, 3100, DIR_RISING, 0, 2));
    write_entry(3, 2, entry(3, 2, 3050, DIR_FALLING, 0, 2));
    write_entry(3, 3, entry(3, 3, 3020, DIR_EITHER, 0, 2));
    write_entry(3, 4, entry(3, 4, 3040, DIR_EITHER, 0, 2));
    write_entry(3, 5, entry(3, 5, 3300, DIR_RISING, 1, 2));
    for (int c = 0; c < 4; c++) enable_channel(c, 0, 8);

    move_to(400.0, 4.0);
    move_to(0.0, 4.0);
    wait_cycles(30);
    expect_fires(0, 3, "FFF");
    expect_fires(1, 2, "RF");

    // the look-ahead runs on ten units per cycle of set spacing past the end of the fast move, so the move ends
    // twelve sets of creep below 1000, and the crossings of 1000 and 1006 come six cycles apart, after the block
    move_to(1000.0 - 12.0 * SET_SPACING, 10.0);
    move_to(1030.0, 1.0);
    move_to(2050.0, 10.0);
    wait_cycles(30);
    expect_fires(2, 3, "RRR");

    move_to(2997.0, 2.0);
    sine_center = 3000.0;
    sine_amp = 3.0;
    sine_period = 24.0;
    sine_phase = 0.0;
    align_to_sets();
    sine_start = core_cycle;
    axis_mode = AXIS_SINE;
    wait_cycles(240);
    if (fired_n[3] != 1) fail($sformatf("dither of 3 units at a target with hysteresis 8 gave %0d pulses", fired_n[3]));
    move_to(3150.0, 4.0);
    move_to(2900.0, 4.0);
    move_to(3350.0, 4.0);
    hold_axis();
    wait_cycles(40);
    expect_fires(3, 6, "RRFFRR");

    finish_log(0);
    check_counts(1);
    for (int c = 0; c < 4; c++) expect_misses(c, 0);

    // half 1 loaded and selected while disabled
    for (int c = 0; c < 4; c++) begin
      write_entry(c, 256, entry(c, 256, 3350, DIR_FALLING, 0, 2));
      write_entry(c, 257, entry(c, 257, 3360, DIR_RISING, 0, 2));
      write_entry(c, 258, entry(c, 258, 3364, DIR_FALLING, 0, 2));
      write_entry(c, 259, entry(c, 259, 3330, DIR_FALLING, 1, 2));
      reg_write(channel_addr(c, CH_CONTROL), 32'h2);
    end
    move_to(3420.0, 4.0);
    move_to(3350.0, 4.0);
    for (int c = 0; c < 4; c++) begin
      check_read(channel_addr(c, CH_CONTROL), 32'h2, "CH_CONTROL written with START_HALF alone");
      check_read(channel_addr(c, CH_STATUS), 32'h0, "CH_STATUS after a write of START_HALF alone");
    end
    check_read(ADDR_LOG_COUNT, 32'h0, "LOG_COUNT with every channel disabled");

    // enabled with the look-ahead exactly on a falling target
    command(COMMAND_PRESET, home);
    wait_cycles(BEAT_DELAY + 8);
    for (int c = 0; c < 4; c++) enable_channel(c, 1, hysteresis[c]);
    wait_cycles(40);
    check_read(ADDR_LOG_COUNT, 32'h0, "LOG_COUNT after enabling on a target");

    // the look-ahead runs on one unit per cycle of set spacing past the turn and peaks just below 3370, which arms
    // entry 258 only for a hysteresis of 5 or less
    move_to(3410.0, 1.0);
    move_to(3300.0, 1.0);
    move_to(3370.0 - SET_SPACING, 1.0);
    move_to(3320.0, 1.0);
    hold_axis();
    wait_cycles(40);
    expect_fires(0, 3, "FRF");
    expect_fires(1, 4, "FRFF");
    expect_fires(2, 4, "FRFF");
    expect_fires(3, 3, "FRF");
    for (int c = 0; c < 4; c++) check_read(channel_addr(c, CH_STATUS), 32'h1, "CH_STATUS after starting in half 1");
    finish_log(0);
    check_counts(1);
    expect_misses(0, 1);
    expect_misses(1, 0);
    expect_misses(2, 0);
    expect_misses(3, 1);
  endtask

  task automatic run_failed_heads();
    logic [31:0] status;
    int   magnitude;
    int   vector_x [4] = '{0, -1, 1, 0};
    int   vector_y [4] = '{6000, 6000, 6001, 6001};
    int   window_y [4] = '{6000, 6000, 6001, 6000};
    longint targets [4][3] = '{'{40000, 80000, 130000}, '{55000, 95000, 145000},
                               '{100000, 334000, 0}, '{160000, 200000, 250000}};
    int   counts [4] = '{3, 3, 2, 3};
    bring_up(2, 6, 10, 0, 0);

    // the window is within 2048 of every head's magnitude (9700 to 10100), so an error in bit 11 takes a head out
    reg_write(ADDR_AMP_MIN, 32'd9000);
    reg_write(ADDR_AMP_MAX, 32'd11000);
    for (int c = 0; c < 4; c++)
      for (int j = 0; j < counts[c]; j++)
        write_entry(c, j, entry(c, j, targets[c][j], DIR_RISING, j == counts[c] - 1, 2));
    for (int c = 0; c < 4; c++) enable_channel(c, 0, 16);

    axis_vel_goal = 150.0;
    axis_acc = 0.5;
    align_to_sets();
    axis_mode = AXIS_VELOCITY;
    wait_cycles(400);
    track_on = 1;
    track_tol = 30.0;
    wait_cycles(200);
    $display("failed_heads: all heads in, worst %0.1f units", track_worst);
    expect_status(32'h0, "with every head in its window");

    head_scale[1] = 0.1;
    track_worst = 0.0;
    wait_cycles(300);
    $display("failed_heads: head 1 out, worst %0.1f units", track_worst);

    head_scale[3] = 0.1;
    track_worst = 0.0;
    wait_cycles(60);
    read_status(status);
    if (status[11:8] != 4'b1010 || status[7:0] != 0) fail($sformatf("STATUS 0x%08h with heads 1 and 3 out", status));
    reg_write(ADDR_STATUS, 32'hFFFFFFFF);
    wait_cycles(300);
    $display("failed_heads: heads 1 and 3 out at constant speed, worst %0.1f units", track_worst);

    // the prediction drifts over half a period here, so a head that rejoined from it would slip.
    track_on = 0;
    head_scale[3] = 1.0;
    head_scale[0] = 0.1;
    head_scale[2] = 0.1;
    axis_vel_goal = 50.0;
    axis_acc = 0.1;
    wait_cycles(1000);
    for (int h = 0; h < 4; h++) head_scale[h] = 1.0;
    wait_cycles(900);
    track_on = 1;
    track_worst = 0.0;
    wait_cycles(300);
    $display("failed_heads: after three heads returned, worst %0.1f units", track_worst);

    track_on = 0;
    for (int h = 0; h < 4; h++) head_scale[h] = 0.1;
    coast_beats = 0;
    wait_cycles(BEAT_DELAY + 21 * SET_SPACING);
    if (coast_beats < 20) fail($sformatf("only %0d beats coasted with all heads out", coast_beats));
    for (int h = 0; h < 4; h++) head_scale[h] = 1.0;
    wait_cycles(300);
    track_on = 1;
    track_worst = 0.0;
    wait_cycles(300);
    $display("failed_heads: after all four returned, worst %0.1f units", track_worst);
    hold_axis();
    track_on = 0;
    wait_cycles(40);

    expect_status(32'h00000FF2, "after every head was out and every channel ran out");
    for (int c = 0; c < 4; c++) expect_fires(c, counts[c], "RRR");
    finish_log(0);
    check_counts(1);

    // corrected x of -1, 0 and 1 with a window of one magnitude, where rounding makes the sign test visible
    set_mode = SET_OFF;
    wait_cycles(BEAT_DELAY + 4);
    for (int h = 0; h < 4; h++) begin
      reg_write(head_addr(h, HEAD_GAIN), 32'h8000);
      reg_write(head_addr(h, HEAD_PHASE), 32'h0);
    end
    for (int k = 0; k < 4; k++) begin
      void'(cordic_phase(vector_x[k], window_y[k], magnitude));
      reg_write(ADDR_AMP_MIN, 32'(magnitude));
      reg_write(ADDR_AMP_MAX, 32'(magnitude));
      reg_write(ADDR_STATUS, 32'hFFFFFFFF);
      for (int h = 0; h < 4; h++) begin
        forced_data[28 * h +: 14] = 14'(head_os(h) + vector_y[k]);
        forced_data[28 * h + 14 +: 14] = 14'(head_oc(h) + vector_x[k]);
      end
      forced = 1;
      oneshot_edge = core_cycle + 2;
      wait_cycles(BEAT_DELAY + 4);
      expect_status(vector_y[k] == window_y[k] ? 32'h0 : 32'h00000F02,
                    $sformatf("after a set with x = %0d, y = %0d and a window at %0d", vector_x[k], vector_y[k],
                              magnitude));
    end
  endtask

  // coast limit
  // a set ramp_step units ahead of a filter at rest, with SHIFT_P 31 and SHIFT_V 0, goes into the velocity alone.
  // The look-ahead (LOOKAHEAD 0) then passes kick_base + j ramp_step at the look-ahead edge whose pulse leaves at
  // kick_edge + PULSE_DELAY + j, and a set on that ramp adds no innovation.
  localparam int COAST_STEP = 8;
  localparam int COAST_LIMIT = 12;

  // a stream stopped for longer than 4,096 cycles must stay within half a signal period, or the heads slip on return
  localparam int SLOW_STEP = 2;

  int     kick_edge;
  longint kick_base;
  int     ramp_step;

  function automatic longint ramp_target(input int j);
    return kick_base + longint'(j) * ramp_step - ramp_step / 2;
  endfunction

  function automatic int ramp_pulse(input int j);
    return kick_edge + PULSE_DELAY + j;
  endfunction

  // the count clears 10 + D edges after the last set with a head in its window and that set's crossing is decided
  // 7 edges later, so the ramp entry at j = limit - 7 is decided at the edge at which the count reaches the limit
  function automatic int last_firing(input int limit);
    return limit - 7;
  endfunction

  // returns after the negedge that presents edge - 1, so that a change of the stream reaches the set of edge
  task automatic before_set(input int edge_number);
    do @(negedge clk_core); while (core_cycle < edge_number - 2);
    #(1.0);
    if (core_cycle != edge_number - 2) fail($sformatf("set of edge %0d prepared too late", edge_number));
  endtask

  task automatic set_heads(input real scale);
    for (int h = 0; h < 4; h++) head_scale[h] = scale;
  endtask

  // sets at rest on the grid of edge, up to it, so that the count stays low until then
  task automatic rest_until(input int edge_number, input longint position);
    int first;
    set_mode = SET_OFF;
    if (edge_number - last_presented < SET_SPACING || edge_number <= core_cycle + 1)
      fail($sformatf("no room for a set at edge %0d", edge_number));
    first = last_presented + SET_SPACING;
    if (first < core_cycle + 2) first = core_cycle + 2;
    if (first < edge_number) first += (edge_number - first) % SET_SPACING;
    for (int t = first; t < edge_number; t += SET_SPACING) schedule_set(t, position);
  endtask

  // the kick at edge, then the axis on the ramp, with every head out or the stream stopped until edge back. With back
  // at the kick's edge a full-rate stream runs on along the ramp.
  task automatic kick_at(input int edge_number, input bit heads_out, input int back);
    kick_edge = edge_number;
    schedule_set(edge_number, kick_base + ramp_step);
    fork
      begin
        before_set(edge_number + 1);
        axis_pos = real'(kick_base - ramp_step);
        axis_vel = ramp_step;
        axis_vel_goal = ramp_step;
        axis_acc = 0.0;
        axis_mode = AXIS_VELOCITY;
        if (heads_out) begin
          set_heads(0.1);
          set_mode = SET_EVERY;
        end
        if (back > edge_number) begin
          before_set(back);
          set_heads(1.0);
          set_mode = SET_EVERY;
        end
      end
    join_none
  endtask

  // the kick on the grid of the running full-rate stream, which keeps the count below D
  task automatic kick_in_stream();
    int start;
    @(negedge clk_core);
    #(1.0);
    start = last_presented + SET_SPACING * ((core_cycle + 8 - last_presented + SET_SPACING - 1) / SET_SPACING);
    kick_at(start, 0, start);
    freeze_velocity();
  endtask

  // the velocity is frozen once the kick has reached the beat, so that an inexact set cannot start an oscillation
  task automatic freeze_velocity();
    while (core_cycle <= kick_edge + BEAT_DELAY) @(negedge clk_core);
    write_filter(0, 31, 0);
  endtask

  task automatic kick_soon(input bit heads_out, input int length);
    int start;
    start = core_cycle + 8;
    rest_until(start, kick_base);
    kick_at(start, heads_out, start + length);
    freeze_velocity();
  endtask

  // from rest at the axis position, with the limit written while sets keep the count low
  task automatic coast_setup(input int limit);
    reg_write(ADDR_COAST_LIMIT, 32'h0);
    ramp_setup(COAST_STEP);
    reg_write(ADDR_COAST_LIMIT, 32'(limit));
  endtask

  task automatic ramp_setup(input int step);
    set_mode = SET_OFF;
    hold_axis();
    set_heads(1.0);
    ramp_step = step;
    kick_base = longint'($floor(axis_pos));
    preset_to(kick_base);
    start_stream();
    write_filter(31, 0, 0);
    reg_write(ADDR_STATUS, 32'hFFF);
  endtask

  task automatic wait_edge(input int edge_number);
    if (core_cycle > edge_number) fail($sformatf("edge %0d passed before the step planned for it", edge_number));
    while (core_cycle < edge_number) @(negedge clk_core);
  endtask

  task automatic expect_coast(input bit set, input string when);
    logic [31:0] status;
    read_status(status);
    if (status[STATUS_COAST] !== set) fail($sformatf("STATUS.COAST is %b %s", status[STATUS_COAST], when));
  endtask

  task automatic expect_pulse(input int c, input int f, input int j);
    if (fired_n[c] > f && fired_edge[c][f] != ramp_pulse(j))
      fail($sformatf("pulse %0d of channel %0d at edge %0d, the ramp entry %0d gives %0d", f, c, fired_edge[c][f], j,
                     ramp_pulse(j)));
  endtask

  // an entry retired while firing is stopped leaves no record, but MISS_COUNT counts it
  task automatic settle_coast(input int silent [4]);
    int count;
    log_gaps_allowed = log_gaps + silent[0] + silent[1] + silent[2] + silent[3];
    drain_log(2000, count);
    for (int c = 0; c < 4; c++) begin
      if (fired_logged[c] != fired_n[c])
        fail($sformatf("channel %0d pulsed %0d times, the log holds %0d of its fires", c, fired_n[c], fired_logged[c]));
      misses_logged[c] += silent[c];
    end
    check_counts(1);
  endtask

  // channel 0 is decided at the edge at which the count reaches the limit and channel 1 one edge later. Channel 2
  // has a wide pulse under way then, and the second entry of channel 3 falls into its block.
  task automatic load_stop(input int last, input int later [4]);
    int first [4];
    int second [4];
    int widths [4] = '{15, 1, 15, 2};
    first = '{last, last + 1, last - 4, last - 1};
    second = '{last + 20, last + 6, last + 20, last + 1};
    for (int c = 0; c < 4; c++) begin
      write_entry(c, 0, entry(c, 0, ramp_target(first[c]), DIR_RISING, 0, widths[c]));
      write_entry(c, 1, entry(c, 1, ramp_target(second[c]), DIR_RISING, later[c] < 0, widths[c]));
      if (later[c] >= 0) write_entry(c, 2, entry(c, 2, ramp_target(later[c]), DIR_RISING, 1, 2));
      enable_channel(c, 0, 4);
    end
  endtask

  localparam int SATURATED_OUTAGE = 65800;

  task automatic run_coast_outages();
    int last;
    int none [4] = '{-1, -1, -1, -1};
    int later [4] = '{130, 220, 300, 301};
    int saturated [4] = '{65528, 65529, 65700, 65900};
    bring_up(31, 0, 0, 1, 0);
    reg_write(ADDR_AMP_MIN, 32'd9000);
    reg_write(ADDR_AMP_MAX, 32'd11000);
    last = last_firing(COAST_LIMIT);

    // no limit through an outage of 160 cycles, which fires as release 1.0 did
    coast_setup(0);
    for (int c = 0; c < 4; c++) begin
      for (int k = 0; k < 2; k++)
        write_entry(c, k, entry(c, k, ramp_target(40 + 80 * k + 5 * c), DIR_RISING, k == 1, 2));
      enable_channel(c, 0, 4);
    end
    kick_soon(1, 160);
    wait_edge(kick_edge + 170);
    for (int c = 0; c < 4; c++) expect_fires(c, 2, "RR");
    expect_status(32'hFF2, "after an outage with no limit");
    settle_coast('{0, 0, 0, 0});

    // outage one count short of the limit
    coast_setup(COAST_LIMIT);
    load_stop(last, none);
    kick_soon(1, COAST_LIMIT);
    wait_edge(ramp_pulse(last + 22));
    expect_fires(0, 2, "RR");
    expect_fires(1, 2, "RR");
    expect_fires(2, 2, "RR");
    expect_fires(3, 1, "R");
    expect_pulse(0, 0, last);
    expect_pulse(1, 0, last + 1);
    expect_status(32'hFF2, "after an outage one count short of the limit");
    settle_coast('{0, 0, 0, 0});
    expect_misses(3, 1);

    // outage that reaches the limit, a clear while every head is still out, and one after the heads are back
    coast_setup(COAST_LIMIT);
    load_stop(last, later);
    kick_soon(1, 200);
    wait_edge(kick_edge + 70);
    expect_status(32'hF0A, "once the outage has reached the limit");
    expect_fires(0, 1, "R");
    expect_pulse(0, 0, last);
    expect_fires(1, 0, "");
    expect_fires(2, 1, "R");
    expect_fires(3, 1, "R");
    reg_write(ADDR_STATUS, 32'h1 << STATUS_COAST);
    expect_coast(1, "after a clear with every head out");
    wait_edge(ramp_pulse(later[0]) + 10);
    expect_fires(0, 1, "R");
    wait_edge(ramp_pulse(later[1]) + 10);
    expect_fires(1, 0, "");
    reg_write(ADDR_STATUS, 32'h1 << STATUS_COAST);
    expect_status(32'hF32, "after a clear with the heads back");
    wait_edge(ramp_pulse(later[3]) + 10);
    expect_fires(0, 1, "R");
    expect_fires(1, 0, "");
    expect_fires(2, 2, "RR");
    expect_fires(3, 2, "RR");
    expect_pulse(2, 1, later[2]);
    expect_pulse(3, 1, later[3]);
    settle_coast('{2, 3, 1, 1});

    // stream stopped, then a limit of 0, which keeps COAST, and a clear, after which firing resumes
    coast_setup(COAST_LIMIT);
    for (int c = 0; c < 4; c++) begin
      write_entry(c, 0, entry(c, 0, ramp_target(last + c), DIR_RISING, 0, 2));
      write_entry(c, 1, entry(c, 1, ramp_target(200 + c), DIR_RISING, 1, 2));
      enable_channel(c, 0, 4);
    end
    kick_soon(0, 240);
    wait_edge(kick_edge + 60);
    expect_status(32'h8, "after the stream stopped for longer than the limit");
    reg_write(ADDR_COAST_LIMIT, 32'h0);
    expect_coast(1, "after a limit of 0 was written");
    reg_write(ADDR_STATUS, 32'h1 << STATUS_COAST);
    expect_coast(0, "after a clear with the limit at 0");
    wait_edge(kick_edge + 260);
    for (int c = 0; c < 4; c++) expect_fires(c, (c == 0) ? 2 : 1, "RR");
    expect_pulse(0, 0, last);
    expect_pulse(0, 1, 200);
    settle_coast('{0, 1, 1, 1});
    expect_status(32'hF0, "after the stream returned");

    // every head out past the top of the count with a limit of 0xFFFF: the count holds at 0xFFFF, so a clear after the
    // edge at which it would wrap leaves COAST set, and only a set with a head in its window lets a clear resume firing.
    // The heads follow the prediction while they are out, so they rejoin on the ramp 526,000 units on. Channels 0 and 1
    // are decided as the count reaches 0xFFFF and one edge later, channel 2 after the first clear and channel 3 after
    // the second.
    coast_setup(16'hFFFF);
    last = last_firing(16'hFFFF);
    for (int c = 0; c < 4; c++) begin
      write_entry(c, 0, entry(c, 0, ramp_target(saturated[c]), DIR_RISING, 1, 2));
      enable_channel(c, 0, 4);
    end
    kick_soon(1, SATURATED_OUTAGE);
    wait_edge(kick_edge + 60000);
    expect_coast(0, "60000 cycles into an outage with a limit of 0xFFFF");
    wait_edge(kick_edge + 10 + SET_SPACING + 65536 + 8);
    expect_coast(1, "after an outage past the top of the count");
    reg_write(ADDR_STATUS, 32'h1 << STATUS_COAST);
    expect_coast(1, "after a clear past the edge at which the count would wrap");
    wait_edge(ramp_pulse(saturated[2]) + 10);
    expect_fires(0, 1, "R");
    expect_pulse(0, 0, last);
    expect_fires(1, 0, "");
    expect_fires(2, 0, "");
    wait_edge(kick_edge + SATURATED_OUTAGE + 40);
    reg_write(ADDR_STATUS, 32'h1 << STATUS_COAST);
    expect_coast(0, "after a clear with the stream back from the saturated outage");
    wait_edge(ramp_pulse(saturated[3]) + 10);
    expect_fires(3, 1, "R");
    expect_pulse(3, 0, saturated[3]);
    settle_coast('{0, 1, 1, 0});
  endtask

  task automatic write_entry_core_reset(input int c, input int index, input logic [63:0] value, input real delay_ns);
    logic [31:0] unused;
    int acknowledged;
    if (tbl_addr_shadow[c] != index) reg_write(channel_addr(c, CH_TBL_ADDR), 32'(index));
    reg_write(channel_addr(c, CH_TBL_LO), value[31:0]);
    reg_start(1, channel_addr(c, CH_TBL_HI), value[63:32]);
    do begin
      @(posedge clk_reg);
      #(0.1);
    end while (reg_ack !== 1'b1);
    #(delay_ns - 0.0997);
    assert_core_reset_now();
    reg_finish(unused, acknowledged);
  endtask

  task automatic release_with_pending_write(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    int acknowledged;
    while (reg_edge <= reg_edge_at_core_cleared + 3) @(negedge clk_reg);
    reg_start(1, addr, data);
    repeat (4) @(posedge clk_core);
    release_core_reset();
    reg_finish(unused, acknowledged);
    if (acknowledged != reg_edge_at_core_ready + 3)
      fail($sformatf("first transfer after the core reset taken at clk_reg edge %0d, expected %0d", acknowledged,
                     reg_edge_at_core_ready + 3));
  endtask

  // the decision of a crossing at look-ahead edge k is registered at edge k + 1
  task automatic reset_after_decision(input int c, input int delay);
    bit falling;
    bit exact;
    int code;
    do begin
      @(negedge clk_core);
      #(0.1);
    end while (fire_next[c] >= fetch_count[c] ||
               !sample_crossing(look_edge, fetch_entry[c][fire_next[c]], falling, code, exact));
    repeat (delay + 1) @(posedge clk_core);
    #(1.0006);
    assert_core_reset_now();
    release_core_reset();
  endtask

  task automatic run_core_reset();
    logic [63:0] old_entry [3];
    logic [63:0] value;
    logic [31:0] data;
    int  written;
    int  release_edge;
    int  acknowledged;
    bit  outcome [6];
    real delays [6] = '{0.5, 6.0, 12.0, 18.0, 24.0, 30.0};
    int  probe [3] = '{0, 300, 301};
    bring_up(0, 3, 0, 1, 0);
    track_on = 1;
    track_tol = 40.0;
    for (int j = 0; j < 6; j++) begin
      write_entry(0, j, entry(0, j, 2000 + 1000 * j, DIR_RISING, j == 5, 2));
      write_entry(1, j, entry(1, j, 2500 + 1000 * j, DIR_RISING, j == 5, 2));
      write_entry(2, j, entry(2, j, 2200 + 1000 * j, DIR_RISING, j == 5, 2));
    end
    write_entry(0, 300, entry(0, 300, 77000, DIR_RISING, 0, 3));
    write_entry(0, 301, entry(0, 301, 77100, DIR_RISING, 1, 3));
    enable_channel(0, 0, 8);
    enable_channel(1, 0, 8);
    axis_goal = 8000.0;
    axis_speed = 20.0;
    align_to_sets();
    axis_mode = AXIS_MOVE;
    wait_position(4200.0, 1);
    if (fired_n[0] + fired_n[1] < 3) fail("channels not firing before the core reset");

    // reset during a table write
    for (int d = 0; d < 6; d++) begin
      for (int j = 0; j < 3; j++) old_entry[j] = table_image[0][probe[j]];
      value = entry(0, 300, 90000 + d, DIR_FALLING, 0, 5);
      write_entry_core_reset(0, 300, value, delays[d]);
      release_with_pending_write(channel_addr(0, CH_TBL_ADDR), 32'd300);
      tbl_addr_shadow[0] = 300;
      read_entry(0, 300, value);
      outcome[d] = (value === entry(0, 300, 90000 + d, DIR_FALLING, 0, 5));
      if (!outcome[d] && value !== old_entry[1])
        fail($sformatf("entry 300 reads 0x%016h after a core reset during its write, neither old nor new", value));
      table_image[0][300] = value;
      read_entry(0, 301, value);
      if (value !== old_entry[2]) fail($sformatf("entry 301 changed by a core reset during a write of entry 300"));
      read_entry(0, 0, value);
      if (value !== old_entry[0]) fail($sformatf("entry 0 changed by a core reset during a write of entry 300"));
      if (d > 0 && outcome[d - 1] && !outcome[d])
        fail("a later core reset discarded a table write that an earlier one kept");
    end
    $display("core_reset: write kept with the reset 0.5, 6, 12, 18, 24, 30 ns after its acknowledge: %b%b%b%b%b%b",
             outcome[0], outcome[1], outcome[2], outcome[3], outcome[4], outcome[5]);

    // state after reset
    check_read(ADDR_LOG_COUNT, 32'h0, "LOG_COUNT after a core reset");
    check_read(ADDR_LOG_LO, 32'h0, "LOG_DATA_LO of an empty log");
    check_read(ADDR_FILTER, 32'h00000804, "FILTER after a core reset");
    check_read(channel_addr(0, CH_CONTROL), 32'h0, "CH_CONTROL after a core reset");
    check_read(channel_addr(0, CH_FIRE_COUNT), 32'h0, "FIRE_COUNT after a core reset");
    check_read(ADDR_EARLY_COUNT, 32'h0, "EARLY_COUNT after a core reset");

    // posted enable in flight
    bring_up(0, 3, 0, 1, 0);
    move_to(1000.0, 60.0);
    enable_channel(0, 0, 8);
    enable_channel(1, 0, 8);
    axis_goal = 9000.0;
    axis_speed = 20.0;
    align_to_sets();
    axis_mode = AXIS_MOVE;
    wait_position(4500.0, 1);
    reg_start(1, channel_addr(2, CH_CONTROL), 32'h1);
    while (reg_ack !== 1'b1) @(negedge clk_reg);
    assert_core_reset();
    reg_finish(data, acknowledged);
    repeat (8) @(posedge clk_core);

    // first accepted set
    set_mode = SET_OFF;
    release_core_reset();
    release_edge = core_release_edge;
    burst_from = release_edge + 3;
    burst_until = release_edge + 5;
    last_presented = release_edge + 2;
    set_mode = SET_EVERY;
    wait_cycles(30);
    for (int c = 0; c < 4; c++)
      check_read(channel_addr(c, CH_CONTROL), 32'h0, "CH_CONTROL after a reset over a posted enable");

    // read across the reset
    reg_start(0, ADDR_ID, 32'h0);
    @(posedge clk_reg);
    #(1.0003);
    assert_core_reset_now();
    repeat (10) @(posedge clk_core);
    release_core_reset();
    reg_finish(data, acknowledged);
    if (data !== ID_VALUE) fail($sformatf("read of ID across a core reset returned 0x%08h", data));
    if (acknowledged < reg_edge_at_core_ready + 3)
      fail("read across a core reset acknowledged before the core was ready");

    // shortest reset between a fire decision and its pulse
    for (int d = 0; d < 3; d++) begin
      bring_up(0, 3, 0, 1, 0);
      move_to(1000.0, 60.0);
      enable_channel(1, 0, 8);
      axis_goal = 9000.0;
      axis_speed = 20.0;
      align_to_sets();
      axis_mode = AXIS_MOVE;
      reset_after_decision(1, d);
      wait_cycles(40);
      check_read(ADDR_LOG_COUNT, 32'h0, "LOG_COUNT after a reset that met a fire decision");
      check_read(channel_addr(1, CH_FIRE_COUNT), 32'h0, "FIRE_COUNT after a reset that met a fire decision");
    end

    // kept tables fire again
    move_to(9000.0, 20.0);
    bring_up(0, 3, 0, 1, 0);
    track_on = 1;
    move_to(1000.0, 60.0);
    enable_channel(0, 0, 8);
    move_to(7600.0, 20.0);
    hold_axis();
    wait_cycles(40);
    expect_fires(0, 6, "RRRRRR");
    for (int c = 1; c < 4; c++) expect_fires(c, 0, "");
    finish_log(0);
    check_counts(1);
  endtask

  task automatic run_reg_reset();
    logic [63:0] old_entry [3];
    logic [63:0] value;
    logic [31:0] data;
    int  acknowledged;
    bit  outcome [4];
    real delays [4] = '{0.5, 6.0, 12.0, 24.0};
    int  probe [3] = '{0, 260, 261};
    bring_up(0, 3, 0, 1, 0);
    track_on = 1;
    track_tol = 40.0;
    for (int c = 0; c < 4; c++)
      for (int j = 0; j < 8; j++)
        write_entry(c, j, entry(c, j, 3000 + 600 * j + 150 * c, DIR_RISING, j == 7, 2));
    write_entry(1, 260, entry(1, 260, 55000, DIR_RISING, 0, 4));
    write_entry(1, 261, entry(1, 261, 55500, DIR_RISING, 1, 4));
    move_to(2000.0, 60.0);
    for (int c = 0; c < 4; c++) enable_channel(c, 0, 8);
    axis_goal = 8500.0;
    axis_speed = 4.0;
    align_to_sets();
    axis_mode = AXIS_MOVE;

    // reset during a table write
    for (int d = 0; d < 4; d++) begin
      for (int j = 0; j < 3; j++) old_entry[j] = table_image[1][probe[j]];
      value = entry(1, 260, 66000 + d, DIR_FALLING, 0, 6);
      if (tbl_addr_shadow[1] != 260) reg_write(channel_addr(1, CH_TBL_ADDR), 32'd260);
      reg_write(channel_addr(1, CH_TBL_LO), value[31:0]);
      reg_start(1, channel_addr(1, CH_TBL_HI), value[63:32]);
      do begin
        @(posedge clk_reg);
        #(0.1);
      end while (reg_ack !== 1'b1);
      #(delays[d] - 0.0997);
      rst_reg_n = 0;
      reg_req = 0;
      repeat (8) @(posedge clk_core);
      release_reg_reset();
      tbl_addr_shadow[1] = -1;
      read_entry(1, 260, value);
      outcome[d] = (value === entry(1, 260, 66000 + d, DIR_FALLING, 0, 6));
      if (!outcome[d] && value !== old_entry[1])
        fail($sformatf("entry 260 reads 0x%016h after a register reset during its write, neither old nor new", value));
      table_image[1][260] = value;
      read_entry(1, 261, value);
      if (value !== old_entry[2]) fail("entry 261 changed by a register reset during a write of entry 260");
      read_entry(1, 0, value);
      if (value !== old_entry[0]) fail("entry 0 changed by a register reset during a write of entry 260");
    end
    $display("reg_reset: write kept with the reset 0.5, 6, 12, 24 ns after its acknowledge: %b%b%b%b",
             outcome[0], outcome[1], outcome[2], outcome[3]);

    // abandoned log read
    wait_position(4000.0, 1);
    reg_read(ADDR_LOG_COUNT, data);
    if (data == 0) fail("no log records before the reset of a log read");
    reg_start(0, ADDR_LOG_LO, 32'h0);
    @(negedge clk_reg);
    @(negedge clk_reg);
    assert_reg_reset();
    reg_req = 0;
    repeat (8) @(posedge clk_core);
    release_reg_reset();
    reg_start(0, ADDR_ID, 32'h0);
    reg_finish(data, acknowledged);
    if (data !== ID_VALUE) fail($sformatf("read of ID after an abandoned log read returned 0x%08h", data));
    if (acknowledged < reg_release_edge + 3) fail("transfer taken before the third clk_reg edge after the reset");

    // request held over the reset
    assert_reg_reset();
    reg_start(1, channel_addr(2, CH_HYSTERESIS), 32'h33);
    repeat (6) @(posedge clk_core);
    release_reg_reset();
    reg_finish(data, acknowledged);
    if (acknowledged != reg_release_edge + 3)
      fail($sformatf("first transfer after the register reset taken at clk_reg edge %0d, expected %0d", acknowledged,
                     reg_release_edge + 3));
    check_read(channel_addr(2, CH_HYSTERESIS), 32'h33, "HYSTERESIS written in the first cycle after a register reset");

    // completed write stays
    reg_write(ADDR_AMP_MIN, 32'h123);
    repeat (12) @(negedge clk_reg);
    assert_reg_reset();
    repeat (8) @(posedge clk_core);
    release_reg_reset();
    check_read(ADDR_AMP_MIN, 32'h123, "AMP_MIN written before a register reset");

    while (axis_pos != 8500.0) @(negedge clk_core);
    hold_axis();
    wait_cycles(40);
    for (int c = 0; c < 4; c++) expect_fires(c, 8, "RRRRRRRR");
    finish_log(1);
    check_counts(0);
  endtask

  task automatic run_reload();
    realtime started;
    realtime finished_at;
    logic [31:0] status;
    bring_up(0, 2, 0, 1, 0);
    track_on = 1;

    // the first set after the move starts or stops is 60 units per cycle of set spacing off the filter, and the beat
    // keeps the quarter of that which the velocity takes
    track_tol = 20.0 * SET_SPACING;
    move_to(4800.0, 60.0);
    for (int j = 0; j < 6; j++) write_entry(0, j, entry(0, j, 5000 + 400 * j, DIR_RISING, j == 5, 2));
    for (int j = 0; j < 3; j++) write_entry(1, j, entry(1, j, 5200 + 400 * j, DIR_RISING, j == 2, 2));
    for (int j = 0; j < 3; j++) write_entry(2, j, entry(2, j, 5300 + 400 * j, DIR_RISING, j == 2, 2));
    for (int j = 0; j < 2; j++) write_entry(2, 256 + j, entry(2, 256 + j, 6500 + 400 * j, DIR_RISING, j == 1, 2));
    for (int j = 0; j < 2; j++) write_entry(3, j, entry(3, j, 5400 + 400 * j, DIR_RISING, j == 1, 2));
    for (int j = 0; j < 2; j++) write_entry(3, 256 + j, entry(3, 256 + j, 6200 + 400 * j, DIR_RISING, j == 1, 2));
    for (int c = 0; c < 4; c++) enable_channel(c, 0, 8);

    // reload while running
    axis_goal = 4950.0;
    axis_speed = 1.0;
    align_to_sets();
    axis_mode = AXIS_MOVE;
    reg_write(channel_addr(0, CH_TBL_ADDR), 32'd256);
    tbl_addr_shadow[0] = 256;
    started = $realtime;
    for (int j = 0; j < 4; j++) write_entry(0, 256 + j, entry(0, 256 + j, 7050 + 400 * j, DIR_RISING, j == 3, 2));
    finished_at = $realtime;
    $display("reload: %0d ns per entry with posted writes", int'((finished_at - started) / 4.0));
    if ((finished_at - started) / 4.0 > 300.0) fail("table reload slower than 300 ns per entry");
    mark_ready(0, 1);

    axis_goal = 8600.0;
    axis_speed = 10.0;
    wait_position(5500.0, 1);
    mark_ready(2, 1);
    wait_position(5650.0, 1);
    read_status(status);
    if (status[7:4] != 4'b0000) fail($sformatf("underrun flagged as 0x%0h before the last entries retired",
                                               status[7:4]));
    wait_position(6300.0, 1);
    read_status(status);
    if (status[7:4] != 4'b1010) fail($sformatf("underrun flags 0x%0h after channels 1 and 3 ran out, expected 0xa",
                                               status[7:4]));
    check_read(channel_addr(2, CH_STATUS), 32'h1, "CH_STATUS of channel 2 after its swap");
    while (axis_pos != 8600.0) @(negedge clk_core);
    hold_axis();
    wait_cycles(40);

    read_status(status);
    if (status[7:4] != 4'b1111) fail($sformatf("underrun flags 0x%0h at the end, expected 0xf", status[7:4]));
    for (int c = 0; c < 4; c++) check_read(channel_addr(c, CH_CONTROL), 32'h0, "CH_CONTROL after an underrun");
    check_read(channel_addr(0, CH_STATUS), 32'h1, "CH_STATUS of channel 0 after its swap");
    expect_fires(0, 10, "RRRRRRRRRR");
    expect_fires(1, 3, "RRR");
    expect_fires(2, 5, "RRRRR");
    expect_fires(3, 2, "RR");
    for (int j = 0; j < 4; j++) check_entry(0, 256 + j);
    finish_log(0);
    check_counts(1);
  endtask

  task automatic run_dense_targets();
    int base;
    bring_up(0, 2, 0, 1, 0);
    track_on = 1;
    track_tol = 40.0;
    move_to(2500.0, 40.0);
    for (int j = 0; j < 16; j++) write_entry(0, j, entry(0, j, 3005 + 10 * j, DIR_RISING, 0, 1));
    write_entry(0, 16, entry(0, 16, 4005, DIR_RISING, 1, 1));
    for (int j = 0; j < 8; j++) write_entry(1, j, entry(1, j, 3307 + 20 * j, DIR_RISING, 0, 6));
    write_entry(1, 8, entry(1, 8, 4007, DIR_RISING, 1, 6));
    for (int j = 0; j < 8; j++) write_entry(2, j, entry(2, j, 3603 + 20 * j, DIR_RISING, 0, 3));
    write_entry(2, 8, entry(2, 8, 4053, DIR_RISING, 1, 3));
    for (int j = 0; j < 8; j++) write_entry(3, j, entry(3, j, 3995 - 20 * j, DIR_FALLING, 0, 1));
    write_entry(3, 8, entry(3, 8, 2995, DIR_FALLING, 1, 1));
    for (int c = 0; c < 4; c++) enable_channel(c, 0, 8);
    move_to(4200.0, 10.0);
    move_to(2800.0, 10.0);
    hold_axis();
    wait_cycles(40);

    expect_fires(0, 5, "RRRRR");
    expect_fires(1, 3, "RRR");
    expect_fires(2, 5, "RRRRR");
    expect_fires(3, 5, "FFFFF");
    finish_log(0);
    expect_misses(0, 12);
    expect_misses(1, 6);
    expect_misses(2, 4);
    expect_misses(3, 4);
    check_counts(1);

    // every channel at the full rate, then pairs crossed in one cycle and targets three cycles apart
    // the channels take turns, so their records never overflow the log fifo
    for (int c = 0; c < 4; c++) begin
      base = 450 * c;
      for (int j = 0; j < 16; j++) begin
        write_entry(c, 256 + j, entry(c, 256 + j, base + 3005 + 10 * j, DIR_RISING, 0, 1));
      end
      write_entry(c, 272, entry(c, 272, base + 3305, DIR_RISING, 0, 1));
      write_entry(c, 273, entry(c, 273, base + 3303, DIR_RISING, 0, 1));
      for (int j = 0; j < 4; j++) write_entry(c, 274 + j, entry(c, 274 + j, base + 3345 + 30 * j, DIR_RISING, 0, 1));
      write_entry(c, 278, entry(c, 278, 3995 - base, DIR_FALLING, 0, 1));
      write_entry(c, 279, entry(c, 279, 3993 - base, DIR_FALLING, 0, 1));
      write_entry(c, 280, entry(c, 280, 3905 - base, DIR_FALLING, 1, 1));
    end
    for (int c = 0; c < 4; c++) enable_channel(c, 1, 8);
    move_to(5000.0, 10.0);
    move_to(2400.0, 10.0);
    hold_axis();
    wait_cycles(40);

    for (int c = 0; c < 4; c++) expect_fires(c, 9, "RRRRRRRFF");
    finish_log(0);
    expect_misses(0, 28);
    expect_misses(1, 22);
    expect_misses(2, 20);
    expect_misses(3, 20);
    check_counts(1);
  endtask

  task automatic run_wide_pulses();
    int widths [4] = '{15, 3, 4, 0};
    int spacing [4] = '{20, 40, 50, 40};
    int count [4] = '{24, 10, 8, 10};
    int start [4] = '{3005, 3605, 4005, 4505};
    bring_up(0, 2, 0, 1, 0);
    track_on = 1;
    track_tol = 40.0;
    move_to(2300.0, 40.0);
    for (int c = 0; c < 4; c++) begin
      write_entry(c, 0, entry(c, 0, 2605, DIR_RISING, 0, widths[c]));
      for (int j = 0; j < count[c]; j++)
        write_entry(c, j + 1, entry(c, j + 1, start[c] + spacing[c] * j, DIR_RISING, j == count[c] - 1, widths[c]));
    end
    for (int c = 0; c < 4; c++) enable_channel(c, 0, 8);
    move_to(5000.0, 10.0);
    hold_axis();
    wait_cycles(40);

    expect_fires(0, 4, "RRRR");
    expect_fires(1, 11, "RRRRRRRRRRR");
    expect_fires(2, 9, "RRRRRRRRR");
    expect_fires(3, 11, "RRRRRRRRRRR");
    for (int c = 1; c < 4; c++)
      if (fired_n[c] > 0 && fired_n[0] > 0 && fired_edge[c][0] != fired_edge[0][0])
        fail($sformatf("pulses of channels 0 and %0d at the shared target left at different edges", c));
    for (int f = 2; f < fired_n[0] && f < FIRE_MAX; f++)
      if (fired_edge[0][f] - fired_edge[0][f - 1] != 16) fail("width-15 pulses not 16 edges apart");
    for (int f = 2; f < fired_n[1] && f < FIRE_MAX; f++)
      if (fired_edge[1][f] - fired_edge[1][f - 1] != 4) fail("width-3 pulses not 4 edges apart");
    for (int f = 2; f < fired_n[2] && f < FIRE_MAX; f++)
      if (fired_edge[2][f] - fired_edge[2][f - 1] != 5) fail("width-4 pulses not 5 edges apart");
    for (int f = 2; f < fired_n[3] && f < FIRE_MAX; f++)
      if (fired_edge[3][f] - fired_edge[3][f - 1] != 4) fail("width-0 pulses not 4 edges apart");
    finish_log(0);
    expect_misses(0, 21);
    for (int c = 1; c < 4; c++) expect_misses(c, 0);
    check_counts(1);
  endtask

  task automatic send_set_at(input int edge_number, input longint position);
    if (edge_number <= core_cycle + 1) fail("set scheduled too late");
    axis_mode = AXIS_HOLD;
    axis_pos = real'(position);
    oneshot_edge = edge_number;
    while (core_cycle <= edge_number + BEAT_DELAY) @(negedge clk_core);
  endtask

  task automatic send_set_reaching(input longint value, input longint position);
    longint distance;
    int edge_number;
    distance = value - look_now;
    edge_number = core_cycle + 20;
    if (velocity_now == 0 || distance % velocity_now != 0 || distance / velocity_now < BEAT_DELAY + 2)
      fail($sformatf("look-ahead %0d cannot reach %0d at velocity %0d", look_now, value, velocity_now));
    else
      edge_number = look_edge + int'(distance / velocity_now) - BEAT_DELAY + 1;
    send_set_at(edge_number, position);
  endtask

  // the pair reaches the look-ahead in two cycles gap edges apart
  task automatic send_pair(input longint first, input longint second, input int gap);
    int edge_number;
    if (gap < SET_SPACING) fail("pair of sets closer than the set spacing");
    edge_number = core_cycle + 2;
    axis_mode = AXIS_HOLD;
    scheduled_edge.push_back(edge_number);
    scheduled_position.push_back(real'(first));
    scheduled_edge.push_back(edge_number + gap);
    scheduled_position.push_back(real'(second));
    while (core_cycle <= edge_number + gap + BEAT_DELAY) @(negedge clk_core);
  endtask

  task automatic expect_codes(input int c, input int first, input bit first_exact, input int second,
                              input bit second_exact);
    if (fired_n[c] != 2) begin
      fail($sformatf("channel %0d fired %0d times, expected 2", c, fired_n[c]));
      return;
    end
    if (fired_code[c][0] != first || fired_exact[c][0] != first_exact)
      fail($sformatf("first fire of channel %0d has code %0d (exact %b), expected %0d",
                     c, fired_code[c][0], fired_exact[c][0], first));
    if (fired_code[c][1] != second || fired_exact[c][1] != second_exact)
      fail($sformatf("second fire of channel %0d has code %0d (exact %b), expected %0d",
                     c, fired_code[c][1], fired_exact[c][1], second));
  endtask

  task automatic run_exact_hits();
    int misses_before [4];
    int gap;
    bring_up(0, 8, 0, 1, 0);
    write_entry(0, 0, entry(0, 0, 10002, DIR_RISING, 0, 1));
    write_entry(0, 1, entry(0, 1, 10003, DIR_RISING, 1, 1));
    write_entry(1, 0, entry(1, 0, 19998, DIR_FALLING, 0, 1));
    write_entry(1, 1, entry(1, 1, 19997, DIR_FALLING, 1, 1));
    write_entry(2, 0, entry(2, 0, 30000, DIR_RISING, 0, 2));
    write_entry(2, 1, entry(2, 1, 30010, DIR_FALLING, 1, 2));
    write_entry(3, 0, entry(3, 0, 40000, DIR_RISING, 0, 3));
    write_entry(3, 1, entry(3, 1, 40100, DIR_FALLING, 1, 3));
    for (int c = 0; c < 4; c++) enable_channel(c, 0, 1);
    set_mode = SET_OFF;
    wait_cycles(BEAT_DELAY + 4);

    // slowest creep upwards
    command(COMMAND_PRESET, home);
    send_set_at(core_cycle + 2, 10000);
    send_set_at(core_cycle + 2, 10001);
    send_set_reaching(longint'(10003) * 256 - 1, 10004);

    // slowest creep downwards
    command(COMMAND_PRESET, home);
    send_set_at(core_cycle + 2, 20000);
    send_set_at(core_cycle + 2, 19999);
    send_set_reaching(longint'(19997) * 256 + 1, 19996);

    // corrections landing exactly
    write_filter(0, 31, 0);
    command(COMMAND_PRESET, home);
    send_set_at(core_cycle + 2, 29999);
    send_set_at(core_cycle + 2, 30000);
    command(COMMAND_PRESET, home);
    send_set_at(core_cycle + 2, 30011);
    send_set_at(core_cycle + 2, 30010);

    // corrections from just short
    command(COMMAND_PRESET, home);
    send_set_at(core_cycle + 2, 39999);
    send_set_at(core_cycle + 2, 40040);
    command(COMMAND_PRESET, home);
    send_set_at(core_cycle + 2, 40101);
    send_set_at(core_cycle + 2, 40060);
    wait_cycles(20);

    expect_codes(0, 31, 1, 0, 0);
    expect_codes(1, 31, 1, 0, 0);
    expect_codes(2, 31, 1, 31, 1);
    expect_codes(3, 0, 0, 0, 0);
    expect_fires(0, 2, "RR");
    expect_fires(1, 2, "FF");
    expect_fires(2, 2, "RF");
    expect_fires(3, 2, "RF");
    finish_log(0);
    check_counts(1);

    // crossings in a head's first cycle, right after a pending miss in the other direction. The return comes two
    // edges after the overshoot, so that the miss retires in between. One lane cannot take sets that close and
    // gets them one set apart.
    gap = (SET_SPACING > 2) ? SET_SPACING : 2;
    for (int c = 0; c < 4; c++) begin
      write_entry(c, 256, entry(c, 256, 50000, DIR_RISING, 0, 1));
      write_entry(c, 257, entry(c, 257, 50005, DIR_FALLING, 0, 1));
      write_entry(c, 258, entry(c, 258, 50012, DIR_FALLING, 0, 1));
      write_entry(c, 259, entry(c, 259, 49995, DIR_RISING, 1, 1));
    end
    command(COMMAND_PRESET, home);
    send_set_at(core_cycle + 2, 50000);
    for (int c = 0; c < 4; c++) begin
      misses_before[c] = misses_logged[c];
      enable_channel(c, 1, 4);
    end
    wait_cycles(20);
    send_set_at(core_cycle + 2, 49998);
    send_pair(50010, 50000, gap);
    send_set_at(core_cycle + 2, 50014);
    send_pair(49990, 50000, gap);
    wait_cycles(20);

    for (int c = 0; c < 4; c++) begin
      expect_fires(c, 2, "FR");
      if (fired_n[c] == 2 && (fired_pos[c][0] != 1 || fired_pos[c][1] != 3))
        fail($sformatf("channel %0d fired other entries than 257 and 259", c));
    end
    finish_log(0);
    for (int c = 0; c < 4; c++) expect_misses(c, misses_before[c] + 2);
    check_counts(1);

    // first-cycle return after a rising fire and three passed entries, with prev beyond the hysteresis on channel 0
    // and inside it on channel 1
    for (int c = 0; c < 2; c++) begin
      for (int j = 0; j < 4; j++) write_entry(c, j, entry(c, j, 60010 + j, DIR_RISING, 0, 1));
      write_entry(c, 4, entry(c, 4, 60015 + 13 * c, DIR_FALLING, 1, 1));
    end
    command(COMMAND_PRESET, home);
    send_set_at(core_cycle + 2, 60000);
    for (int c = 0; c < 2; c++) begin
      misses_before[c] = misses_logged[c];
      enable_channel(c, 0, 4);
    end
    wait_cycles(20);
    send_pair(60030, 60000, 4);
    wait_cycles(20);

    expect_fires(0, 2, "RF");
    expect_fires(1, 1, "R");
    if (fired_n[0] == 2 && fired_edge[0][1] - fired_edge[0][0] != 4)
      fail($sformatf("falling fire of channel 0 came %0d edges after the rising one, expected 4",
                     fired_edge[0][1] - fired_edge[0][0]));
    finish_log(0);
    expect_misses(0, misses_before[0] + 3);
    expect_misses(1, misses_before[1] + 4);
    check_counts(1);
  endtask

  task automatic run_log_overflow();
    logic [31:0] data;
    logic [63:0] record;
    int  idle_latency;
    int  acknowledged;
    int  strokes;
    int  base;
    longint generated;
    longint dropped;
    longint remaining;
    bring_up(0, 2, 0, 1, 0);
    track_on = 1;
    track_tol = 60.0;
    base = 3000;
    move_to(base - 400, 60.0);
    for (int c = 0; c < 4; c++)
      for (int j = 0; j < 16; j++) begin
        write_entry(c, j, entry(c, j, base + 40 * j + 10 * c, DIR_RISING, j == 15, 3));
        write_entry(c, 256 + j, entry(c, 256 + j, base + 40 * j + 10 * c, DIR_RISING, j == 15, 3));
      end
    for (int c = 0; c < 4; c++) begin
      enable_channel(c, 0, 8);
      mark_ready(c, 1);
      serviced_half[c] = 0;
    end

    reg_start(0, ADDR_ID, 32'h0);
    reg_finish(data, acknowledged);
    idle_latency = acknowledged - request_edge;
    worst_log_latency = 0;
    log_gaps_allowed = 1 << 20;

    for (strokes = 0; strokes < 10; strokes++) begin
      axis_goal = base + 16 * 40 + 300;
      axis_speed = 10.0;
      align_to_sets();
      axis_mode = AXIS_MOVE;
      while (axis_pos != axis_goal) service_port(0, 0);
      axis_goal = base - 400;
      axis_speed = 40.0;
      while (axis_pos != axis_goal) service_port(0, 0);
    end
    hold_axis();
    $display("log_overflow: log read took %0d clk_reg edges at most under full firing, %0d for a plain register",
             worst_log_latency, idle_latency);
    if (worst_log_latency > idle_latency + 2) fail("log reads slowed down by the firing");

    wait_cycles(100);
    for (int j = 0; j < 12; j++) begin
      read_record(record);
      check_record(record);
    end
    read_status(data);
    if (!data[STATUS_LOG_LOST]) fail("STATUS.LOG_LOST not set after the log overflowed");
    reg_read(ADDR_LOG_DROPPED, data);
    dropped = data;
    if (dropped == 0) fail("LOG_DROPPED is 0 after more records than the log holds");
    reg_read(ADDR_LOG_COUNT, data);
    remaining = data;
    generated = 0;
    for (int c = 0; c < 4; c++) begin
      reg_read(channel_addr(c, CH_FIRE_COUNT), data);
      if (data != 32'(fires_total[c])) fail($sformatf("FIRE_COUNT of channel %0d is %0d, %0d pulses seen",
                                                      c, data, fires_total[c]));
      generated += data;
      reg_read(channel_addr(c, CH_MISS_COUNT), data);
      generated += data;
    end
    $display("log_overflow: %0d records made, %0d read, %0d left, %0d dropped", generated, records_read, remaining,
             dropped);
    if (generated != records_read + remaining + dropped)
      fail($sformatf("records made (%0d) differ from read, left and dropped (%0d)",
                     generated, records_read + remaining + dropped));
    reg_write(ADDR_LOG_DROPPED, 32'h0);
    check_read(ADDR_LOG_DROPPED, 32'h0, "LOG_DROPPED after a write");
    reg_write(ADDR_STATUS, 32'h1 << STATUS_LOG_LOST);
    read_status(data);
    if (data[STATUS_LOG_LOST]) fail("STATUS.LOG_LOST not cleared by writing 1");
  endtask

  task automatic check_masks(input logic [15:0] addr, input logic [31:0] mask, input string what);
    reg_write(addr, 32'hFFFFFFFF);
    check_read(addr, mask, what);
  endtask

  // sets of the early and irregular stream accepted and dropped as early, with one, two and four lanes
  localparam int IRREGULAR_ACCEPTED [3] = '{86, 147, 224};
  localparam int IRREGULAR_EARLY [3] = '{138, 77, 0};

  task automatic run_early_sets();
    logic [31:0] data;
    logic [31:0] first;
    longint position;
    int first_edge;
    int stream_start;
    int lane_index;
    check_read(ADDR_ID, ID_VALUE, "ID");
    check_read(ADDR_FILTER, 32'h00000804, "FILTER reset value");
    check_read(ADDR_AMP_MIN, 32'h0, "AMP_MIN reset value");
    check_read(ADDR_AMP_MAX, 32'h0001FFFF, "AMP_MAX reset value");
    check_read(ADDR_COMMAND, 32'h0, "COMMAND");
    check_read(ADDR_STATUS, 32'h0, "STATUS reset value");
    check_read(ADDR_EARLY_COUNT, 32'h0, "EARLY_COUNT reset value");
    check_read(ADDR_POSITION_LO, 32'h0, "POSITION_LO before any set");
    check_read(ADDR_POSITION_HI, 32'h0, "POSITION_HI before any set");
    check_read(ADDR_VELOCITY, 32'h0, "VELOCITY before any set");
    check_read(ADDR_LOG_COUNT, 32'h0, "LOG_COUNT reset value");
    check_read(ADDR_LOG_DROPPED, 32'h0, "LOG_DROPPED reset value");
    check_read(head_addr(2, HEAD_GAIN), 32'h8000, "GAIN reset value");
    check_read(head_addr(3, HEAD_PHASE), 32'h0, "PHASE reset value");
    check_read(head_addr(1, HEAD_POS_HI), 32'h0, "POS_OFFSET_HI reset value");
    check_read(channel_addr(1, CH_CONTROL), 32'h0, "CH_CONTROL reset value");
    check_read(channel_addr(2, CH_READY), 32'h0, "CH_READY reset value");
    check_read(channel_addr(3, CH_STATUS), 32'h0, "CH_STATUS reset value");
    check_read(channel_addr(0, CH_HYSTERESIS), 32'h1, "HYSTERESIS reset value");
    check_read(channel_addr(0, CH_TBL_ADDR), 32'h0, "TBL_ADDR reset value");
    check_read(ADDR_COAST_LIMIT, COAST_LIMIT_RESET, "COAST_LIMIT reset value");
    check_read(16'h0030, 32'h0, "unlisted address 0x0030");
    check_read(16'h0400, 32'h0, "unlisted address 0x0400");
    check_read(16'h0001, 32'h0, "address with bit 0 set");
    limit_across_config_writes("after the power-up reset");

    check_masks(ADDR_FILTER, 32'h003F1F1F, "FILTER after writing ones");
    check_masks(ADDR_AMP_MAX, 32'h0001FFFF, "AMP_MAX after writing ones");
    check_masks(head_addr(0, HEAD_OFFSET_SIN), 32'h00003FFF, "OFFSET_SIN after writing ones");
    check_masks(head_addr(0, HEAD_GAIN), 32'h0000FFFF, "GAIN after writing ones");
    check_masks(head_addr(1, HEAD_POS_HI), 32'h000000FF, "POS_OFFSET_HI after writing ones");
    check_masks(head_addr(1, HEAD_POS_LO), 32'hFFFFFFFF, "POS_OFFSET_LO after writing ones");
    check_masks(channel_addr(2, CH_HYSTERESIS), 32'h0000FFFF, "HYSTERESIS after writing ones");
    check_masks(channel_addr(2, CH_TBL_ADDR), 32'h000001FF, "TBL_ADDR after writing ones");
    check_masks(ADDR_COAST_LIMIT, 32'h0000FFFF, "COAST_LIMIT after writing ones");
    reg_write(ADDR_COAST_LIMIT, COAST_LIMIT_RESET);
    tbl_addr_shadow[2] = 511;
    reg_write(channel_addr(2, CH_CONTROL), 32'hFFFFFFFE);
    check_read(channel_addr(2, CH_CONTROL), 32'h2, "CH_CONTROL after writing ones without ENABLE");
    reg_write(channel_addr(2, CH_CONTROL), 32'h0);
    reg_write(ADDR_ID, 32'h0);
    check_read(ADDR_ID, ID_VALUE, "ID after a write");
    reg_write(ADDR_FILTER, 32'h00000804);
    reg_write(16'h0006, 32'hFFFFFFFF);
    reg_write(16'h0005, 32'hFFFFFFFF);
    check_read(ADDR_FILTER, 32'h00000804, "FILTER after writes to misaligned addresses");
    reg_write(ADDR_STATUS, 32'hFFFFFFFF);
    check_read(ADDR_STATUS, 32'h0, "STATUS after writing ones");
    reg_write(channel_addr(2, CH_HYSTERESIS), 32'h1);

    bring_up(2, 6, 4, 0, 0);
    for (int c = 0; c < 4; c++)
      for (int j = 0; j < 4; j++)
        write_entry(c, j, entry(c, j, 2000 + 1500 * j + 300 * c, DIR_RISING, j == 3, 2));
    for (int c = 0; c < 4; c++) enable_channel(c, 0, 8);
    axis_goal = 9000.0;
    axis_speed = 25.0;

    // early and irregular sets
    // a set at every edge for 100 edges and then gaps of 1 to 4 edges from a fixed seed for 300, starting at an edge
    // that takes a set of the full-rate stream, so the counts follow from the acceptance rule alone
    @(negedge clk_core);
    #(1.0);
    axis_mode = AXIS_MOVE;
    stream_start = last_presented + SET_SPACING * ((core_cycle + 4 - last_presented + SET_SPACING - 1) / SET_SPACING);
    plan_stream(stream_start, SET_EVERY, 1);
    plan_stream(stream_start + 100, SET_RANDOM, 1);
    plan_stream(stream_start + 400, SET_EVERY, SET_SPACING);
    count_from = stream_start + BEAT_DELAY;
    count_to = stream_start + 400 + BEAT_DELAY;
    wait_edge(count_to);
    while (axis_pos != 9000.0) @(negedge clk_core);
    hold_axis();
    wait_cycles(60);
    lane_index = (LANES == 1) ? 0 : (LANES == 2) ? 1 : 2;
    if (beats_counted != IRREGULAR_ACCEPTED[lane_index])
      fail($sformatf("%0d sets of the early and irregular stream accepted, expected %0d", beats_counted,
                     IRREGULAR_ACCEPTED[lane_index]));
    check_read(ADDR_EARLY_COUNT, 32'(IRREGULAR_EARLY[lane_index]), "EARLY_COUNT after the early and irregular sets");
    if (early_expected != IRREGULAR_EARLY[lane_index])
      fail($sformatf("the bench counted %0d early sets, expected %0d", early_expected, IRREGULAR_EARLY[lane_index]));
    read_status(data);

    // four lanes take a set at every edge, so none can be early
    if (SET_SPACING == 1) begin
      if (data[STATUS_EARLY]) fail("STATUS.EARLY set with four lanes, which take a set at every edge");
    end else if (!data[STATUS_EARLY]) begin
      fail("STATUS.EARLY not set after early sets");
    end
    reg_write(ADDR_EARLY_COUNT, 32'h0);
    check_read(ADDR_EARLY_COUNT, 32'h0, "EARLY_COUNT after a write");
    reg_write(ADDR_STATUS, 32'h1 << STATUS_EARLY);
    read_status(data);
    if (data[STATUS_EARLY]) fail("STATUS.EARLY not cleared by writing 1");
    for (int c = 0; c < 4; c++) expect_fires(c, 4, "RRRR");

    // snapshot at rest
    reg_read(ADDR_POSITION_LO, data);
    position = data;
    reg_read(ADDR_POSITION_HI, data);
    position = wrap48((longint'(data[15:0]) <<< 32) | position);
    if (position < (longint'(9000) - 4) * 256 || position > (longint'(9000) + 4) * 256)
      fail($sformatf("position snapshot %0d at rest at 9000 units", position / 256));
    reg_read(ADDR_VELOCITY, data);
    if ($signed(data) > 512 || $signed(data) < -512) fail($sformatf("velocity snapshot %0d at rest", $signed(data)));

    // timestamp rate and zero point
    first_edge = core_cycle;
    reg_read(ADDR_TIMESTAMP, first);
    if (int'(first) < first_edge - core_release_edge - 4 || int'(first) > core_cycle - core_release_edge - 4)
      fail($sformatf("TIMESTAMP reads %0d between edges %0d and %0d after the reset", first,
                     first_edge - core_release_edge, core_cycle - core_release_edge));
    first_edge = core_cycle;
    wait_cycles(500);
    reg_read(ADDR_TIMESTAMP, data);
    if (int'(data - first) < core_cycle - first_edge - 8 || int'(data - first) > core_cycle - first_edge + 8)
      fail($sformatf("TIMESTAMP advanced %0d over %0d cycles", data - first, core_cycle - first_edge));
    finish_log(0);
    check_counts(1);
  endtask

  task automatic run_homing();
    logic [31:0] data;
    longint far;
    longint back;
    far = (longint'(1) <<< 35) + 12345;
    back = -5000;
    bring_up(0, 31, 0, 1, 0);
    track_on = 1;
    track_tol = 40.0;
    write_entry(0, 0, entry(0, 0, 1000, DIR_RISING, 0, 2));
    write_entry(0, 1, entry(0, 1, 1 << 20, DIR_RISING, 0, 2));
    write_entry(0, 2, entry(0, 2, far - 2000, DIR_RISING, 1, 2));
    write_entry(1, 0, entry(1, 0, far - 3000, DIR_FALLING, 0, 2));
    write_entry(1, 1, entry(1, 1, 0, DIR_FALLING, 1, 2));
    write_entry(2, 0, entry(2, 0, far + 300, DIR_EITHER, 1, 2));
    write_entry(3, 0, entry(3, 0, far + 600, DIR_RISING, 1, 2));
    for (int c = 0; c < 4; c++) enable_channel(c, 0, 8);

    // offsets one at a time
    write_offsets(far);
    wait_cycles(40);
    command(COMMAND_APPLY | COMMAND_PRESET, far);
    wait_cycles(BEAT_DELAY + 60);
    check_read(ADDR_LOG_COUNT, 32'h0, "LOG_COUNT after a homing jump");
    for (int c = 0; c < 4; c++) begin
      check_read(channel_addr(c, CH_FIRE_COUNT), 32'h0, "FIRE_COUNT after a homing jump");
      check_read(channel_addr(c, CH_MISS_COUNT), 32'h0, "MISS_COUNT after a homing jump");
    end
    check_read(ADDR_POSITION_LO, 32'(far << 8), "POSITION_LO after the preset");
    check_read(ADDR_POSITION_HI, 32'((far << 8) >> 32) & 32'hFFFF, "POSITION_HI after the preset");
    check_read(ADDR_VELOCITY, 32'h0, "VELOCITY after the preset");

    move_to(700.0, 5.0);
    wait_cycles(40);
    expect_fires(2, 1, "R");
    expect_fires(3, 1, "R");

    // offsets applied alone
    track_on = 0;
    write_offsets(far + 100);
    command(COMMAND_APPLY, far + 100);
    wait_cycles(300);

    write_offsets(back);
    command(COMMAND_APPLY | COMMAND_PRESET, back);
    wait_cycles(BEAT_DELAY + 60);
    move_to(600.0, 5.0);
    hold_axis();
    wait_cycles(40);
    for (int c = 0; c < 2; c++) expect_fires(c, 0, "");
    expect_fires(2, 1, "R");
    expect_fires(3, 1, "R");
    finish_log(0);
    check_counts(1);
    for (int c = 0; c < 4; c++) expect_misses(c, 0);
  endtask
