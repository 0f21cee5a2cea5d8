package pct_model_pkg;

  localparam logic [19:0] ARCTANGENT [16] = '{
    20'd131072, 20'd77376, 20'd40884, 20'd20753, 20'd10417, 20'd5213, 20'd2607, 20'd1304,
    20'd652, 20'd326, 20'd163, 20'd81, 20'd41, 20'd20, 20'd10, 20'd5
  };

  typedef enum logic [1:0] {
    NO_DIRECTION,
    RISING,
    FALLING
  } direction_t;

  typedef enum logic [1:0] {
    SRAM_IDLE,
    SRAM_FETCH,
    SRAM_READ,
    SRAM_WRITE
  } sram_kind_t;

  // SRAMs that act at the last edge, tables 0 to 3 and then the log, for the bench's access rates
  class sram_activity;
    static bit accessed [5];
  endclass

  // one SRAM access, also the form of a queued table entry
  typedef struct packed {
    sram_kind_t  kind;
    logic        discard;
    logic [8:0]  address;
    logic [63:0] data;
  } sram_op_t;

  typedef struct packed {
    logic         valid;
    logic [63:0]  edge_number;
    logic [111:0] data;
    logic [3:0][14:0] sine;
    logic [3:0][14:0] cosine;
    logic [3:0][15:0] phase;
    logic [3:0][16:0] magnitude;
    logic [3:0][39:0] position;
    logic [3:0]   in_window;
    logic         all_out;
    logic         preset;
    logic [39:0]  fused;
  } sample_set_t;

  typedef struct packed {
    logic first;
    logic armed_rise;
    logic armed_fall;
    logic pending_rise;
    logic pending_fall;
  } head_flags_t;

  typedef struct packed {
    logic        retire;
    logic        hit;
    logic        fire;
    logic        falling;
    logic [4:0]  code;
    head_flags_t flags;
  } decision_t;

  // correction

  function automatic logic signed [14:0] remove_offset(input logic [13:0] sample, input logic [13:0] offset);
    return 15'(signed'(sample)) - 15'(signed'(offset));
  endfunction

  function automatic logic signed [16:0] correct_vector(input logic signed [14:0] cosine,
                                                        input logic signed [14:0] sine, input logic [15:0] gain,
                                                        input logic [15:0] phase_coefficient);
    longint gain_term;
    longint phase_term;
    gain_term = (longint'(cosine) * longint'(gain) + 16384) >>> 15;
    phase_term = (longint'(sine) * longint'(signed'(phase_coefficient)) + 16384) >>> 15;
    return 17'(gain_term + phase_term);
  endfunction

  // vectoring cordic, returns {magnitude[16:0], phase[15:0]}

  function automatic logic [32:0] cordic(input logic signed [16:0] x, input logic signed [14:0] y);
    logic signed [19:0] X;
    logic signed [19:0] Y;
    logic signed [19:0] X_next;
    logic [19:0] Z;
    logic [20:0] rounded;
    logic [19:0] halved;

    X = 20'(x) <<< 1;
    Y = 20'(y) <<< 1;
    Z = 20'd0;
    if (X < 0) begin
      X = -X;
      Y = -Y;
      Z = 20'h80000;
    end

    for (int i = 0; i < 16; i++) begin
      if (Y < 0) begin
        X_next = X - (Y >>> i);
        Y = Y + (X >>> i);
        Z = Z - ARCTANGENT[i];
      end else begin
        X_next = X + (Y >>> i);
        Y = Y - (X >>> i);
        Z = Z + ARCTANGENT[i];
      end
      X = X_next;
    end

    rounded = {1'b0, Z} + 21'd8;
    halved = X >>> 1;
    return {halved[16:0], rounded[19:4]};
  endfunction

  // unwrap and fusion

  function automatic logic [39:0] unwrap(input logic [15:0] phase, input logic [39:0] offset,
                                         input logic [39:0] aligned, input logic [39:0] shadow, input logic apply);
    logic [15:0] step;
    step = phase + offset[15:0] - aligned[15:0];
    return aligned + 40'(signed'(step)) + (apply ? shadow - offset : 40'd0);
  endfunction

  function automatic logic [39:0] fuse(input logic [3:0][39:0] value);
    longint sum;
    longint smallest;
    longint largest;
    longint head;
    sum = 0;
    smallest = longint'(signed'(value[0]));
    largest = smallest;
    for (int h = 0; h < 4; h++) begin
      head = longint'(signed'(value[h]));
      sum += head;
      if (head < smallest) smallest = head;
      if (head > largest) largest = head;
    end
    return 40'((sum - smallest - largest) >>> 1);
  endfunction

  // filter and look-ahead

  function automatic logic [47:0] widen(input logic [23:0] velocity);
    return 48'(signed'(velocity));
  endfunction

  function automatic logic [39:0] predict(input logic [47:0] position, input logic [23:0] velocity);
    logic [47:0] sum;
    sum = position + widen(velocity) * 48'd5;
    return sum[47:8];
  endfunction

  function automatic logic [47:0] look_ahead(input logic [47:0] position, input logic [23:0] velocity,
                                             input logic [5:0] count);
    return position + widen(velocity) * 48'(count);
  endfunction

  function automatic logic [47:0] shift_innovation(input logic [47:0] innovation, input logic [4:0] shift);
    return 48'(signed'(innovation) >>> shift);
  endfunction

  // trigger channel

  function automatic logic [4:0] fine_code(input longint current, input longint previous, input longint target);
    longint distance;
    longint travel;
    distance = current >= target ? current - target : target - current;
    travel = current >= previous ? current - previous : previous - current;
    return 5'(31 - (32 * distance) / travel);
  endfunction

  function automatic decision_t compare_head(input logic [63:0] entry, input head_flags_t flags,
                                             input logic [47:0] cur, input logic [47:0] prev,
                                             input logic [47:0] reference, input direction_t last_direction,
                                             input logic [15:0] hysteresis, input logic blocked);
    decision_t decision;
    longint T;
    longint H;
    longint lower;
    longint upper;
    longint now;
    longint earlier;
    longint since;
    logic rise_ok;
    logic fall_ok;
    logic rising;
    logic falling;
    logic arm_rise;
    logic arm_fall;

    T = longint'(signed'(entry[39:0])) * 256;
    H = (hysteresis == 16'd0 ? 64'd1 : longint'(hysteresis)) * 256;
    lower = longint'(signed'(40'(entry[39:0] - 40'(H / 256)))) * 256;
    upper = longint'(signed'(40'(entry[39:0] + 40'(H / 256)))) * 256;
    now = longint'(signed'(cur));
    earlier = longint'(signed'(prev));
    since = longint'(signed'(reference));
    rise_ok = entry[41:40] != 2'd2;
    fall_ok = entry[41:40] != 2'd1;
    decision = '0;
    decision.flags = flags;

    rising = earlier < T && T <= now;
    falling = earlier > T && T >= now;

    // first cycle at the head
    // a crossing in this cycle is judged with the flags the entry would have started with at prev
    if (flags.first) begin
      decision.flags = '0;
      arm_rise = rise_ok && (earlier <= lower || (earlier < T && last_direction != FALLING));
      arm_fall = fall_ok && (earlier >= upper || (earlier > T && last_direction != RISING));
      if ((rising && arm_rise) || (falling && arm_fall)) begin
        decision.retire = 1'b1;
        decision.hit = 1'b1;
        decision.fire = !blocked;
        decision.falling = falling;
        if (!blocked) decision.code = fine_code(now, earlier, T);
      end else if (rise_ok && since < T && T <= now) begin
        decision.retire = 1'b1;
      end else if (fall_ok && since > T && T >= now) begin
        decision.retire = 1'b1;
        decision.falling = 1'b1;
      end else begin
        decision.flags.armed_rise = rise_ok && (now <= lower || (now < T && last_direction != FALLING));
        decision.flags.armed_fall = fall_ok && (now >= upper || (now > T && last_direction != RISING));
        decision.flags.pending_rise = rising && rise_ok && !decision.flags.armed_rise;
        decision.flags.pending_fall = falling && fall_ok && !decision.flags.armed_fall;
      end
      return decision;
    end

    // later cycles
    if ((rising && rise_ok && flags.armed_rise) || (falling && fall_ok && flags.armed_fall)) begin
      decision.retire = 1'b1;
      decision.hit = 1'b1;
      decision.fire = !blocked;
      decision.falling = falling;
      if (!blocked) decision.code = fine_code(now, earlier, T);
    end else if (flags.pending_rise && now >= upper) begin
      decision.retire = 1'b1;
    end else if (flags.pending_fall && now <= lower) begin
      decision.retire = 1'b1;
      decision.falling = 1'b1;
    end else begin
      arm_rise = rise_ok && now <= lower;
      arm_fall = fall_ok && now >= upper;
      decision.flags.armed_rise = flags.armed_rise || arm_rise;
      decision.flags.armed_fall = flags.armed_fall || arm_fall;
      decision.flags.pending_rise = (flags.pending_rise || (rising && rise_ok && !flags.armed_rise))
                                    && !decision.flags.armed_rise;
      decision.flags.pending_fall = (flags.pending_fall || (falling && fall_ok && !flags.armed_fall))
                                    && !decision.flags.armed_fall;
    end
    return decision;
  endfunction

  function automatic logic [3:0] pulse_width(input logic [63:0] entry);
    return entry[46:43] == 4'd0 ? 4'd1 : entry[46:43];
  endfunction

  function automatic logic [63:0] log_record(input logic [31:0] timestamp, input logic [1:0] channel,
                                             input logic [8:0] index, input logic [4:0] code, input logic missed,
                                             input logic falling);
    return {14'd0, falling, missed, code, index, channel, timestamp};
  endfunction

endpackage
