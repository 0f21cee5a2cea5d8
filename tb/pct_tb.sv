module pct_tb #(
  parameter int LANES = 1
);
  import pct_tb_pkg::*;

  timeunit 1ns;
  timeprecision 100fs;

  localparam int SET_SPACING = 4 / LANES;
  localparam int BEAT_DELAY = 16 + SET_SPACING;
  localparam int PULSE_DELAY = 20 + SET_SPACING;
  localparam int SAMPLE_TO_PIN = 4;
  localparam int FETCH_MAX = 1024;
  localparam int FIRE_MAX = 1024;

  localparam int SET_OFF = 0;
  localparam int SET_EVERY = 1;
  localparam int SET_RANDOM = 2;

  localparam int AXIS_HOLD = 0;
  localparam int AXIS_MOVE = 1;
  localparam int AXIS_VELOCITY = 2;
  localparam int AXIS_SINE = 3;

  localparam int FLAG_EXACT = 1;
  localparam int FLAG_ALL_OUT = 2;
  localparam int FLAG_PRESET = 4;
  localparam int FLAG_APPLY = 8;

  // a posted write may be acknowledged at a clk_reg edge this soon after rst_core_n falls, and is then discarded
  localparam real CORE_FALL_WINDOW_NS = 7.5;

  // ports
  logic         clk_core;
  logic         rst_core_n;
  logic         clk_reg;
  logic         rst_reg_n;
  logic         s_axis_tvalid;
  logic [111:0] s_axis_tdata;
  logic         m_axis_tvalid;
  logic [71:0]  m_axis_tdata;
  logic [3:0]   trig_pulse;
  logic [19:0]  trig_fine;
  logic         reg_req;
  logic         reg_we;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en;
  logic         scan_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  logic         model_m_axis_tvalid;
  logic [71:0]  model_m_axis_tdata;
  logic [3:0]   model_trig_pulse;
  logic [19:0]  model_trig_fine;
  logic         model_reg_ack;
  logic [31:0]  model_reg_rdata;
  logic [7:0]   model_scan_out;

  // a netlist of pct_top has no parameters, so the lane count reaches the DUT only in RTL runs that define RTL_DUT
