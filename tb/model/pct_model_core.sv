module pct_model_core
  import pct_model_pkg::*;
#(
  parameter int LANES = 1
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         scan_mode,
  input  logic         s_axis_tvalid,
  input  logic [111:0] s_axis_tdata,
  output logic         m_axis_tvalid,
  output logic [71:0]  m_axis_tdata,
  output logic [3:0]   trig_pulse,
  output logic [19:0]  trig_fine,
  input  logic         request,
  input  logic         request_write,
  input  logic [15:0]  request_address,
  input  logic [31:0]  request_data,
  output logic         acknowledge,
  output logic         core_ready,
  output logic [31:0]  acknowledge_data
);

  if (LANES != 1 && LANES != 2 && LANES != 4) begin : lane_check
    $error("LANES must be 1, 2 or 4");
  end

  // edges after the strobe, for a set accepted at edge 0
  localparam int D = 4 / LANES;
  localparam int UNWRAP_EDGE = 9 + D;
  localparam int FUSION_EDGE = UNWRAP_EDGE + 1;
  localparam int INNOVATION_EDGE = UNWRAP_EDGE + 3;
  localparam int BEAT_EDGE = 16 + D;
  localparam int RECORD_DELAY = 2;
  localparam int PULSE_DELAY = 3;
  localparam int SLOTS = 32;

  // reset synchronizer and the two synchronous reset steps
  logic reset_meta;
  logic reset_sync;
  logic sram_reset_n;
  logic logic_reset_n;

  always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) {reset_sync, reset_meta} <= 2'b00;
    else {reset_sync, reset_meta} <= {reset_meta, 1'b1};

  wire reset_n = scan_mode ? rst_core_n : reset_sync;

  always_ff @(posedge clk_core) begin
    sram_reset_n <= reset_n;
    logic_reset_n <= sram_reset_n;
  end

  // request level from the front end
  logic request_meta;
  logic request_seen;

  always_ff @(posedge clk_core) begin
    request_meta <= request;
    request_seen <= request_meta;
  end

  // output registers
  logic       beat_out;
  logic [3:0] pulse_out;

  assign m_axis_tvalid = reset_n & beat_out;
  assign trig_pulse = reset_n ? pulse_out : 4'd0;

  longint unsigned edge_number;

  // configuration
  logic [4:0]  shift_p;
  logic [4:0]  shift_v;
  logic [5:0]  lookahead_count;
  logic [16:0] amp_min;
  logic [16:0] amp_max;
  logic [13:0] offset_sin [4];
  logic [13:0] offset_cos [4];
  logic [15:0] gain [4];
  logic [15:0] phase_coefficient [4];
  logic [39:0] shadow_offset [4];
  logic        apply_pending;
  logic        preset_pending;

  // status and counters
  logic [11:0] status;
  logic [11:0] status_events;
  logic        early_next;
  logic        early_registered;
  logic [4:0]  out_next;
  logic [4:0]  out_registered;
  logic [15:0] early_count;
  logic [15:0] coast_limit;
  logic [15:0] coast_count;
  logic        coast_open;
  logic        coast_stop;
  logic        window_next;
  logic        window_registered;
  logic [31:0] timestamp;
  logic [47:0] snapshot_position;
  logic [23:0] snapshot_velocity;
  logic [3:0]  ready_count;
  logic        ready_flag;

  // sample sets in flight, keyed by the edge that took them
  sample_set_t sample_set [SLOTS];
  logic        any_accepted;
  longint unsigned last_accepted;

  // unwrap state
  logic [39:0] aligned [4];
  logic [39:0] active_offset [4];

  // filter and its copies
  logic [47:0] position;
  logic [23:0] velocity;
  logic [47:0] innovation;
  logic        innovation_valid;
  logic        filter_discontinuity;
  logic [47:0] broadcast_position;
  logic [23:0] broadcast_velocity;
  logic        broadcast_discontinuity;
  logic [47:0] band_position;
  logic [23:0] band_velocity;
  logic        band_discontinuity;
  logic [39:0] prediction;
  logic [47:0] lookahead;
  logic [47:0] lookahead_previous;
  logic        lookahead_discontinuity;

  // position stream
  logic        beat;
  logic [71:0] beat_data;

  // channels
  logic        enable [4];
  logic        start_half [4];
  logic        active_half [4];
  logic [1:0]  ready_bits [4];
  logic [15:0] hysteresis [4];
  logic [8:0]  table_address [4];
  logic [31:0] table_low_write [4];
  logic [31:0] table_high_read [4];
  logic [31:0] fire_count [4];
  logic [31:0] miss_count [4];
  logic [8:0]  fetch_pointer [4];
  logic        crossing [4];
  logic        end_pending [4];
  sram_op_t    queue [4][4];
  int          queue_length [4];
  head_flags_t head [4];
  logic [15:0] head_hysteresis [4];
  logic [47:0] reference [4];
  direction_t  last_direction [4];
  int          block_count [4];
  logic        take_reference [4];
  logic [63:0] table_memory [4][512];
  sram_op_t    table_input [4];
  sram_op_t    table_output [4];
  sram_op_t    table_capture [4];

  // records and pulses, scheduled by the edge that registers them
  logic        record_due [4][4];
  logic [63:0] record_scheduled [4][4];
  logic        pulse_due [4][4];
  logic [4:0]  pulse_code [4][4];
  logic [3:0]  pulse_length [4][4];
  logic        pulse [4];
  int          pulse_left [4];
  logic [4:0]  fine [4];

  // log
  logic [63:0] record [4];
  logic        record_valid [4];
  logic [63:0] fifo [8];
  int          fifo_count;
  logic [63:0] log_memory [512];
  logic [8:0]  log_write_pointer;
  logic [8:0]  log_read_pointer;
  logic [9:0]  log_count;
  logic [15:0] log_dropped;
  logic [31:0] log_high;
  sram_op_t    log_input;
  sram_op_t    log_output;
  sram_op_t    log_capture;

  // register access
  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_WAIT,
    ACCESS_SRAM,
    ACCESS_DONE
  } access_state_t;

  access_state_t access_state;
  logic          access_write;
  logic [1:0]    access_channel;
  logic          access_log;
  logic          access_abandoned;
  logic          access_ack;
  logic [31:0]   access_data;

  // work values of one edge
  logic        enable_before [4];
  logic        fetch_issue [4];
  logic        end_seen [4];
  logic        underrun [4];
  logic        retire [4];
  logic        fired [4];
  sram_op_t    table_request [4];
  sram_op_t    table_result [4];
  sram_op_t    log_request;
  sram_op_t    log_result;
  logic        log_read_now;
  logic        write_pending;

  initial begin
    for (int c = 0; c < 4; c++)
      for (int i = 0; i < 512; i++) table_memory[c][i] = 64'd0;
    for (int i = 0; i < 512; i++) log_memory[i] = 64'd0;
    edge_number = 0;
    access_data = 32'd0;
    clear_core();
  end

  // reset state

  task automatic clear_core();
    shift_p = 5'd4;
    shift_v = 5'd8;
    lookahead_count = 6'd0;
    amp_min = 17'd0;
    amp_max = 17'h1FFFF;
    for (int h = 0; h < 4; h++) begin
      offset_sin[h] = '0;
      offset_cos[h] = '0;
      gain[h] = 16'h8000;
      phase_coefficient[h] = '0;
      shadow_offset[h] = '0;
      aligned[h] = '0;
      active_offset[h] = '0;
    end
    apply_pending = 1'b0;
    preset_pending = 1'b0;

    status = '0;
    early_count = '0;
    coast_limit = 16'h1000;
    coast_count = '0;
    coast_open = 1'b0;
    coast_stop = 1'b0;
    window_next = 1'b0;
    window_registered = 1'b0;
    early_next = 1'b0;
    early_registered = 1'b0;
    out_next = '0;
    out_registered = '0;
    timestamp = '0;
    snapshot_position = '0;
    snapshot_velocity = '0;
    ready_count = '0;
    ready_flag = 1'b0;

    for (int s = 0; s < SLOTS; s++) sample_set[s] = '0;
    any_accepted = 1'b0;
    last_accepted = 0;

    position = '0;
    velocity = '0;
    innovation = '0;
    innovation_valid = 1'b0;
    filter_discontinuity = 1'b0;
    broadcast_position = '0;
    broadcast_velocity = '0;
    broadcast_discontinuity = 1'b0;
    band_position = '0;
    band_velocity = '0;
    band_discontinuity = 1'b0;
    prediction = '0;
    lookahead = '0;
    lookahead_previous = '0;
    lookahead_discontinuity = 1'b0;
    beat = 1'b0;
    beat_data = '0;

    for (int c = 0; c < 4; c++) begin
      enable[c] = 1'b0;
      start_half[c] = 1'b0;
      active_half[c] = 1'b0;
      ready_bits[c] = '0;
      hysteresis[c] = 16'd1;
      table_address[c] = '0;
      table_low_write[c] = '0;
      table_high_read[c] = '0;
      fire_count[c] = '0;
      miss_count[c] = '0;
      fetch_pointer[c] = '0;
      crossing[c] = 1'b0;
      end_pending[c] = 1'b0;
      queue_length[c] = 0;
      head[c] = '0;
      head_hysteresis[c] = 16'd1;
      reference[c] = '0;
      last_direction[c] = NO_DIRECTION;
      block_count[c] = 0;
      take_reference[c] = 1'b0;
      table_input[c] = '0;
      table_output[c] = '0;
      table_capture[c] = '0;
      for (int k = 0; k < 4; k++) begin
        queue[c][k] = '0;
        record_due[c][k] = 1'b0;
        record_scheduled[c][k] = '0;
        pulse_due[c][k] = 1'b0;
        pulse_code[c][k] = '0;
        pulse_length[c][k] = '0;
      end
      pulse[c] = 1'b0;
      pulse_left[c] = 0;
      fine[c] = '0;
      record[c] = '0;
      record_valid[c] = 1'b0;
    end

    for (int i = 0; i < 8; i++) fifo[i] = '0;
    fifo_count = 0;
    log_write_pointer = '0;
    log_read_pointer = '0;
    log_count = '0;
    log_dropped = '0;
    log_high = '0;
    log_input = '0;
    log_output = '0;
    log_capture = '0;

    access_state = ACCESS_IDLE;
    access_write = 1'b0;
    access_channel = '0;
    access_log = 1'b0;
    access_abandoned = 1'b0;
    access_ack = 1'b0;
  endtask

  // sram arrays act on their input registers at every edge, reset or not

  task automatic run_srams();
    for (int c = 0; c < 4; c++) sram_activity::accessed[c] = table_input[c].kind != SRAM_IDLE;
    sram_activity::accessed[4] = log_input.kind != SRAM_IDLE;
    for (int c = 0; c < 4; c++) begin
      table_result[c] = table_input[c];
      case (table_input[c].kind)
        SRAM_WRITE: table_memory[c][table_input[c].address] = table_input[c].data;
        SRAM_FETCH, SRAM_READ: table_result[c].data = table_memory[c][table_input[c].address];
        default: ;
      endcase
      if (table_input[c].kind == SRAM_WRITE) table_result[c].kind = SRAM_IDLE;
    end

    log_result = log_input;
    case (log_input.kind)
      SRAM_WRITE: log_memory[log_input.address] = log_input.data;
      SRAM_READ: log_result.data = log_memory[log_input.address];
      default: ;
    endcase
    if (log_input.kind == SRAM_WRITE) log_result.kind = SRAM_IDLE;
  endtask

  // register map

  function automatic logic [31:0] read_register(input logic [15:0] address);
    logic [1:0] c;
    logic [1:0] h;
    c = address[7:6];
    h = address[6:5];
    if (address[1:0] != 2'd0) return 32'd0;

    if (address[15:8] == 8'h00) begin
      case (address[7:0])
        8'h00: return 32'h50435403;
        8'h04: return {10'd0, lookahead_count, 3'd0, shift_v, 3'd0, shift_p};
        8'h08: return {15'd0, amp_min};
        8'h0C: return {15'd0, amp_max};
        8'h14: return {20'd0, status};
        8'h18: return {16'd0, early_count};
        8'h1C: return timestamp;
        8'h20: return broadcast_position[31:0];
        8'h24: return {16'd0, snapshot_position[47:32]};
        8'h28: return 32'(signed'(snapshot_velocity));
        8'h2C: return {16'd0, coast_limit};
        default: return 32'd0;
      endcase
    end

    if (address[15:8] == 8'h01 && address[7] == 1'b0) begin
      case (address[4:0])
        5'h00: return {18'd0, offset_sin[h]};
        5'h04: return {18'd0, offset_cos[h]};
        5'h08: return {16'd0, gain[h]};
        5'h0C: return {16'd0, phase_coefficient[h]};
        5'h10: return shadow_offset[h][31:0];
        5'h14: return {24'd0, shadow_offset[h][39:32]};
        default: return 32'd0;
      endcase
    end

    if (address[15:8] == 8'h02) begin
      case (address[5:0])
        6'h00: return {30'd0, start_half[c], enable[c]};
        6'h04: return {30'd0, ready_bits[c]};
        6'h08: return {31'd0, active_half[c]};
        6'h0C: return {16'd0, hysteresis[c]};
        6'h10: return {23'd0, table_address[c]};
        6'h18: return table_high_read[c];
        6'h1C: return fire_count[c];
        6'h20: return miss_count[c];
        default: return 32'd0;
      endcase
    end

    if (address[15:4] == 12'h030) begin
      case (address[3:0])
        4'h0: return {22'd0, log_count};
        4'h8: return log_high;
        4'hC: return {16'd0, log_dropped};
        default: return 32'd0;
      endcase
    end

    return 32'd0;
  endfunction

  function automatic logic is_table_data(input logic [15:0] address, input logic high);
    return address[15:8] == 8'h02 && address[5:0] == (high ? 6'h18 : 6'h14);
  endfunction

  function automatic logic is_log_data(input logic [15:0] address);
    return address == 16'h0304;
  endfunction

  localparam int EARLY = 0;
  localparam int ALL_OUT = 1;
  localparam int LOG_LOST = 2;
  localparam int COAST = 3;
  localparam int UNDERRUN = 4;
  localparam int HEAD_OUT = 8;

  task automatic raise_status(input int bit_index);
    status[bit_index] = 1'b1;
    status_events[bit_index] = 1'b1;
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [1:0] c;
    logic [1:0] h;
    c = address[7:6];
    h = address[6:5];
    if (address[1:0] != 2'd0) return;

    if (address[15:8] == 8'h00) begin
      case (address[7:0])
        8'h04: begin
          shift_p = data[4:0];
          shift_v = data[12:8];
          lookahead_count = data[21:16];
        end
        8'h08: amp_min = data[16:0];
        8'h0C: amp_max = data[16:0];
        8'h10: begin
          if (data[0]) apply_pending = 1'b1;
          if (data[1]) preset_pending = 1'b1;
        end
        8'h14: status &= ~(data[11:0] & ~status_events);
        8'h18: early_count = '0;
        8'h2C: coast_limit = data[15:0];
        default: ;
      endcase
    end

    if (address[15:8] == 8'h01 && address[7] == 1'b0) begin
      case (address[4:0])
        5'h00: offset_sin[h] = data[13:0];
        5'h04: offset_cos[h] = data[13:0];
        5'h08: gain[h] = data[15:0];
        5'h0C: phase_coefficient[h] = data[15:0];
        5'h10: shadow_offset[h][31:0] = data;
        5'h14: shadow_offset[h][39:32] = data[7:0];
        default: ;
      endcase
    end

    if (address[15:8] == 8'h02) begin
      case (address[5:0])
        6'h00: write_control(int'(c), data[0], data[1]);
        6'h04: ready_bits[c] |= data[1:0];
        6'h0C: hysteresis[c] = data[15:0];
        6'h10: table_address[c] = data[8:0];
        6'h14: table_low_write[c] = data;
        6'h1C: fire_count[c] = '0;
        6'h20: miss_count[c] = '0;
        default: ;
      endcase
    end

    if (address == 16'h030C) log_dropped = '0;
  endtask

  task automatic drop_fetches(input int c);
    queue_length[c] = 0;
    if (table_input[c].kind == SRAM_FETCH) table_input[c].kind = SRAM_IDLE;
    if (table_output[c].kind == SRAM_FETCH) table_output[c].kind = SRAM_IDLE;
    if (table_capture[c].kind == SRAM_FETCH) table_capture[c].kind = SRAM_IDLE;
  endtask

  // an enable is judged against the bit as registered before the edge, so a write of ENABLE that meets an underrun
  // keeps the channel running without a restart. The block after a fire runs on across a new enable, so that pulses
  // never merge at the pin.
  task automatic write_control(input int c, input logic new_enable, input logic new_start_half);
    start_half[c] = new_start_half;
    if (new_enable && !enable_before[c]) begin
      enable[c] = 1'b1;
      drop_fetches(c);
      active_half[c] = new_start_half;
      last_direction[c] = NO_DIRECTION;
      fetch_pointer[c] = {new_start_half, 8'd0};
      crossing[c] = 1'b0;
      end_pending[c] = 1'b0;
      take_reference[c] = 1'b1;
    end else if (!new_enable) begin
      enable[c] = 1'b0;
      take_reference[c] = 1'b0;
      drop_fetches(c);
    end else begin
      enable[c] = 1'b1;
    end
  endtask

  // fetch plan of one cycle

  function automatic int fetches_in_flight(input int c);
    return int'(table_input[c].kind == SRAM_FETCH) + int'(table_output[c].kind == SRAM_FETCH)
         + int'(table_capture[c].kind == SRAM_FETCH);
  endfunction

  // the end of a half is known only once its entry is in the capture register, so the read of entry 0 of the other
  // half goes out in that cycle at the earliest
  task automatic plan_fetch(input int c);
    logic paused;
    logic [8:0] next_read;
    int in_flight;
    in_flight = fetches_in_flight(c);
    end_seen[c] = table_capture[c].kind == SRAM_FETCH
               && (table_capture[c].data[42] || table_capture[c].address[7:0] == 8'd255);
    next_read = end_seen[c] ? {~table_capture[c].address[8], 8'd0} : fetch_pointer[c];
    paused = (end_seen[c] || crossing[c]) && !ready_bits[c][next_read[8]];
    fetch_issue[c] = enable[c] && !paused && (end_seen[c] || !end_pending[c])
                  && queue_length[c] - int'(retire[c]) + in_flight < 4;
    underrun[c] = enable[c] && paused && queue_length[c] == 0 && in_flight == 0;
  endtask

  // register access, core side

  task automatic try_table();
    int c;
    c = int'(access_channel);
    if (fetch_issue[c]) begin
      access_state = ACCESS_WAIT;
      return;
    end
    if (access_write) begin
      table_request[c] = '{kind: SRAM_WRITE, discard: 1'b0, address: table_address[c],
                           data: {request_data, table_low_write[c]}};
      table_address[c] = table_address[c] + 9'd1;
      access_ack = 1'b1;
      access_state = ACCESS_DONE;
    end else begin
      table_request[c] = '{kind: SRAM_READ, discard: 1'b0, address: table_address[c], data: 64'd0};
      access_log = 1'b0;
      access_abandoned = 1'b0;
      access_state = ACCESS_SRAM;
    end
  endtask

  task automatic start_access();
    logic [15:0] address;
    address = request_address;
    access_write = request_write;
    access_channel = address[7:6];

    if (is_table_data(address, request_write)) begin
      try_table();
      return;
    end

    if (!request_write && is_log_data(address)) begin
      if (log_count != 10'd0) begin
        log_read_now = 1'b1;
        log_request = '{kind: SRAM_READ, discard: 1'b0, address: log_read_pointer, data: 64'd0};
        log_read_pointer = log_read_pointer + 9'd1;
        log_count = log_count - 10'd1;
        access_log = 1'b1;
        access_abandoned = 1'b0;
        access_state = ACCESS_SRAM;
      end else begin
        access_data = 32'd0;
        access_ack = 1'b1;
        access_state = ACCESS_DONE;
      end
      return;
    end

    if (request_write) begin
      write_pending = 1'b1;
    end else begin
      access_data = read_register(address);
      if (address == 16'h0020) begin
        snapshot_position = broadcast_position;
        snapshot_velocity = broadcast_velocity;
      end
      if (is_table_data(address, 1'b1)) table_address[access_channel] = table_address[access_channel] + 9'd1;
    end
    access_ack = 1'b1;
    access_state = ACCESS_DONE;
  endtask

  task automatic serve_access();
    sram_op_t returned;
    case (access_state)
      ACCESS_IDLE:
        if (request_seen && ready_flag) start_access();
      ACCESS_WAIT:
        if (!request_seen) access_state = ACCESS_IDLE;
        else try_table();
      ACCESS_SRAM: begin
        if (!request_seen) access_abandoned = 1'b1;
        returned = access_log ? log_capture : table_capture[access_channel];
        if (returned.kind == SRAM_READ) begin
          if (access_log) log_high = returned.data[63:32];
          else table_high_read[access_channel] = returned.data[63:32];
          if (access_abandoned) begin
            access_state = ACCESS_IDLE;
          end else begin
            access_data = returned.data[31:0];
            access_ack = 1'b1;
            access_state = ACCESS_DONE;
          end
        end
      end
      ACCESS_DONE:
        if (!request_seen) begin
          access_ack = 1'b0;
          access_state = ACCESS_IDLE;
        end
    endcase
  endtask

  // trigger channel decision of one cycle

  task automatic compare_channel(input int c, input logic [47:0] cur, input logic [47:0] prev,
                                 input logic discontinuity);
    decision_t decision;
    logic blocked;
    logic [3:0] width;
    int slot;

    blocked = block_count[c] > 0;
    if (blocked) block_count[c]--;
    retire[c] = 1'b0;
    if (!enable[c]) return;

    if (take_reference[c]) begin
      reference[c] = cur;
      take_reference[c] = 1'b0;
    end

    if (discontinuity) begin
      reference[c] = cur;
      head[c].first = 1'b1;
      return;
    end

    if (queue_length[c] == 0) return;

    decision = compare_head(queue[c][0].data, head[c], cur, prev, reference[c], last_direction[c], head_hysteresis[c],
                            blocked);
    head[c] = decision.flags;
    if (!decision.retire) return;

    retire[c] = 1'b1;
    if (decision.hit) reference[c] = prev;
    last_direction[c] = decision.falling ? FALLING : RISING;

    // while coasting every retirement counts as missed and writes no record, and no block starts
    if (coast_stop) decision.fire = 1'b0;
    if (!coast_stop) begin
      slot = int'((edge_number + 64'(RECORD_DELAY)) % 64'd4);
      record_due[c][slot] = 1'b1;
      record_scheduled[c][slot] = log_record(timestamp, 2'(c), queue[c][0].address, decision.code, !decision.fire,
                                             decision.falling);
    end

    if (decision.fire) begin
      width = pulse_width(queue[c][0].data);
      block_count[c] = (int'(width) + 1 > 4 ? int'(width) + 1 : 4) - 1;
      slot = int'((edge_number + 64'(PULSE_DELAY)) % 64'd4);
      pulse_due[c][slot] = 1'b1;
      pulse_code[c][slot] = decision.code;
      pulse_length[c][slot] = width;
    end
    fired[c] = decision.fire;
  endtask

  // fifo and log sram

  task automatic step_log();
    int free;
    free = 8 - fifo_count;

    if (!log_read_now && fifo_count > 0 && log_count < 10'd512) begin
      log_request = '{kind: SRAM_WRITE, discard: 1'b0, address: log_write_pointer, data: fifo[0]};
      for (int i = 0; i < 7; i++) fifo[i] = fifo[i + 1];
      fifo_count--;
      log_write_pointer = log_write_pointer + 9'd1;
      log_count = log_count + 10'd1;
    end

    for (int c = 0; c < 4; c++) begin
      if (!record_valid[c]) continue;
      if (free > 0) begin
        fifo[fifo_count] = record[c];
        fifo_count++;
        free--;
      end else begin
        if (log_dropped != 16'hFFFF) log_dropped++;
        raise_status(LOG_LOST);
      end
    end

    log_capture = log_output;
    log_output = log_result;
    log_input = log_request;
  endtask

  // table sram pipeline and queue

  task automatic step_table(input int c);
    sram_op_t arriving;
    int queued;

    arriving = table_capture[c];
    table_capture[c] = table_output[c];
    table_output[c] = table_result[c];

    // reads issued after the entry that ends the half are still counted in flight, and are dropped as they return
    if (end_seen[c] && table_output[c].kind == SRAM_FETCH) table_output[c].discard = 1'b1;
    if (table_capture[c].kind == SRAM_FETCH && (table_capture[c].discard || end_seen[c])) table_capture[c] = '0;

    if (end_seen[c]) begin
      fetch_pointer[c] = {~arriving.address[8], 8'd0};
      crossing[c] = 1'b1;
      end_pending[c] = 1'b0;
    end

    table_input[c] = table_request[c];
    if (fetch_issue[c]) begin
      table_input[c] = '{kind: SRAM_FETCH, discard: 1'b0, address: fetch_pointer[c], data: 64'd0};
      if (crossing[c]) begin
        active_half[c] = fetch_pointer[c][8];
        ready_bits[c][~fetch_pointer[c][8]] = 1'b0;
        crossing[c] = 1'b0;
      end
      if (fetch_pointer[c][7:0] == 8'd255) end_pending[c] = 1'b1;
      else fetch_pointer[c] = fetch_pointer[c] + 9'd1;
    end

    if (underrun[c]) begin
      raise_status(UNDERRUN + c);
      enable[c] = 1'b0;
    end

    // queue
    queued = queue_length[c];
    if (retire[c]) begin
      for (int k = 0; k < 3; k++) queue[c][k] = queue[c][k + 1];
      queue_length[c]--;
    end
    if (arriving.kind == SRAM_FETCH) begin
      queue[c][queue_length[c]] = arriving;
      queue_length[c]++;
    end
    if ((retire[c] && queue_length[c] > 0) || (queued == 0 && queue_length[c] > 0)) begin
      head[c] = '0;
      head[c].first = 1'b1;
      head_hysteresis[c] = hysteresis[c];
    end
  endtask

  task automatic step_pulse(input int c);
    int slot;
    slot = int'(edge_number % 64'd4);
    record_valid[c] = record_due[c][slot];
    record[c] = record_scheduled[c][slot];
    record_due[c][slot] = 1'b0;
    if (pulse_due[c][slot]) begin
      pulse_due[c][slot] = 1'b0;
      pulse[c] = 1'b1;
      pulse_left[c] = int'(pulse_length[c][slot]);
      fine[c] = pulse_code[c][slot];
    end else if (pulse_left[c] > 0) begin
      pulse_left[c]--;
      pulse[c] = pulse_left[c] > 0;
    end
  endtask

  // sample sets

  function automatic int slot_of(input int edges_ago);
    return int'((edge_number - 64'(edges_ago)) % 64'(SLOTS));
  endfunction

  function automatic logic set_at(input int edges_ago);
    int s;
    s = slot_of(edges_ago);
    return sample_set[s].valid && sample_set[s].edge_number == edge_number - longint'(edges_ago);
  endfunction

  task automatic run_lanes();
    int s;
    int entry;
    logic [13:0] sine;
    logic [13:0] cosine;
    logic [32:0] result;

    for (int h = 0; h < 4; h++) begin
      entry = 1 + h / LANES;

      if (set_at(entry + 1)) begin
        s = slot_of(entry + 1);
        sine = sample_set[s].data[28 * h +: 14];
        cosine = sample_set[s].data[28 * h + 14 +: 14];
        sample_set[s].sine[h] = remove_offset(sine, offset_sin[h]);
        sample_set[s].cosine[h] = remove_offset(cosine, offset_cos[h]);
      end

      if (set_at(entry + 2)) begin
        s = slot_of(entry + 2);
        result = cordic(correct_vector(sample_set[s].cosine[h], sample_set[s].sine[h], gain[h], phase_coefficient[h]),
                        sample_set[s].sine[h]);
        sample_set[s].phase[h] = result[15:0];
        sample_set[s].magnitude[h] = result[32:16];
      end
    end
  endtask

  task automatic run_unwrap();
    int s;
    logic apply;
    logic [39:0] N [4];
    logic [39:0] R;
    logic found;

    if (!set_at(UNWRAP_EDGE)) return;
    s = slot_of(UNWRAP_EDGE);
    apply = apply_pending;
    sample_set[s].preset = preset_pending;
    apply_pending = 1'b0;
    preset_pending = 1'b0;

    found = 1'b0;
    R = prediction;
    for (int h = 0; h < 4; h++) begin
      sample_set[s].in_window[h] = amp_min <= sample_set[s].magnitude[h] && sample_set[s].magnitude[h] <= amp_max;
      N[h] = unwrap(sample_set[s].phase[h], active_offset[h], aligned[h], shadow_offset[h], apply);
      sample_set[s].position[h] = N[h];
      if (sample_set[s].in_window[h] && !found) begin
        R = N[h];
        found = 1'b1;
      end
    end

    for (int h = 0; h < 4; h++) begin
      aligned[h] = sample_set[s].in_window[h] ? N[h] : R;
      if (apply) active_offset[h] = shadow_offset[h];
    end
    sample_set[s].all_out = !found;
    window_next = found;
    for (int h = 0; h < 4; h++) out_next[h] = !sample_set[s].in_window[h];
    out_next[4] = !found;
  endtask

  task automatic run_fusion();
    int s;
    logic [3:0][39:0] value;
    if (!set_at(FUSION_EDGE)) return;
    s = slot_of(FUSION_EDGE);
    for (int h = 0; h < 4; h++) value[h] = sample_set[s].in_window[h] ? sample_set[s].position[h] : prediction;
    sample_set[s].fused = fuse(value);
  endtask

  task automatic run_filter();
    int s;
    logic [47:0] next_position;
    logic [23:0] next_velocity;
    logic [47:0] fused;
    logic [47:0] velocity_step;

    velocity_step = innovation_valid ? shift_innovation(innovation, shift_v) : 48'd0;
    next_position = position + widen(velocity) + (innovation_valid ? shift_innovation(innovation, shift_p) : 48'd0);
    next_velocity = velocity + velocity_step[23:0];
    filter_discontinuity = 1'b0;

    if (!set_at(INNOVATION_EDGE)) begin
      innovation_valid = 1'b0;
      position = next_position;
      velocity = next_velocity;
      return;
    end

    s = slot_of(INNOVATION_EDGE);
    fused = {sample_set[s].fused, 8'd0};
    if (sample_set[s].preset) begin
      position = fused;
      velocity = '0;
      innovation_valid = 1'b0;
      filter_discontinuity = 1'b1;
    end else begin
      innovation = sample_set[s].all_out ? 48'd0 : fused - next_position;
      innovation_valid = 1'b1;
      position = next_position;
      velocity = next_velocity;
    end
  endtask

  // every stage reads the value its source held before this edge, so the path runs from the output backwards
  task automatic run_position_path();
    beat = set_at(BEAT_EDGE);
    if (beat) beat_data = {band_velocity, band_position};

    lookahead_previous = lookahead;
    lookahead = look_ahead(band_position, band_velocity, lookahead_count);
    lookahead_discontinuity = band_discontinuity;

    band_position = broadcast_position;
    band_velocity = broadcast_velocity;
    band_discontinuity = broadcast_discontinuity;

    run_unwrap();
    run_fusion();
    prediction = predict(broadcast_position, broadcast_velocity);

    broadcast_position = position;
    broadcast_velocity = velocity;
    broadcast_discontinuity = filter_discontinuity;

    run_filter();
  endtask

  task automatic accept_set();
    int s;
    if (!s_axis_tvalid || !reset_n) return;
    if (any_accepted && edge_number - last_accepted < longint'(D)) begin
      early_next = 1'b1;
      return;
    end
    s = slot_of(0);
    sample_set[s] = '0;
    sample_set[s].valid = 1'b1;
    sample_set[s].edge_number = edge_number;
    sample_set[s].data = s_axis_tdata;
    any_accepted = 1'b1;
    last_accepted = edge_number;
  endtask

  // one edge out of reset

  task automatic step_core();
    logic [47:0] cur;
    logic [47:0] prev;
    logic discontinuity;

    cur = lookahead;
    prev = lookahead_previous;
    discontinuity = lookahead_discontinuity;

    write_pending = 1'b0;
    status_events = '0;
    coast_stop = status[COAST];
    log_read_now = 1'b0;
    log_request = '0;
    for (int c = 0; c < 4; c++) begin
      enable_before[c] = enable[c];
      table_request[c] = '0;
    end

    // a head that retires in this cycle frees its place for a read in the same cycle
    for (int c = 0; c < 4; c++) begin
      compare_channel(c, cur, prev, discontinuity);
      plan_fetch(c);
    end

    // the core completes no access from the second edge of a reset, and a read sees the counts before this edge
    if (sram_reset_n) serve_access();

    // an early set and the window flags of a set reach STATUS and EARLY_COUNT one edge after they are registered
    if (early_registered) begin
      if (early_count != 16'hFFFF) early_count++;
      raise_status(EARLY);
    end
    for (int h = 0; h < 4; h++) if (out_registered[h]) raise_status(HEAD_OUT + h);
    if (out_registered[4]) raise_status(ALL_OUT);
    early_next = 1'b0;
    out_next = '0;

    // coast count, judged against the limit held before this edge. After a reset nothing sets COAST until the first
    // set with a head in its window has cleared the count.
    if (window_registered) begin
      coast_count = '0;
      coast_open = 1'b1;
    end else if (coast_count != 16'hFFFF) begin
      coast_count++;
    end
    if (coast_open && coast_limit != 16'd0 && coast_count >= coast_limit) raise_status(COAST);
    window_next = 1'b0;

    for (int c = 0; c < 4; c++) begin
      if (retire[c] && fired[c]) fire_count[c]++;
      if (retire[c] && !fired[c]) miss_count[c]++;
    end
    step_log();
    for (int c = 0; c < 4; c++) begin
      step_table(c);
      step_pulse(c);
    end

    run_position_path();
    run_lanes();
    accept_set();

    timestamp++;
    if (ready_count != 4'd15) ready_count++;
    else ready_flag = 1'b1;

    early_registered = early_next;
    out_registered = out_next;
    window_registered = window_next;

    // a register write acts last, so it wins over any change the block makes at the same edge
    if (write_pending) write_register(request_address, request_data);
  endtask

  always @(posedge clk_core) begin
    edge_number++;
    run_srams();
    if (!logic_reset_n) begin
      clear_core();
    end else begin
      step_core();
    end
    if (!sram_reset_n) begin
      for (int c = 0; c < 4; c++) table_input[c] = '0;
      log_input = '0;
    end

    beat_out <= reset_n && beat;
    m_axis_tdata <= beat_data;
    for (int c = 0; c < 4; c++) begin
      pulse_out[c] <= reset_n && pulse[c];
      trig_fine[5 * c +: 5] <= fine[c];
    end
    acknowledge <= access_ack;
    acknowledge_data <= access_data;
    core_ready <= ready_flag;
  end

endmodule
