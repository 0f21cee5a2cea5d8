package pct_tb_pkg;

  // a class function is not inlined, which keeps every call site of a failure small.
  class failure_log;
    static int count;
    static int cycle;
    static function void add(string message);
      count++;
      if (count <= 20) $display("FAIL cycle %0d: %s", cycle, message);
    endfunction
  endclass

  // register map
  localparam logic [15:0] ADDR_ID          = 16'h0000;
  localparam logic [15:0] ADDR_FILTER      = 16'h0004;
  localparam logic [15:0] ADDR_AMP_MIN     = 16'h0008;
  localparam logic [15:0] ADDR_AMP_MAX     = 16'h000C;
  localparam logic [15:0] ADDR_COMMAND     = 16'h0010;
  localparam logic [15:0] ADDR_STATUS      = 16'h0014;
  localparam logic [15:0] ADDR_EARLY_COUNT = 16'h0018;
  localparam logic [15:0] ADDR_TIMESTAMP   = 16'h001C;
  localparam logic [15:0] ADDR_POSITION_LO = 16'h0020;
  localparam logic [15:0] ADDR_POSITION_HI = 16'h0024;
  localparam logic [15:0] ADDR_VELOCITY    = 16'h0028;
  localparam logic [15:0] ADDR_COAST_LIMIT = 16'h002C;
  localparam logic [15:0] ADDR_LOG_COUNT   = 16'h0300;
  localparam logic [15:0] ADDR_LOG_LO      = 16'h0304;
  localparam logic [15:0] ADDR_LOG_HI      = 16'h0308;
  localparam logic [15:0] ADDR_LOG_DROPPED = 16'h030C;

  localparam int HEAD_OFFSET_SIN = 'h00;
  localparam int HEAD_OFFSET_COS = 'h04;
  localparam int HEAD_GAIN       = 'h08;
  localparam int HEAD_PHASE      = 'h0C;
  localparam int HEAD_POS_LO     = 'h10;
  localparam int HEAD_POS_HI     = 'h14;

  localparam int CH_CONTROL    = 'h00;
  localparam int CH_READY      = 'h04;
  localparam int CH_STATUS     = 'h08;
  localparam int CH_HYSTERESIS = 'h0C;
  localparam int CH_TBL_ADDR   = 'h10;
  localparam int CH_TBL_LO     = 'h14;
  localparam int CH_TBL_HI     = 'h18;
  localparam int CH_FIRE_COUNT = 'h1C;
  localparam int CH_MISS_COUNT = 'h20;

  localparam logic [31:0] ID_VALUE = 32'h50435403;
  localparam int COAST_LIMIT_RESET = 'h1000;

  localparam int COMMAND_APPLY  = 1;
  localparam int COMMAND_PRESET = 2;

  localparam int STATUS_EARLY    = 0;
  localparam int STATUS_ALL_OUT  = 1;
  localparam int STATUS_LOG_LOST = 2;
  localparam int STATUS_COAST    = 3;

  localparam int DIR_EITHER  = 0;
  localparam int DIR_RISING  = 1;
  localparam int DIR_FALLING = 2;

  function automatic logic [15:0] head_addr(int h, int offset);
    return 16'(32'h0100 + 32'h20 * h + offset);
  endfunction

  function automatic logic [15:0] channel_addr(int c, int offset);
    return 16'(32'h0200 + 32'h40 * c + offset);
  endfunction

  function automatic logic [31:0] filter_word(int shift_p, int shift_v, int lookahead);
    return (32'(lookahead) << 16) | (32'(shift_v) << 8) | 32'(shift_p);
  endfunction

  // table entries
  function automatic logic [63:0] make_entry(longint target, int direction, bit last, int width, int tag);
    logic [63:0] entry;
    entry = '0;
    entry[39:0] = target[39:0];
    entry[41:40] = direction[1:0];
    entry[42] = last;
    entry[46:43] = width[3:0];
    entry[63:47] = tag[16:0];
    return entry;
  endfunction

  function automatic longint entry_target(logic [63:0] entry);
    longint target;
    target = longint'({{24{entry[39]}}, entry[39:0]});
    return target;
  endfunction

  function automatic int entry_width(logic [63:0] entry);
    return (entry[46:43] == 0) ? 1 : int'(entry[46:43]);
  endfunction

  function automatic bit rise_allowed(logic [63:0] entry);
    return entry[41:40] != 2'd2;
  endfunction

  function automatic bit fall_allowed(logic [63:0] entry);
    return entry[41:40] != 2'd1;
  endfunction

  // 48-bit positions
  function automatic longint wrap48(longint value);
    logic [47:0] low;
    low = value[47:0];
    return longint'({{16{low[47]}}, low});
  endfunction

  function automatic int fine_code(longint previous, longint current, longint target);
    longint distance;
    longint step;
    distance = (current > target) ? current - target : target - current;
    step = (current > previous) ? current - previous : previous - current;
    return 31 - int'((distance * 32) / step);
  endfunction

  // head model
  localparam real HEAD_SIN_AMP [4] = '{6000.0, 5900.0, 6100.0, 5950.0};
  localparam real HEAD_COS_AMP [4] = '{6150.0, 5800.0, 6000.0, 6050.0};
  localparam real HEAD_SIN_OFS [4] = '{37.2, -81.4, 12.1, -44.3};
  localparam real HEAD_COS_OFS [4] = '{-52.3, 23.2, 95.4, -18.1};
  localparam real HEAD_PHASE_ERR [4] = '{0.012, -0.020, 0.007, -0.011};
  localparam int  HEAD_MOUNT [4] = '{0, 5000, -7000, 12000};

  localparam real TWO_PI = 6.283185307179586;

  function automatic int head_os(int h);
    return int'(HEAD_SIN_OFS[h]);
  endfunction

  function automatic int head_oc(int h);
    return int'(HEAD_COS_OFS[h]);
  endfunction

  function automatic int head_gain(int h);
    return int'(32768.0 * HEAD_SIN_AMP[h] / (HEAD_COS_AMP[h] * $cos(HEAD_PHASE_ERR[h])));
  endfunction

  function automatic int head_phase_coef(int h);
    return int'(32768.0 * $sin(HEAD_PHASE_ERR[h]) / $cos(HEAD_PHASE_ERR[h]));
  endfunction

  function automatic int to_sample(real value);
    int sample;
    sample = int'(value);
    if (sample > 8191) sample = 8191;
    if (sample < -8192) sample = -8192;
    return sample;
  endfunction

  function automatic logic [27:0] head_word(int h, real theta, real scale, real noise_sin, real noise_cos);
    int sin_sample;
    int cos_sample;
    sin_sample = to_sample(scale * HEAD_SIN_AMP[h] * $sin(theta) + HEAD_SIN_OFS[h] + noise_sin);
    cos_sample = to_sample(scale * HEAD_COS_AMP[h] * $cos(theta + HEAD_PHASE_ERR[h]) + HEAD_COS_OFS[h] + noise_cos);
    return {cos_sample[13:0], sin_sample[13:0]};
  endfunction

  // decoded phase of a head
  localparam int ANGLE_STEP [16] = '{131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304,
                              652, 326, 163, 81, 41, 20, 10, 5};

  // vectoring cordic, phase and magnitude
  function automatic int cordic_phase(int x, int y, output int magnitude);
    int vector_x;
    int vector_y;
    int angle;
    int next_x;
    vector_x = 2 * x;
    vector_y = 2 * y;
    angle = 0;
    if (vector_x < 0) begin
      vector_x = -vector_x;
      vector_y = -vector_y;
      angle = 'h80000;
    end
    for (int i = 0; i < 16; i++) begin
      if (vector_y < 0) begin
        next_x = vector_x - (vector_y >>> i);
        vector_y = vector_y + (vector_x >>> i);
        angle = (angle - ANGLE_STEP[i]) & 'hFFFFF;
      end else begin
        next_x = vector_x + (vector_y >>> i);
        vector_y = vector_y - (vector_x >>> i);
        angle = (angle + ANGLE_STEP[i]) & 'hFFFFF;
      end
      vector_x = next_x;
    end
    magnitude = vector_x >>> 1;
    return ((angle + 8) >> 4) & 'hFFFF;
  endfunction

  function automatic int decoded_phase(int h, logic [27:0] word, output int magnitude);
    int s1;
    int c1;
    int x;
    s1 = int'($signed(word[13:0])) - head_os(h);
    c1 = int'($signed(word[27:14])) - head_oc(h);
    x = ((c1 * head_gain(h) + 16384) >>> 15) + ((s1 * head_phase_coef(h) + 16384) >>> 15);
    return cordic_phase(x, s1, magnitude);
  endfunction

  // samples with an exact phase
  function automatic logic [27:0] exact_head_word(int h, int phase, output bit found);
    logic [27:0] word;
    logic [27:0] nearest;
    int magnitude;
    real scale;
    real shift;
    found = 0;
    nearest = head_word(h, TWO_PI * phase / 65536.0, 1.0, 0.0, 0.0);
    for (int m = 0; m < 9 && !found; m++) begin
      scale = 1.0 + 0.003 * ((m + 1) / 2) * ((m % 2 == 1) ? 1.0 : -1.0);
      for (int j = 0; j < 80 && !found; j++) begin
        shift = 0.2 * ((j + 1) / 2) * ((j % 2 == 1) ? 1.0 : -1.0);
        word = head_word(h, TWO_PI * (phase + shift) / 65536.0, scale, 0.0, 0.0);
        if (decoded_phase(h, word, magnitude) == phase) begin
          nearest = word;
          found = 1;
        end
      end
    end
    return nearest;
  endfunction

endpackage