`ifdef RTL_DUT
  pct_top #(
    .LANES (LANES)
  ) dut (
`else
  pct_top dut (
`endif
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_reg       (clk_reg),
    .rst_reg_n     (rst_reg_n),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tdata  (s_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tdata  (m_axis_tdata),
    .trig_pulse    (trig_pulse),
    .trig_fine     (trig_fine),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  pct_model #(
    .LANES (LANES)
  ) model (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_reg       (clk_reg),
    .rst_reg_n     (rst_reg_n),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tdata  (s_axis_tdata),
    .m_axis_tvalid (model_m_axis_tvalid),
    .m_axis_tdata  (model_m_axis_tdata),
    .trig_pulse    (model_trig_pulse),
    .trig_fine     (model_trig_fine),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (model_reg_ack),
    .reg_rdata     (model_reg_rdata),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (model_scan_out)
  );

  string test_name;
  real   period_ns;
  real   core_high_ns;
  real   core_low_ns;
  int    core_mismatches;
  int    reg_mismatches;
  bit    finished;
  bit    verbose;

  // clocks and resets
  int  core_cycle;
  int  reg_edge;
  realtime reg_edge_time;
  bit  checks_on;
  int  core_fall_edge;
  realtime core_fall_time;
  int  core_release_edge;
  int  accept_from;
  int  reg_edge_at_core_fall;
  int  reg_edge_at_core_cleared;
  int  reg_edge_at_core_ready;
  int  reg_release_edge;

  // register port
  int          agent_op;
  bit          agent_done;
  bit          agent_we;
  logic [15:0] agent_addr;
  logic [31:0] agent_wdata;
  logic [31:0] agent_wdata_high;
  logic [31:0] agent_rdata;
  int          agent_ack_edge;
  bit   req_at_edge;
  bit   ack_previous;
  logic [31:0] rdata_previous;
  bit   transfer_is_read;
  int   ack_rise_edge;
  int   request_edge;

  // sample stream and axis
  int    set_mode;
  int    set_interval;
  int    last_presented;
  int    last_accepted;
  int    oneshot_edge;
  int    scheduled_edge [$];
  real   scheduled_position [$];
  int    burst_from;
  int    burst_until;
  int    random_gap;
  logic [31:0] gap_state;
  int    stream_edge [$];
  int    stream_mode [$];
  int    stream_interval [$];
  int    sets_accepted;
  int    early_expected;
  bit    exact_mode;
  bit    forced;
  logic [111:0] forced_data;
  real   noise_amplitude;
  real   head_scale [4];
  int    tag_next_set;
  int    axis_mode;
  real   axis_pos;
  real   axis_vel;
  real   axis_goal;
  real   axis_speed;
  real   axis_vel_goal;
  real   axis_acc;
  real   sine_center;
  real   sine_amp;
  real   sine_period;
  real   sine_phase;
  int    sine_start;
  longint home;
  bit    aligned;
  bit    calibrated;
  int    inexact_sets;
  logic [31:0] random_state;

  int     expected_edge [$];
  int     expected_flags [$];
  real    expected_x [$];
  longint expected_fused [$];

  int shift_p;
  int shift_v;
  int lookahead;

  // position stream and look-ahead
  longint look [256];
  bit     look_known [256];
  bit     look_beat [256];
  bit     look_jump [256];
  int     look_set [256];
  longint look_now;
  int     look_edge;
  longint velocity_now;
  longint beat_position;
  longint beat_velocity;
  int     beat_set_edge;
  bit     beat_valid;
  int     beats_total;
  int     window_from;
  int     window_to;
  int     window_beats;
  int     count_from;
  int     count_to;
  int     beats_counted;
  bit     filter_check_on;
  int     filter_errors;
  bit     track_on;
  real    track_tol;
  real    track_worst;
  int     track_count;
  int     coast_beats;

  // trigger channels
  logic [63:0] table_image [4][512];
  bit          table_written [4][512];
  int          tbl_addr_shadow [4];
  int          fetch_count [4];
  int          fetch_index [4][FETCH_MAX];
  logic [63:0] fetch_entry [4][FETCH_MAX];
  int          fetch_tail_half [4];
  int          fire_next [4];
  int          fired_n [4];
  int          fired_pos [4][FIRE_MAX];
  int          fired_edge [4][FIRE_MAX];
  int          fired_code [4][FIRE_MAX];
  bit          fired_fall [4][FIRE_MAX];
  bit          fired_exact [4][FIRE_MAX];
  int          fires_total [4];
  bit          quiet [4];
  bit          pulse_previous [4];
  int          pulse_length [4];
  int          pulse_width [4];
  int          pulse_code [4];
  int          fine_hold [4];
  int          last_fire_edge [4];
  int          last_block [4];
  int          fine_check_from;
  int          pulses_total;
  int          pulses_corrected;
  int          latency_max;

  // log
  int          log_next [4];
  int          fired_logged [4];
  int          misses_logged [4];
  int          records_read;
  int          log_gaps;
  int          log_gaps_allowed;
  longint      last_timestamp;
  int          last_record_channel;

  function automatic void fail(input string message);
    failure_log::add(message);
  endfunction

  function automatic void expect_equal(input string what, input longint seen, input longint wanted);
    if (seen != wanted) fail($sformatf("%s is 0x%0h, expected 0x%0h", what, seen, wanted));
  endfunction

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic real random_unit();
    return (next_random() & 32'hFFFFFF) / 16777216.0;
  endfunction

  // clocks
  initial begin
    int period_ps;
    clk_core = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.333;
    period_ps = int'(period_ns * 1000.0);
    core_high_ns = (period_ps / 2) / 1000.0;
    core_low_ns = (period_ps - period_ps / 2) / 1000.0;
    #(5.0);

    // the edge is counted before clk_core rises, so every process that wakes on the edge reads its number
    forever begin
      core_cycle++;
      clk_core = 1;
      #(core_high_ns);
      clk_core = 0;
      #(core_low_ns);
    end
  end

  // clk_reg edges are offset by 0.3 ps from the core grid to keep the two clocks out of one time step.
  initial begin
    clk_reg = 0;
    #(7.3003);
    forever begin
      clk_reg = 1;
      #(10.0);
      clk_reg = 0;
      #(10.0);
    end
  end

  always @(posedge clk_core) begin
    failure_log::cycle = core_cycle;
    if (core_cycle == core_fall_edge + 3) reg_edge_at_core_cleared = reg_edge;
    if (core_cycle == core_release_edge + 20) reg_edge_at_core_ready = reg_edge;
  end

  // register outputs are checked 1 ns after the clk_reg edge to avoid a race with the driver at the falling edge.
  always @(posedge clk_reg) begin
    reg_edge++;
    reg_edge_time = $realtime;
    req_at_edge = reg_req;
    #(1.0);
    if (checks_on && !finished) begin
      compare_reg();
      reg_monitor();
    end
  end

  // reset pins move 1.0006 ns after a core edge, off both clock grids.
  task automatic assert_core_reset();
    @(posedge clk_core);
    #(1.0006);
    assert_core_reset_now();
  endtask

  task automatic assert_core_reset_now();
    rst_core_n = 0;
    core_reset_bookkeeping();
    #(0.1);
    if (checks_on && (m_axis_tvalid !== 1'b0 || trig_pulse !== 4'b0))
      fail("m_axis_tvalid or trig_pulse not low at once after rst_core_n fell");
  endtask

  task automatic release_core_reset();
    @(posedge clk_core);
    #(1.0006);
    rst_core_n = 1;
    core_release_edge = core_cycle;
    accept_from = core_cycle + 5;
  endtask

  task automatic core_reset(input int hold);
    assert_core_reset();
    repeat (hold) @(posedge clk_core);
    release_core_reset();
  endtask

  task automatic assert_reg_reset();
    @(posedge clk_core);
    #(1.0006);
    rst_reg_n = 0;
    ack_previous = 0;
    rdata_previous = '0;
    #(0.1);
    if (checks_on && (reg_ack !== 1'b0 || reg_rdata !== 32'b0))
      fail("reg_ack or reg_rdata not low at once after rst_reg_n fell");
  endtask

  task automatic release_reg_reset();
    @(posedge clk_core);
    #(1.0006);
    rst_reg_n = 1;
    reg_release_edge = reg_edge;
  endtask

  task automatic core_reset_bookkeeping();
    core_fall_edge = core_cycle;
    core_fall_time = $realtime;
    reg_edge_at_core_fall = reg_edge;
    core_release_edge = 1 << 30;
    accept_from = 1 << 30;
    reg_edge_at_core_cleared = 1 << 30;
    reg_edge_at_core_ready = 1 << 30;
    expected_edge.delete();
    expected_flags.delete();
    expected_x.delete();
    expected_fused.delete();
    last_accepted = -1000000;
    early_expected = 0;
    tag_next_set = 0;
    shift_p = 4;
    shift_v = 8;
    lookahead = 0;
    aligned = 0;
    calibrated = 0;
    beat_valid = 0;
    look_now = 0;
    velocity_now = 0;
    fine_check_from = core_cycle + 4;
    for (int c = 0; c < 4; c++) begin
      quiet[c] = 1;
      pulse_previous[c] = 0;
      fine_hold[c] = 0;
      tbl_addr_shadow[c] = 0;
      clear_channel(c);
      fires_total[c] = 0;
      misses_logged[c] = 0;
    end
    last_timestamp = -1;
  endtask

  task automatic clear_channel(input int c);
    fetch_count[c] = 0;
    fetch_tail_half[c] = -1;
    fire_next[c] = 0;
    fired_n[c] = 0;
    fired_logged[c] = 0;
    log_next[c] = 0;
    last_fire_edge[c] = -1000000;
    last_block[c] = 0;
  endtask

  // model comparison
  task automatic compare_core();
    if (m_axis_tvalid !== model_m_axis_tvalid || m_axis_tdata !== model_m_axis_tdata ||
        trig_pulse !== model_trig_pulse || trig_fine !== model_trig_fine) begin
      core_mismatches++;
      if (core_mismatches <= 6)
        fail($sformatf("core outputs differ from the model: tvalid %b/%b tdata %h/%h pulse %b/%b fine %h/%h",
                       m_axis_tvalid, model_m_axis_tvalid, m_axis_tdata, model_m_axis_tdata,
                       trig_pulse, model_trig_pulse, trig_fine, model_trig_fine));
    end
  endtask

  task automatic compare_reg();
    if (reg_ack !== model_reg_ack || reg_rdata !== model_reg_rdata) begin
      reg_mismatches++;
      if (reg_mismatches <= 6)
        fail($sformatf("register outputs differ from the model at clk_reg edge %0d: ack %b/%b rdata %h/%h",
                       reg_edge, reg_ack, model_reg_ack, reg_rdata, model_reg_rdata));
    end
  endtask

  // core monitor and stimulus
  // both act one time step (0.1 ps) after the falling edge, so a run that changes the stimulus or reads the monitor
  // at that edge always comes first. The clk_reg grid is 0.3 ps off and never falls into that step.
  always @(negedge clk_core) begin
    #(0.0001);
    if (checks_on && !finished) begin
      compare_core();
      core_monitor();
    end
    drive_samples();
  end

  task automatic core_monitor();
    int n;
    int i;
    n = core_cycle;
    i = n & 255;
    if (!rst_core_n) begin
      if (m_axis_tvalid !== 1'b0 || trig_pulse !== 4'b0) fail("m_axis_tvalid or trig_pulse high during rst_core_n");
      if (n == core_fall_edge + 3 && (trig_fine !== 20'b0 || m_axis_tdata !== 72'b0))
        fail($sformatf("trig_fine %h and m_axis_tdata %h not cleared by the third edge of rst_core_n",
                       trig_fine, m_axis_tdata));
    end

    // position stream
    while (expected_edge.size() > 0 && expected_edge[0] + BEAT_DELAY < n) begin
      fail($sformatf("no position beat for the set accepted at edge %0d", expected_edge[0]));
      drop_expected();
    end
    look_beat[i] = 0;
    look_jump[i] = 0;
    if (m_axis_tvalid === 1'b1 && n >= count_from && n < count_to) beats_counted++;
    if (m_axis_tvalid === 1'b1) begin
      if (expected_edge.size() == 0 || expected_edge[0] + BEAT_DELAY != n) begin
        fail("position beat with no accepted set 18 edges earlier");
        look_now = wrap48(look_now + velocity_now);
      end else begin
        take_beat(n);
      end
    end else begin
      if (expected_edge.size() > 0 && expected_edge[0] + BEAT_DELAY == n) begin
        fail($sformatf("no position beat for the set accepted at edge %0d", expected_edge[0]));
        drop_expected();
      end
      if (n > core_fall_edge && n <= core_fall_edge + 3) begin
        look_now = 0;
        velocity_now = 0;
      end else begin
        look_now = wrap48(look_now + velocity_now);
      end
    end
    look[i] = look_now;
    look_known[i] = 1;
    look_edge = n;

    // trigger pins
    for (int c = 0; c < 4; c++) watch_channel(c, n);
  endtask

  task automatic drop_expected();
    void'(expected_edge.pop_front());
    void'(expected_flags.pop_front());
    void'(expected_x.pop_front());
    void'(expected_fused.pop_front());
  endtask

  task automatic take_beat(input int n);
    int     set_edge;
    int     flags;
    real    x;
    longint fused;
    longint position;
    longint velocity;
    longint predicted;
    longint innovation;
    longint want_position;
    longint want_velocity;
    real    error;
    int     i;
    set_edge = expected_edge[0];
    flags = expected_flags[0];
    x = expected_x[0];
    fused = expected_fused[0];
    drop_expected();
    i = n & 255;
    position = wrap48(longint'(m_axis_tdata[47:0]));
    velocity = longint'({{40{m_axis_tdata[71]}}, m_axis_tdata[71:48]});
    beats_total++;
    if (set_edge >= window_from - BEAT_DELAY && set_edge < window_to - BEAT_DELAY) window_beats++;

    // a preset reaches the look-ahead one edge before its beat, because the filter loads it at edge 14.
    if ((flags & FLAG_PRESET) != 0) begin
      if (velocity != 0) fail("velocity not zero on the beat of a preset set");
      if ((flags & FLAG_EXACT) != 0)
        expect_equal("position on the beat of a preset set", position, wrap48(fused <<< 8));
      look[(n - 1) & 255] = position;
      look_jump[(n - 1) & 255] = 1;
    end else if (filter_check_on && beat_valid && (flags & (FLAG_EXACT | FLAG_ALL_OUT)) != 0) begin
      predicted = wrap48(beat_position + (set_edge - beat_set_edge - 1) * beat_velocity);
      innovation = ((flags & FLAG_ALL_OUT) != 0) ? 0 : wrap48((fused <<< 8) - predicted);
      want_position = wrap48(predicted + beat_velocity + (innovation >>> shift_p));
      want_velocity = beat_velocity + (innovation >>> shift_v);
      want_velocity = longint'({{40{want_velocity[23]}}, want_velocity[23:0]});
      if (position != want_position || velocity != want_velocity) begin
        filter_errors++;
        if (filter_errors <= 4)
          fail($sformatf("beat of the set at edge %0d has position %0d velocity %0d, the filter gives %0d and %0d",
                         
                         set_edge, position, velocity, want_position, want_velocity));
      end
      if ((flags & FLAG_ALL_OUT) != 0) coast_beats++;
    end
    if (track_on && aligned && (flags & (FLAG_PRESET | FLAG_APPLY)) == 0) begin
      error = (position - velocity) / 256.0 - (x + home);
      if (error < 0) error = -error;
      if (error > track_worst) track_worst = error;
      track_count++;
      if (error > track_tol)
        fail($sformatf("beat of the set at edge %0d is %0.1f units from the axis", set_edge, error));
    end

    if (verbose)
      $display("beat %0d: set %0d flags %0d position %0d velocity %0d", n, set_edge, flags, position, velocity);
    beat_position = position;
    beat_velocity = velocity;
    beat_set_edge = set_edge;
    beat_valid = 1;
    velocity_now = velocity;
    look_now = wrap48(position + velocity * lookahead);
    look_beat[i] = 1;
    look_set[i] = set_edge;
  endtask

  // pulse attribution
  function automatic bit sample_crossing(input int k, input logic [63:0] entry, output bit falling, output int code,
                                         output bit exact);
    longint previous;
    longint current;
    longint target;
    falling = 0;
    code = 0;
    exact = 0;
    if (!look_known[k & 255] || !look_known[(k - 1) & 255] || look_jump[k & 255]) return 0;
    previous = look[(k - 1) & 255];
    current = look[k & 255];
    target = entry_target(entry) <<< 8;
    exact = (current == target);
    if (rise_allowed(entry) && previous < target && target <= current) begin
      code = fine_code(previous, current, target);
      return 1;
    end
    if (fall_allowed(entry) && previous > target && target >= current) begin
      falling = 1;
      code = fine_code(previous, current, target);
      return 1;
    end
    return 0;
  endfunction

  task automatic watch_channel(input int c, input int n);
    bit level;
    int code;
    level = trig_pulse[c];
    code = int'(trig_fine[5 * c +: 5]);
    if (level && !pulse_previous[c]) begin
      take_pulse(c, n, code);
    end else if (level) begin
      pulse_length[c]++;
      if (code != pulse_code[c]) fail($sformatf("trig_fine of channel %0d changed during its pulse", c));
    end else begin
      if (pulse_previous[c] && pulse_length[c] != pulse_width[c])
        fail($sformatf("pulse of channel %0d lasted %0d cycles, its entry has width %0d",
                       c, pulse_length[c], pulse_width[c]));
      if (n >= fine_check_from && rst_core_n && code != fine_hold[c])
        fail($sformatf("trig_fine of channel %0d changed to %0d with no pulse", c, code));
    end
    pulse_previous[c] = level;
  endtask

  task automatic take_pulse(input int c, input int n, input int code);
    int  k;
    int  found;
    int  alternative;
    int  limit;
    bit  falling;
    bit  exact;
    int  crossing_code;
    int  latency;
    int  f;
    pulses_total++;
    fires_total[c]++;
    pulse_length[c] = 1;
    pulse_code[c] = code;
    fine_hold[c] = code;
    pulse_width[c] = 1;
    if (quiet[c]) begin
      fail($sformatf("pulse on channel %0d, which is disabled", c));
      return;
    end
    k = n - SAMPLE_TO_PIN;
    found = -1;
    limit = (fetch_count[c] < fire_next[c] + 64) ? fetch_count[c] : fire_next[c] + 64;
    for (int p = fire_next[c]; p < limit && found < 0; p++)
      if (sample_crossing(k, fetch_entry[c][p], falling, crossing_code, exact) && crossing_code == code) found = p;
    if (found < 0) begin
      alternative = 0;
      for (int j = n - 10; j < n && alternative == 0; j++)
        for (int p = fire_next[c]; p < limit && alternative == 0; p++)
          if (sample_crossing(j, fetch_entry[c][p], falling, crossing_code, exact) && crossing_code == code)
            alternative = n - j;
      if (alternative != 0)
        fail($sformatf("pulse of channel %0d at edge %0d follows its look-ahead crossing by %0d edges, not %0d",
                       c, n, alternative, SAMPLE_TO_PIN));
      else
        fail($sformatf("pulse of channel %0d at edge %0d with code %0d matches no crossing of a queued entry",
                       c, n, code));
      return;
    end
    void'(sample_crossing(k, fetch_entry[c][found], falling, crossing_code, exact));
    if (verbose) $display("pulse %0d: channel %0d entry %0d code %0d", n, c, fetch_index[c][found], code);
    if (n - last_fire_edge[c] < last_block[c])
      fail($sformatf("channel %0d fired %0d edges after its last fire, inside the block of %0d",
                     c, n - last_fire_edge[c],
                     last_block[c]));
    pulse_width[c] = entry_width(fetch_entry[c][found]);
    last_fire_edge[c] = n;
    last_block[c] = (pulse_width[c] + 1 > 4) ? pulse_width[c] + 1 : 4;
    fire_next[c] = found + 1;
    f = fired_n[c];
    if (f < FIRE_MAX) begin
      fired_pos[c][f] = found;
      fired_edge[c][f] = n;
      fired_code[c][f] = code;
      fired_fall[c][f] = falling;
      fired_exact[c][f] = exact;
      fired_n[c] = f + 1;
    end
    if (look_beat[k & 255]) begin
      latency = n - look_set[k & 255];
      pulses_corrected++;
      if (latency > latency_max) latency_max = latency;
      if (latency != PULSE_DELAY)
        fail($sformatf("pulse of channel %0d caused by the set at edge %0d came %0d edges after it",
                       c, look_set[k & 255], latency));
    end
  endtask

  // sample stream
  task automatic advance_axis(input int edge_number);
    real step;
    real previous;
    previous = axis_pos;
    case (axis_mode)
      AXIS_MOVE: begin
        step = axis_goal - axis_pos;
        if (step > axis_speed) step = axis_speed;
        if (step < -axis_speed) step = -axis_speed;
        axis_pos = axis_pos + step;
      end
      AXIS_VELOCITY: begin
        if (axis_vel < axis_vel_goal)
          axis_vel = (axis_vel + axis_acc > axis_vel_goal) ? axis_vel_goal : axis_vel + axis_acc;
        if (axis_vel > axis_vel_goal)
          axis_vel = (axis_vel - axis_acc < axis_vel_goal) ? axis_vel_goal : axis_vel - axis_acc;
        axis_pos = axis_pos + axis_vel;
      end
      AXIS_SINE: begin
        axis_pos = sine_center + sine_amp * $sin(TWO_PI * (edge_number - sine_start) / sine_period + sine_phase);
      end
      default: ;
    endcase
    axis_vel = axis_pos - previous;
  endtask

  // a change of the stream planned for an edge acts from the set of that edge, in this process alone
  task automatic plan_stream(input int edge_number, input int mode, input int interval);
    stream_edge.push_back(edge_number);
    stream_mode.push_back(mode);
    stream_interval.push_back(interval);
  endtask

  function automatic int next_gap();
    gap_state = gap_state ^ (gap_state << 13);
    gap_state = gap_state ^ (gap_state >> 17);
    gap_state = gap_state ^ (gap_state << 5);
    return 1 + int'(gap_state % 4);
  endfunction

  task automatic drive_samples();
    int  next_edge;
    bit  present;
    next_edge = core_cycle + 1;
    while (stream_edge.size() > 0 && stream_edge[0] <= next_edge) begin
      if (stream_edge[0] != next_edge) fail($sformatf("stream change for edge %0d planned too late", stream_edge[0]));
      set_mode = stream_mode.pop_front();
      set_interval = stream_interval.pop_front();
      void'(stream_edge.pop_front());

      // irregular gaps restart from a fixed seed with a set at this edge
      if (set_mode == SET_RANDOM) begin
        gap_state = 32'h2545f491;
        random_gap = next_edge - last_presented;
      end
    end
    advance_axis(next_edge);
    present = 0;
    case (set_mode)
      SET_EVERY: present = (next_edge - last_presented >= set_interval);
      SET_RANDOM: present = (next_edge - last_presented >= random_gap);
      default: ;
    endcase
    if (next_edge == oneshot_edge) present = 1;
    if (scheduled_edge.size() > 0 && scheduled_edge[0] == next_edge) begin
      void'(scheduled_edge.pop_front());
      axis_pos = scheduled_position.pop_front();
      present = 1;
    end
    if (next_edge >= burst_from && next_edge <= burst_until) present = 1;
    if (present) begin
      last_presented = next_edge;
      if (set_mode == SET_RANDOM) random_gap = next_gap();
      present_set(next_edge);
    end else begin
      s_axis_tvalid = 0;
      s_axis_tdata = {next_random(), next_random(), next_random(), next_random()};
    end
  endtask

  task automatic present_set(input int next_edge);
    logic [111:0] data;
    longint whole;
    int     flags;
    int     inexact;
    int     spread;
    bit     found;
    bit     all_out;
    bit     any_out;
    logic [27:0] word;
    whole = longint'($floor(axis_pos + 0.5));
    flags = 0;
    inexact = 0;
    all_out = 1;
    any_out = 0;
    for (int h = 0; h < 4; h++) begin
      if (head_scale[h] < 0.5) begin
        any_out = 1;
        word = head_word(h, TWO_PI * (axis_pos + HEAD_MOUNT[h]) / 65536.0, head_scale[h], 0.0, 0.0);
      end else begin
        all_out = 0;
        if (exact_mode) begin
          word = exact_head_word(h, int'((whole + HEAD_MOUNT[h]) & 64'hFFFF), found);
          if (!found) begin
            spread = (inexact == 0) ? 1 : -1;
            inexact++;
            word = exact_head_word(h, int'((whole + HEAD_MOUNT[h] + spread) & 64'hFFFF), found);
            if (!found) inexact = 3;
          end
        end else begin
          word = head_word(h, TWO_PI * (axis_pos + HEAD_MOUNT[h]) / 65536.0, head_scale[h],
                           noise_amplitude * (random_unit() - 0.5), noise_amplitude * (random_unit() - 0.5));
        end
      end
      data[28 * h +: 28] = word;
    end
    if (forced) begin
      data = forced_data;
      forced = 0;
      flags = 0;
    end
    if (exact_mode && !any_out && inexact <= 2 && calibrated && aligned) flags |= FLAG_EXACT;
    if (inexact > 2) inexact_sets++;
    if (all_out) flags |= FLAG_ALL_OUT;
    s_axis_tvalid = 1;
    s_axis_tdata = data;

    if (rst_core_n && next_edge >= accept_from) begin
      if (next_edge - last_accepted >= SET_SPACING) begin
        last_accepted = next_edge;
        sets_accepted++;
        flags |= tag_next_set;
        tag_next_set = 0;
        expected_edge.push_back(next_edge);
        expected_flags.push_back(flags);
        expected_x.push_back(exact_mode ? real'(whole) : axis_pos);
        expected_fused.push_back(whole + home);
      end else if (early_expected < 65535) begin
        early_expected++;
      end
    end
  endtask

  task automatic reg_monitor();
    if (!rst_reg_n) begin
      if (reg_ack !== 1'b0 || reg_rdata !== 32'b0) fail("reg_ack or reg_rdata not low during rst_reg_n");
      ack_previous = 0;
      rdata_previous = '0;
      return;
    end
    if (reg_ack && !ack_previous) begin
      ack_rise_edge = reg_edge;
      if (!req_at_edge) fail("reg_ack rose at an edge that sampled reg_req low");
      if (!transfer_is_read && reg_rdata !== rdata_previous) fail("reg_rdata changed on a write acknowledge");
      if (reg_edge > reg_edge_at_core_cleared + 3 && reg_edge < reg_edge_at_core_ready + 3)
        fail("reg_ack rose while the core was in reset");
      if (!transfer_is_read && reg_edge > reg_edge_at_core_fall && reg_edge < reg_edge_at_core_ready + 3 &&
          reg_edge_time - core_fall_time > CORE_FALL_WINDOW_NS)
        fail("a write was acknowledged after rst_core_n fell and before the core was ready");
    end else if (reg_rdata !== rdata_previous) begin
      fail("reg_rdata changed without a read acknowledge");
    end
    if (ack_previous && reg_ack && !req_at_edge) fail("reg_ack stayed high at an edge that sampled reg_req low");
    ack_previous = reg_ack;
    rdata_previous = reg_rdata;
  endtask

  // one process carries out every register transfer, which keeps the compiled bench small.
  localparam int OP_START = 1;
  localparam int OP_FINISH = 2;
  localparam int OP_TRANSFER = 3;
  localparam int OP_ENTRY = 4;

  task automatic agent_call(input int op, input bit we, input logic [15:0] addr, input logic [31:0] data,
                            input logic [31:0] data_high);
    agent_we = we;
    agent_addr = addr;
    agent_wdata = data;
    agent_wdata_high = data_high;
    agent_done = 0;
    agent_op = op;
    wait (agent_done);
  endtask

  task automatic agent_start(input bit we, input logic [15:0] addr, input logic [31:0] data);
    @(negedge clk_reg);
    reg_req = 1;
    reg_we = we;
    reg_addr = addr;
    reg_wdata = data;
    transfer_is_read = !we;
    request_edge = reg_edge;
  endtask

  task automatic agent_finish();
    int waited;
    waited = 0;
    while (!(reg_ack === 1'b1 && reg_req)) begin
      @(negedge clk_reg);
      waited++;
      if (waited > 4000) begin
        fail($sformatf("register transfer to 0x%04h not acknowledged", reg_addr));
        finish_run();
      end
    end
    agent_rdata = reg_rdata;
    agent_ack_edge = ack_rise_edge;
    reg_req = 0;
    waited = 0;
    while (reg_ack === 1'b1) begin
      @(negedge clk_reg);
      waited++;
      if (waited > 100) begin
        fail("reg_ack stayed high after reg_req fell");
        finish_run();
      end
    end
  endtask

  initial begin
    agent_op = 0;
    agent_done = 0;
    forever begin
      wait (agent_op != 0);
      case (agent_op)
        OP_START: agent_start(agent_we, agent_addr, agent_wdata);
        OP_FINISH: agent_finish();
        OP_TRANSFER: begin
          agent_start(agent_we, agent_addr, agent_wdata);
          agent_finish();
        end
        default: begin
          agent_start(1, agent_addr, agent_wdata);
          agent_finish();
          agent_start(1, agent_addr + 16'h4, agent_wdata_high);
          agent_finish();
        end
      endcase
      agent_op = 0;
      agent_done = 1;
    end
  end

  task automatic reg_start(input bit we, input logic [15:0] addr, input logic [31:0] data);
    agent_call(OP_START, we, addr, data, 32'h0);
  endtask

  task automatic reg_finish(output logic [31:0] data, output int acknowledged);
    agent_call(OP_FINISH, 0, 16'h0, 32'h0, 32'h0);
    data = agent_rdata;
    acknowledged = agent_ack_edge;
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data);
    agent_call(OP_TRANSFER, 1, addr, data, 32'h0);
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
    agent_call(OP_TRANSFER, 0, addr, 32'h0, 32'h0);
    data = agent_rdata;
  endtask

  task automatic check_read(input logic [15:0] addr, input logic [31:0] wanted, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== wanted) fail($sformatf("%s (0x%04h) reads 0x%08h, expected 0x%08h", what, addr, data, wanted));
  endtask

  // configuration
  task automatic write_filter(input int p, input int v, input int la);
    reg_write(ADDR_FILTER, filter_word(p, v, la));
    shift_p = p;
    shift_v = v;
    lookahead = la;
  endtask

  task automatic write_calibration();
    for (int h = 0; h < 4; h++) begin
      reg_write(head_addr(h, HEAD_OFFSET_SIN), 32'(head_os(h)) & 32'h3FFF);
      reg_write(head_addr(h, HEAD_OFFSET_COS), 32'(head_oc(h)) & 32'h3FFF);
      reg_write(head_addr(h, HEAD_GAIN), 32'(head_gain(h)) & 32'hFFFF);
      reg_write(head_addr(h, HEAD_PHASE), 32'(head_phase_coef(h)) & 32'hFFFF);
    end
    calibrated = 1;
  endtask

  task automatic write_offsets(input longint new_home);
    longint offset;
    for (int h = 0; h < 4; h++) begin
      offset = new_home - HEAD_MOUNT[h];
      reg_write(head_addr(h, HEAD_POS_LO), offset[31:0]);
      reg_write(head_addr(h, HEAD_POS_HI), {24'h0, offset[39:32]});
    end
  endtask

  // the stream pauses around a command so that the command acts on a known set. The stream mode comes back through
  // plan_stream, and the tag is set with it one cycle ahead, so both reach the set of the twelfth falling edge.
  task automatic command(input int bits, input longint new_home);
    int saved;
    saved = set_mode;
    set_mode = SET_OFF;
    repeat (BEAT_DELAY + 4) @(negedge clk_core);
    reg_write(ADDR_COMMAND, bits);
    repeat (11) @(negedge clk_core);
    #(1.0);
    if ((bits & COMMAND_APPLY) != 0) home = new_home;
    tag_next_set = ((bits & COMMAND_PRESET) != 0 ? FLAG_PRESET : 0) | ((bits & COMMAND_APPLY) != 0 ? FLAG_APPLY : 0);
    if ((bits & COMMAND_APPLY) != 0) aligned = 1;
    plan_stream(core_cycle + 2, saved, set_interval);
    @(negedge clk_core);
  endtask

  task automatic home_axis(input longint new_home);
    write_offsets(new_home);
    command(COMMAND_APPLY | COMMAND_PRESET, new_home);
    repeat (BEAT_DELAY + 8) @(negedge clk_core);
  endtask

  task automatic start_stream();
    set_mode = SET_EVERY;
    set_interval = SET_SPACING;
  endtask

  task automatic bring_up(input int p, input int v, input int la, input bit exact, input longint new_home);
    exact_mode = exact;
    start_stream();
    check_read(ADDR_ID, ID_VALUE, "ID");
    write_calibration();
    write_filter(p, v, la);
    home_axis(new_home);
    filter_check_on = 1;
  endtask

  // tables and channels
  function automatic logic [63:0] entry(input int c, input int index, input longint target, input int direction,
                                         input bit last, input int width);
    return make_entry(target, direction, last, width, (c << 13) ^ (index << 3) ^ 17'h0a5a5);
  endfunction

  task automatic write_entry(input int c, input int index, input logic [63:0] value);
    if (tbl_addr_shadow[c] != index) reg_write(channel_addr(c, CH_TBL_ADDR), 32'(index));
    agent_call(OP_ENTRY, 1, channel_addr(c, CH_TBL_LO), value[31:0], value[63:32]);
    table_image[c][index] = value;
    table_written[c][index] = 1;
    tbl_addr_shadow[c] = (index + 1) % 512;
  endtask

  task automatic read_entry(input int c, input int index, output logic [63:0] value);
    if (tbl_addr_shadow[c] != index) reg_write(channel_addr(c, CH_TBL_ADDR), 32'(index));
    reg_read(channel_addr(c, CH_TBL_LO), value[31:0]);
    reg_read(channel_addr(c, CH_TBL_HI), value[63:32]);
    tbl_addr_shadow[c] = (index + 1) % 512;
  endtask

  task automatic check_entry(input int c, input int index);
    logic [63:0] value;
    read_entry(c, index, value);
    if (value !== table_image[c][index])
      fail($sformatf("table %0d entry %0d reads 0x%016h, written 0x%016h", c, index, value, table_image[c][index]));
  endtask

  task automatic append_half(input int c, input int half);
    int index;
    bit done;
    done = 0;
    for (int j = 0; j < 256 && !done; j++) begin
      index = half * 256 + j;
      if (!table_written[c][index] || fetch_count[c] >= FETCH_MAX) begin
        done = 1;
      end else begin
        fetch_index[c][fetch_count[c]] = index;
        fetch_entry[c][fetch_count[c]] = table_image[c][index];
        fetch_count[c]++;
        if (table_image[c][index][42]) done = 1;
      end
    end
    fetch_tail_half[c] = half;
  endtask

  task automatic enable_channel(input int c, input int half, input int hysteresis);
    reg_write(channel_addr(c, CH_HYSTERESIS), 32'(hysteresis));
    check_read(channel_addr(c, CH_HYSTERESIS), 32'(hysteresis), "HYSTERESIS after its write");
    reg_write(channel_addr(c, CH_CONTROL), 32'(half * 2 + 1));
    clear_channel(c);
    append_half(c, half);
    quiet[c] = 0;
  endtask

  task automatic mark_ready(input int c, input int half);
    reg_write(channel_addr(c, CH_READY), 32'(1 << half));
    if (fetch_tail_half[c] != half) append_half(c, half);
  endtask

  // log records
  task automatic check_record(input logic [63:0] record);
    int c;
    int index;
    int code;
    bit missed;
    bit falling;
    longint ts;
    int p;
    int f;
    records_read++;
    c = int'(record[33:32]);
    index = int'(record[42:34]);
    code = int'(record[47:43]);
    missed = record[48];
    falling = record[49];
    ts = longint'(record[31:0]);
    if (record[63:50] != 0) fail($sformatf("log record 0x%016h has bits 63:50 set", record));
    if (ts < last_timestamp || (ts == last_timestamp && c <= last_record_channel))
      fail($sformatf("log record of channel %0d at time %0d is out of order", c, ts));
    last_timestamp = ts;
    last_record_channel = c;
    p = -1;
    for (int q = log_next[c]; q < fetch_count[c] && p < 0; q++) if (fetch_index[c][q] == index) p = q;
    if (p < 0) begin
      fail($sformatf("log record for entry %0d of channel %0d follows no queued entry", index, c));
      return;
    end
    if (p != log_next[c]) begin
      log_gaps += p - log_next[c];
      if (log_gaps > log_gaps_allowed) fail($sformatf("log skips %0d entries of channel %0d before entry %0d",
                                                      p - log_next[c], c, index));
    end
    log_next[c] = p + 1;
    while (fired_logged[c] < fired_n[c] && fired_pos[c][fired_logged[c]] < p) fired_logged[c]++;
    f = fired_logged[c];
    if (!missed) begin
      if (f >= fired_n[c] || fired_pos[c][f] != p) begin
        fail($sformatf("log records a fire of entry %0d on channel %0d with no pulse", index, c));
        return;
      end
      fired_logged[c]++;
      if (code != fired_code[c][f]) fail($sformatf("log code %0d for channel %0d entry %0d, pulse code %0d",
                                                   code, c, index, fired_code[c][f]));
      if (falling != fired_fall[c][f])
        fail($sformatf("log direction of channel %0d entry %0d differs from its crossing",
                                                      c, index));

      // the decision reads TIMESTAMP in the cycle after the look-ahead edge, which is n - 4 after edge n of the release
      if (ts != longint'(fired_edge[c][f] - SAMPLE_TO_PIN - core_release_edge - 4))
        fail($sformatf("log timestamp of channel %0d entry %0d is %0d, its pulse at edge %0d after the reset gives %0d",
                       c, index, ts, fired_edge[c][f] - core_release_edge,
                       fired_edge[c][f] - SAMPLE_TO_PIN - core_release_edge - 4));
    end else begin
      misses_logged[c]++;
      if (f < fired_n[c] && fired_pos[c][f] == p)
        fail($sformatf("entry %0d of channel %0d both pulsed and logged as missed",
                                                                 index, c));
      if (code != 0) fail($sformatf("missed record of channel %0d entry %0d has code %0d", c, index, code));
      if ((falling && !fall_allowed(fetch_entry[c][p])) || (!falling && !rise_allowed(fetch_entry[c][p])))
        fail($sformatf("missed record of channel %0d entry %0d has a direction the entry does not allow", c, index));
    end
  endtask

  task automatic read_record(output logic [63:0] record);
    reg_read(ADDR_LOG_LO, record[31:0]);
    reg_read(ADDR_LOG_HI, record[63:32]);
  endtask

  task automatic drain_log(input int limit, output int count);
    logic [31:0] available;
    logic [63:0] record;
    count = 0;
    reg_read(ADDR_LOG_COUNT, available);
    while (available != 0 && count < limit) begin
      for (int j = 0; j < int'(available) && count < limit; j++) begin
        read_record(record);
        check_record(record);
        count++;
      end
      reg_read(ADDR_LOG_COUNT, available);
    end
  endtask

  task automatic check_counts(input bit with_misses);
    logic [31:0] data;
    for (int c = 0; c < 4; c++) begin
      reg_read(channel_addr(c, CH_FIRE_COUNT), data);
      if (data != 32'(fires_total[c])) fail($sformatf("FIRE_COUNT of channel %0d is %0d, %0d pulses seen",
                                                      c, data, fires_total[c]));
      if (with_misses) begin
        reg_read(channel_addr(c, CH_MISS_COUNT), data);
        if (data != 32'(misses_logged[c])) fail($sformatf("MISS_COUNT of channel %0d is %0d, the log holds %0d misses",
                                                          c, data, misses_logged[c]));
      end
    end
  endtask

  // scenario expectations
  task automatic expect_fires(input int c, input int count, input string directions);
    int shown;
    if (fired_n[c] != count) fail($sformatf("channel %0d fired %0d times, expected %0d", c, fired_n[c], count));
    shown = (fired_n[c] < directions.len()) ? fired_n[c] : directions.len();
    for (int f = 0; f < shown; f++) begin
      if ((directions[f] == "F") != fired_fall[c][f])
        fail($sformatf("fire %0d of channel %0d crossed %s, expected %s", f, c, fired_fall[c][f] ? "falling" : "rising",
                       directions[f] == "F" ? "falling" : "rising"));
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  // motion starts at an edge that takes a set to keep its phase against the stream independent of the setup time.
  task automatic align_to_sets();
    if (set_mode != SET_EVERY) return;
    do @(posedge clk_core); while ((core_cycle - last_presented) % set_interval != 0);
  endtask

  task automatic move_to(input real goal, input real speed);
    align_to_sets();
    axis_goal = goal;
    axis_speed = speed;
    axis_mode = AXIS_MOVE;
    while (axis_pos != goal) @(negedge clk_core);
  endtask

  task automatic wait_position(input real position, input bit rising);
    while (rising ? axis_pos < position : axis_pos > position) @(negedge clk_core);
  endtask

  task automatic hold_axis();
    axis_mode = AXIS_HOLD;
    axis_vel = 0;
  endtask

  task automatic read_status(output logic [31:0] status);
    reg_read(ADDR_STATUS, status);
  endtask

`include "pct_tb_runs.svh"
`include "pct_tb_interface.svh"

  // run selection
  initial begin
    run_setup();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    verbose = $test$plusargs("verbose");
    fork
      watchdog();
    join_none
    power_up();
    case (test_name)
      "workload": run_workload();
      "reversals": run_reversals();
      "failed_heads": begin
        run_failed_heads();
        start_over();
        run_coast_outages();
      end
      "core_reset": begin
        run_core_reset();
        start_over();
        run_reset_release();
        coast_across_core_reset();
        start_over();
        scan_reset_at_decision();
        start_over();
        late_stream_after_reset();
        for (int offset = 0; offset <= 1; offset++) begin
          start_over();
          gate_against_first_set(offset);
        end
        start_over();
        run_core_reset_write();
        start_over();
        run_take_against_core_reset();
      end
      "core_reset_write": run_core_reset_write();
      "take_against_core_reset": run_take_against_core_reset();
      "reg_reset": begin
        run_reg_reset();
        coast_across_reg_reset();
        start_over();
        gate_across_reg_reset();
      end
      "reload": begin
        run_reload();
        start_over();
        run_table_collisions();
      end
      "dense_targets": run_dense_targets();
      "wide_pulses": begin
        run_wide_pulses();
        start_over();
        run_refire();
      end
      "refire": run_refire();
      "exact_hits": begin
        run_exact_hits();
        start_over();
        run_channel_collisions();
      end
      "log_overflow": run_log_overflow();
      "early_sets": begin
        run_early_sets();
        start_over();
        run_status_timing();
        start_over();
        run_count_collisions();
        start_over();
        run_coast_timing();
        start_over();
        run_default_limit();
      end
      "homing": run_homing();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  task automatic run_setup();
    failure_log::count = 0;
    failure_log::cycle = 0;
    core_mismatches = 0;
    reg_mismatches = 0;
    finished = 0;
    core_cycle = 0;
    reg_edge = 0;
    reg_edge_time = 0.0;
    checks_on = 0;
    core_fall_edge = -100;
    core_release_edge = 1 << 30;
    reg_edge_at_core_fall = 1 << 30;
    reg_edge_at_core_cleared = 1 << 30;
    reg_edge_at_core_ready = 1 << 30;
    reg_release_edge = 0;
    req_at_edge = 0;
    ack_previous = 0;
    rdata_previous = '0;
    transfer_is_read = 0;
    ack_rise_edge = 0;
    request_edge = 0;
    last_accepted = -1000000;
    sets_accepted = 0;
    inexact_sets = 0;
    beats_total = 0;
    for (int c = 0; c < 4; c++)
      for (int index = 0; index < 512; index++) begin
        table_image[c][index] = '0;
        table_written[c][index] = 0;
      end
    sram_from_ns = 1.0e12;
    sram_to_ns = 1.0e12;
    sram_cycles = 0;
    for (int i = 0; i < 5; i++) sram_enabled[i] = 0;
    pulses_total = 0;
    pulses_corrected = 0;
    latency_max = 0;
    records_read = 0;
    clear_scenario();
    core_reset_bookkeeping();
    core_fall_edge = -100;
    rst_core_n = 1;
    rst_reg_n = 1;
    s_axis_tvalid = 0;
    s_axis_tdata = '0;
    reg_req = 0;
    reg_we = 0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 0;
    scan_mode = 0;
    scan_in = '0;
  endtask

  // stimulus and expectations at the start of a task
  task automatic clear_scenario();
    set_mode = SET_OFF;
    set_interval = SET_SPACING;
    last_presented = -1000000;
    oneshot_edge = -1;
    scheduled_edge.delete();
    scheduled_position.delete();
    burst_from = -1;
    burst_until = -2;
    random_gap = 1;
    gap_state = 32'h2545f491;
    stream_edge.delete();
    stream_mode.delete();
    stream_interval.delete();
    exact_mode = 0;
    forced = 0;
    forced_data = '0;
    noise_amplitude = 1.0;
    for (int h = 0; h < 4; h++) head_scale[h] = 1.0;
    axis_mode = AXIS_HOLD;
    axis_pos = 0.0;
    axis_vel = 0.0;
    axis_goal = 0.0;
    axis_speed = 0.0;
    axis_vel_goal = 0.0;
    axis_acc = 0.0;
    sine_center = 0.0;
    sine_amp = 0.0;
    sine_period = 1.0;
    sine_phase = 0.0;
    sine_start = 0;
    home = 0;
    random_state = 32'h2545f491;
    window_from = 0;
    window_to = 0;
    window_beats = 0;
    count_from = 0;
    count_to = 0;
    beats_counted = 0;
    filter_check_on = 0;
    filter_errors = 0;
    track_on = 0;
    track_tol = 0.0;
    track_worst = 0.0;
    track_count = 0;
    coast_beats = 0;
    beat_position = 0;
    beat_velocity = 0;
    beat_set_edge = 0;
    for (int i = 0; i < 256; i++) begin
      look[i] = 0;
      look_known[i] = 0;
      look_beat[i] = 0;
      look_jump[i] = 0;
      look_set[i] = 0;
    end
    log_gaps = 0;
    log_gaps_allowed = 0;
    last_record_channel = -1;
  endtask

  // a later task of a run starts from a core reset. The tables keep their contents over it, so table_image is kept.
  task automatic start_over();
    set_mode = SET_OFF;
    hold_axis();
    wait_cycles(BEAT_DELAY + 8);
    assert_core_reset();
    clear_scenario();
    repeat (8) @(posedge clk_core);
    release_core_reset();
    repeat (24) @(posedge clk_core);
  endtask

  // checks start only after both resets have acted, since netlist runs begin from random states.
  task automatic power_up();
    #(1.0006);
    rst_core_n = 0;
    rst_reg_n = 0;
    core_reset_bookkeeping();
    repeat (8) @(posedge clk_core);
    checks_on = 1;
    repeat (8) @(posedge clk_core);
    release_reg_reset();
    release_core_reset();
    repeat (24) @(posedge clk_core);
  endtask

  task automatic watchdog();
    int limit_us;
    if (!$value$plusargs("watchdog_us=%d", limit_us))
      case (test_name)
        "failed_heads": limit_us = 900;
        "early_sets": limit_us = 500;
        "core_reset", "reg_reset": limit_us = 400;
        default: limit_us = 200;
      endcase
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: %s still running after %0d us", test_name, limit_us));
    finish_run();
  endtask

  task automatic finish_run();
    if (finished) return;
    finished = 1;
    if (pulses_total > 0) begin
      if (pulses_corrected == 0) fail("no pulse in this run was caused by a set correction");
      else $display("FIGURE trigger_latency_cycles %0d", latency_max);
    end
    if (core_mismatches > 0) fail($sformatf("%0d clk_core cycles with outputs different from the model",
                                            core_mismatches));
    if (reg_mismatches > 0) fail($sformatf("%0d clk_reg cycles with outputs different from the model", reg_mismatches));
    if (inexact_sets > 0) $display("note: %0d sets could not be given an exact fused position", inexact_sets);
    $display("%s: %0d cycles, %0d sets, %0d beats, %0d pulses (%0d from corrections), %0d log records", test_name,
             core_cycle, sets_accepted, beats_total, pulses_total, pulses_corrected, records_read);
    if (failure_log::count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

endmodule
