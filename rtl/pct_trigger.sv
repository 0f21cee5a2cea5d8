`default_nettype none

module pct_trigger #(
  parameter int CHANNEL = 0
) (
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic        core_srst,
  input  logic        core_srst_sram,
  input  logic        scan_en,
  input  logic [47:0] lookahead_position,
  input  logic [47:0] lookahead_previous,
  input  logic        lookahead_jump,
  input  logic        coast_stop,
  input  logic        bus_write,
  input  logic [5:0]  bus_offset,
  input  logic [31:0] bus_wdata,
  input  logic        channel_request,
  output logic        channel_ready,
  output logic [31:0] channel_rdata,
  output logic        trig_pulse,
  output logic [4:0]  trig_fine,
  output logic        record_valid,
  output logic [17:0] record,
  output logic        underrun
);

  localparam logic [5:0] CONTROL_OFFSET = 6'h00;
  localparam logic [5:0] READY_OFFSET = 6'h04;
  localparam logic [5:0] STATUS_OFFSET = 6'h08;
  localparam logic [5:0] HYSTERESIS_OFFSET = 6'h0C;
  localparam logic [5:0] TABLE_ADDRESS_OFFSET = 6'h10;
  localparam logic [5:0] TABLE_LOW_OFFSET = 6'h14;
  localparam logic [5:0] TABLE_HIGH_OFFSET = 6'h18;
  localparam logic [5:0] FIRE_COUNT_OFFSET = 6'h1C;
  localparam logic [5:0] MISS_COUNT_OFFSET = 6'h20;

  typedef struct packed {
    logic        opens_half;
    logic [3:0]  width;
    logic [1:0]  direction;
    logic [39:0] target;
  } queue_entry_t;

  // register bus
  logic              register_write;
  logic              control_write;
  logic              ready_write;
  logic              hysteresis_write;
  logic              table_address_write;
  logic              table_low_write;
  logic              table_high_read;
  logic              fire_count_write;
  logic              miss_count_write;
  logic              table_write_selected;
  logic              table_read_selected;
  logic              table_request;
  logic              table_busy;
  logic              table_take;
  logic              table_write_take;
  logic              table_read_take;

  // control and configuration
  logic              enable;
  logic              start_half;
  logic              active_half;
  logic [1:0]        half_ready;
  logic [1:0]        ready_set;
  logic [1:0]        ready_clear;
  logic              enable_start;
  logic              restart;
  logic              starting;
  logic              hysteresis_clk;
  logic              table_address_clk;
  logic              table_low_clk;
  logic              table_high_clk;
  logic [15:0]       hysteresis;
  logic [15:0]       hysteresis_units;
  logic [8:0]        table_address;
  logic [31:0]       table_low;
  logic [31:0]       table_high;

  // fetch and table SRAM
  logic [2:0]        fetch_count;
  logic              fetch_room;
  logic              fetch_full;
  logic              fetch_allowed;
  logic              half_end;
  logic              crossing_due;
  logic              fetch_paused;
  logic              fetch_issue;
  logic              cross_issue;
  logic [8:0]        fetch_address;
  logic [7:0]        fetch_entry;
  logic              fetch_hold;
  logic              fetch_crossing;
  logic              entry_clk;
  logic              sram_access;
  logic              sram_clk;
  logic              address_clk;
  logic              capture_clk;
  logic              sram_enable;
  logic              sram_write;
  logic              sram_read;
  logic [8:0]        sram_address;
  logic [63:0]       sram_read_data;
  logic              fetch_issued;
  logic              fetch_reading;
  logic              fetch_captured;
  logic              issued_opens;
  logic              issued_ends;
  logic              reading_opens;
  logic              reading_ends;
  logic              reading_cancelled;
  logic              captured_opens;
  logic              captured_ends;
  logic              table_issued;
  logic              table_reading;
  logic              table_captured;
  logic [63:0]       captured_entry;

  // queue
  queue_entry_t      arriving;
  queue_entry_t      candidate;
  queue_entry_t      waiting [0:2];
  logic [2:0]        slot_clk;
  logic [2:0]        waiting_first;
  logic [2:0]        waiting_free;
  logic [1:0]        waiting_count;
  logic              waiting_push;
  logic              waiting_pop;
  logic              head_open;
  logic              head_load;
  logic              head_clk;
  logic              head_valid;
  logic [39:0]       head_target;
  logic [39:0]       head_lower;
  logic [39:0]       head_upper;
  logic [1:0]        head_direction;
  logic [3:0]        head_width;
  logic [8:0]        head_index;

  // head decision
  logic              head_new;
  logic              armed_rise;
  logic              armed_fall;
  logic              pending_rise;
  logic              pending_fall;
  logic              next_armed_rise;
  logic              next_armed_fall;
  logic              next_pending_rise;
  logic              next_pending_fall;
  logic              last_rising;
  logic              last_falling;
  logic              reference_clk;
  logic              reference_restart;
  logic              reference_load;
  logic [47:0]       current;
  logic [47:0]       previous;
  logic [39:0]       reference;
  logic              reference_fraction;
  logic [39:0]       current_whole;
  logic              current_fraction;
  logic [39:0]       previous_whole;
  logic              previous_fraction;
  logic              rise_allowed;
  logic              fall_allowed;
  logic              current_below;
  logic              current_level;
  logic              current_above;
  logic              previous_below;
  logic              previous_level;
  logic              previous_above;
  logic              reference_below;
  logic              reference_level;
  logic              reference_above;
  logic              current_at_lower;
  logic              current_at_upper;
  logic              previous_at_lower;
  logic              previous_at_upper;
  logic              rise_crossing;
  logic              fall_crossing;
  logic              passed_rise;
  logic              passed_fall;
  logic              hit_armed_rise;
  logic              hit_armed_fall;
  logic              hit_rise;
  logic              hit_fall;
  logic              hit;
  logic              overshoot_rise;
  logic              overshoot_fall;
  logic              decide;
  logic              retire;
  logic              retire_falling;
  logic              fire;
  logic              missed;
  logic              blocked;

  // counters, divider, record and pulse
  logic              fire_count_clk;
  logic              miss_count_clk;
  logic [31:0]       fire_count;
  logic [31:0]       miss_count;
  logic              block_clk;
  logic [3:0]        block_count;
  logic [4:0]        fine_code;
  logic              decided_fire;
  logic              decided_record;
  logic [3:0]        decided_width;
  logic [8:0]        decided_index;
  logic              decided_missed;
  logic              decided_falling;
  logic              divided_fire;
  logic              divided_record;
  logic [8:0]        divided_index;
  logic              divided_missed;
  logic              divided_falling;
  logic              coded_fire;
  logic              index_clk;
  logic              width_clk;
  logic              decided_clk;
  logic              divided_clk;
  logic              record_clk;
  logic [8:0]        record_index;
  logic [4:0]        record_code;
  logic              record_missed;
  logic              record_falling;
  logic              pulse_clk;
  logic [3:0]        pulse_remaining;

  // register decode
  assign register_write = channel_request & bus_write;
  assign control_write = register_write & (bus_offset == CONTROL_OFFSET);
  assign ready_write = register_write & (bus_offset == READY_OFFSET);
  assign hysteresis_write = register_write & (bus_offset == HYSTERESIS_OFFSET);
  assign table_address_write = register_write & (bus_offset == TABLE_ADDRESS_OFFSET);
  assign table_low_write = register_write & (bus_offset == TABLE_LOW_OFFSET);
  assign fire_count_write = register_write & (bus_offset == FIRE_COUNT_OFFSET);
  assign miss_count_write = register_write & (bus_offset == MISS_COUNT_OFFSET);
  assign table_high_read = channel_request & !bus_write & (bus_offset == TABLE_HIGH_OFFSET);

  // table access against the fetch
  assign table_write_selected = bus_write & (bus_offset == TABLE_HIGH_OFFSET);
  assign table_read_selected = !bus_write & (bus_offset == TABLE_LOW_OFFSET);
  assign table_request = channel_request & (table_write_selected | table_read_selected);
  assign table_busy = table_issued | table_reading | table_captured;
  assign table_take = table_request & !table_busy & !fetch_issue;
  assign table_write_take = table_take & bus_write;
  assign table_read_take = table_take & !bus_write;

  always_comb begin
    if (table_write_selected) begin
      channel_ready = channel_request & table_take;
    end else if (table_read_selected) begin
      channel_ready = channel_request & table_captured;
    end else begin
      channel_ready = channel_request;
    end
  end

  always_comb begin
    case (bus_offset)
      CONTROL_OFFSET: channel_rdata = {30'd0, start_half, enable};
      READY_OFFSET: channel_rdata = {30'd0, half_ready};
      STATUS_OFFSET: channel_rdata = {31'd0, active_half};
      HYSTERESIS_OFFSET: channel_rdata = {16'd0, hysteresis};
      TABLE_ADDRESS_OFFSET: channel_rdata = {23'd0, table_address};
      TABLE_LOW_OFFSET: channel_rdata = captured_entry[31:0];
      TABLE_HIGH_OFFSET: channel_rdata = table_high;
      FIRE_COUNT_OFFSET: channel_rdata = fire_count;
      MISS_COUNT_OFFSET: channel_rdata = miss_count;
      default: channel_rdata = 32'd0;
    endcase
  end

  // enable and halves
  assign enable_start = control_write & bus_wdata[0] & !enable;
  assign restart = control_write & (bus_wdata[0] != enable);

  always_ff @(posedge clk) begin
    if (core_srst) begin
      enable <= 1'b0;
      start_half <= 1'b0;
    end else if (control_write) begin
      enable <= bus_wdata[0];
      start_half <= bus_wdata[1];
    end else if (underrun) begin
      enable <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (core_srst) begin
      starting <= 1'b0;
    end else begin
      starting <= enable_start;
    end
  end

  // a ready bit written at the edge that crosses out of its half stays set
  assign ready_set = ready_write ? bus_wdata[1:0] : 2'b00;
  assign ready_clear = cross_issue ? {active_half, !active_half} : 2'b00;

  always_ff @(posedge clk) begin
    if (core_srst) begin
      active_half <= 1'b0;
      half_ready <= 2'b00;
    end else begin
      if (enable_start) begin
        active_half <= bus_wdata[1];
      end else if (cross_issue) begin
        active_half <= !active_half;
      end
      half_ready <= ready_set | (half_ready & ~ready_clear);
    end
  end

  // configuration registers
  pct_clock_gate u_hysteresis_gate (
    .clk         (clk),
    .enable      (hysteresis_write | core_srst),
    .test_enable (scan_en),
    .gated_clk   (hysteresis_clk)
  );

  always_ff @(posedge hysteresis_clk) begin
    if (core_srst) begin
      hysteresis <= 16'd1;
    end else begin
      hysteresis <= bus_wdata[15:0];
    end
  end

  pct_clock_gate u_table_address_gate (
    .clk         (clk),
    .enable      (table_address_write | table_write_take | table_high_read | core_srst),
    .test_enable (scan_en),
    .gated_clk   (table_address_clk)
  );

  always_ff @(posedge table_address_clk) begin
    if (core_srst) begin
      table_address <= 9'd0;
    end else if (table_address_write) begin
      table_address <= bus_wdata[8:0];
    end else begin
      table_address <= table_address + 9'd1;
    end
  end

  pct_clock_gate u_table_low_gate (
    .clk         (clk),
    .enable      (table_low_write | core_srst),
    .test_enable (scan_en),
    .gated_clk   (table_low_clk)
  );

  always_ff @(posedge table_low_clk) begin
    if (core_srst) begin
      table_low <= 32'd0;
    end else begin
      table_low <= bus_wdata;
    end
  end

  pct_clock_gate u_table_high_gate (
    .clk         (clk),
    .enable      (table_captured | core_srst),
    .test_enable (scan_en),
    .gated_clk   (table_high_clk)
  );

  always_ff @(posedge table_high_clk) begin
    if (core_srst) begin
      table_high <= 32'd0;
    end else begin
      table_high <= captured_entry[63:32];
    end
  end

  assign hysteresis_units = {hysteresis[15:1], hysteresis[0] | (hysteresis == 16'd0)};

  // fetch
  assign fetch_count = 3'(head_valid) + 3'(waiting_count) + 3'(fetch_issued) + 3'(fetch_reading) + 3'(fetch_captured);
  assign half_end = fetch_captured & (captured_entry[42] | captured_ends);
  assign crossing_due = half_end | fetch_crossing;
  assign fetch_paused = crossing_due & !half_ready[!active_half];
  assign fetch_allowed = enable & !fetch_paused & (crossing_due | !fetch_hold);
  assign fetch_room = fetch_count < 3'd4;
  assign fetch_full = fetch_count == 3'd4;

  // a full queue still issues in a cycle in which its head retires. retire is the latest signal of the channel,
  // so it gates only the full case
  assign fetch_issue = fetch_allowed & (fetch_room | (fetch_full & retire));
  assign cross_issue = fetch_issue & crossing_due;
  assign fetch_address = crossing_due ? {!active_half, 8'd0} : {active_half, fetch_entry};
  assign underrun = enable & fetch_paused & (fetch_count == 3'd0);

  // after entry 255 the fetch waits for it to return, as it does for a LAST entry
  always_ff @(posedge clk) begin
    if (core_srst | restart) begin
      fetch_hold <= 1'b0;
      fetch_crossing <= 1'b0;
    end else begin
      fetch_crossing <= crossing_due & !fetch_issue;
      if (fetch_issue) begin
        fetch_hold <= &fetch_address[7:0];
      end
    end
  end

  pct_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (fetch_issue | enable_start),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    if (enable_start) begin
      fetch_entry <= 8'd0;
    end else begin
      fetch_entry <= fetch_address[7:0] + 8'd1;
    end
  end

  // sram inputs
  assign sram_access = fetch_issue | table_take;

  always_ff @(posedge clk) begin
    sram_enable <= !core_srst_sram & sram_access;
    sram_write <= !core_srst_sram & table_write_take;
    sram_read <= !core_srst_sram & (fetch_issue | table_read_take);
  end

  pct_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (sram_access),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    sram_address <= fetch_issue ? fetch_address : table_address;
  end

  // The write data is read straight from TABLE_LOW and the register bus. No access can write TABLE_LOW between the
  // take and the SRAM edge one cycle later, and the front end holds the bus data until the acknowledge of the take
  // has crossed back to clk_reg.

  // table sram
  pct_clock_gate u_sram_gate (
    .clk         (clk),
    .enable      (sram_enable),
    .test_enable (scan_en),
    .gated_clk   (sram_clk)
  );

  pct_sram_512x64 u_table (
    .clk        (sram_clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .read       (sram_read),
    .address    (sram_address),
    .write_data ({bus_wdata, table_low}),
    .read_data  (sram_read_data)
  );

  // reads issued behind a half end are cancelled when that entry is captured, but they count as in flight
  // until they return
  always_ff @(posedge clk) begin
    if (core_srst | restart) begin
      fetch_issued <= 1'b0;
      fetch_reading <= 1'b0;
      fetch_captured <= 1'b0;
    end else begin
      fetch_issued <= fetch_issue;
      fetch_reading <= fetch_issued;
      fetch_captured <= fetch_reading & !reading_cancelled & !half_end;
    end
  end

  always_ff @(posedge clk) begin
    issued_opens <= cross_issue;
    issued_ends <= &fetch_address[7:0];
    reading_opens <= issued_opens;
    reading_ends <= issued_ends;
    reading_cancelled <= half_end;
    captured_opens <= reading_opens;
    captured_ends <= reading_ends;
  end

  always_ff @(posedge clk) begin
    if (core_srst) begin
      table_issued <= 1'b0;
      table_reading <= 1'b0;
      table_captured <= 1'b0;
    end else begin
      table_issued <= table_read_take;
      table_reading <= table_issued;
      table_captured <= table_reading;
    end
  end

  // capture
  pct_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (fetch_reading | table_reading),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    captured_entry <= sram_read_data;
  end

  // queue
  assign arriving.opens_half = captured_opens;
  assign arriving.width = captured_entry[46:43];
  assign arriving.direction = captured_entry[41:40];
  assign arriving.target = captured_entry[39:0];

  assign head_open = !head_valid | retire;
  assign head_load = head_open & ((waiting_count != 2'd0) | fetch_captured);
  assign waiting_pop = head_open & (waiting_count != 2'd0);
  assign waiting_push = fetch_captured & !(head_open & (waiting_count == 2'd0));

  always_comb begin
    if (waiting_count == 2'd0) begin
      candidate = arriving;
    end else if (waiting_first[0]) begin
      candidate = waiting[0];
    end else if (waiting_first[1]) begin
      candidate = waiting[1];
    end else begin
      candidate = waiting[2];
    end
  end

  for (genvar i = 0; i < 3; i++) begin : waiting_slots
    queue_entry_t entry;

    pct_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (waiting_push & waiting_free[i]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[i])
    );

    always_ff @(posedge slot_clk[i]) begin
      entry <= arriving;
    end

    assign waiting[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (core_srst | restart) begin
      waiting_first <= 3'b001;
      waiting_free <= 3'b001;
      waiting_count <= 2'd0;
    end else begin
      if (waiting_pop) begin
        waiting_first <= {waiting_first[1:0], waiting_first[2]};
      end
      if (waiting_push) begin
        waiting_free <= {waiting_free[1:0], waiting_free[2]};
      end
      waiting_count <= waiting_count + 2'(waiting_push) - 2'(waiting_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (core_srst | restart) begin
      head_valid <= 1'b0;
    end else if (head_load) begin
      head_valid <= 1'b1;
    end else if (retire) begin
      head_valid <= 1'b0;
    end
  end

  // head registers
  pct_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_target <= candidate.target;
    head_lower <= candidate.target - {24'd0, hysteresis_units};
    head_upper <= candidate.target + {24'd0, hysteresis_units};
    head_direction <= candidate.direction;
    head_width <= candidate.width;
  end

  // the index is counted here, not queued, because entries arrive in table order
  pct_clock_gate u_index_gate (
    .clk         (clk),
    .enable      (head_load | enable_start),
    .test_enable (scan_en),
    .gated_clk   (index_clk)
  );

  always_ff @(posedge index_clk) begin
    if (enable_start) begin
      head_index <= {bus_wdata[1], 8'hFF};
    end else if (candidate.opens_half) begin
      head_index <= {!head_index[8], 8'd0};
    end else begin
      head_index[7:0] <= head_index[7:0] + 8'd1;
    end
  end

  // compares
  assign current = lookahead_position;
  assign current_whole = current[47:8];
  assign current_fraction = current[7:0] != 8'd0;
  assign previous_whole = previous[47:8];
  assign previous_fraction = previous[7:0] != 8'd0;
  assign rise_allowed = head_direction != 2'd2;
  assign fall_allowed = head_direction != 2'd1;
  assign current_below = $signed(current_whole) < $signed(head_target);
  assign current_level = current_whole == head_target;
  assign current_above = !current_below & !(current_level & !current_fraction);
  assign previous_below = $signed(previous_whole) < $signed(head_target);
  assign previous_level = previous_whole == head_target;
  assign previous_above = !previous_below & !(previous_level & !previous_fraction);
  assign reference_below = $signed(reference) < $signed(head_target);
  assign reference_level = reference == head_target;
  assign reference_above = !reference_below & !(reference_level & !reference_fraction);
  assign current_at_lower = $signed({current_whole, current_fraction}) < $signed({head_lower, 1'b1});
  assign current_at_upper = $signed(current_whole) >= $signed(head_upper);
  assign previous_at_lower = $signed({previous_whole, previous_fraction}) < $signed({head_lower, 1'b1});
  assign previous_at_upper = $signed(previous_whole) >= $signed(head_upper);

  // crossings
  assign rise_crossing = rise_allowed & previous_below & !current_below;
  assign fall_crossing = fall_allowed & previous_above & !current_above;
  assign passed_rise = rise_allowed & reference_below & !current_below;
  assign passed_fall = fall_allowed & reference_above & !current_above;

  // a new head is armed as it would have started at prev, so a crossing in its first cycle can hit
  assign hit_armed_rise = head_new ? (previous_at_lower | !last_falling) : armed_rise;
  assign hit_armed_fall = head_new ? (previous_at_upper | !last_rising) : armed_fall;
  assign hit_rise = hit_armed_rise & rise_crossing;
  assign hit_fall = hit_armed_fall & fall_crossing;
  assign hit = decide & (hit_rise | hit_fall);
  assign overshoot_rise = pending_rise & current_at_upper;
  assign overshoot_fall = pending_fall & current_at_lower;

  // decision
  assign decide = enable & head_valid & !lookahead_jump;
  assign blocked = decided_fire | (block_count != 4'd0);

  always_comb begin
    if (head_new) begin
      retire = decide & (hit_rise | hit_fall | passed_rise | passed_fall);
      retire_falling = hit_fall | (!hit_rise & passed_fall);
    end else begin
      retire = decide & (hit_rise | hit_fall | overshoot_rise | overshoot_fall);
      retire_falling = hit_fall | (!hit_rise & !overshoot_rise);
    end
  end

  // past the coast limit a hit retires its entry as missed, with no pulse and no record
  assign fire = hit & !blocked & !coast_stop;
  assign missed = retire & !fire;

  // arming and pending flags
  always_comb begin
    if (head_new) begin
      next_armed_rise = rise_allowed & (current_at_lower | (current_below & !last_falling));
      next_armed_fall = fall_allowed & (current_at_upper | (current_above & !last_rising));
      next_pending_rise = rise_crossing & !next_armed_rise;
      next_pending_fall = fall_crossing & !next_armed_fall;
    end else begin
      next_armed_rise = armed_rise | (rise_allowed & current_at_lower);
      next_armed_fall = armed_fall | (fall_allowed & current_at_upper);
      next_pending_rise = !next_armed_rise & (pending_rise | rise_crossing);
      next_pending_fall = !next_armed_fall & (pending_fall | fall_crossing);
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_new <= 1'b1;
      armed_rise <= 1'b0;
      armed_fall <= 1'b0;
      pending_rise <= 1'b0;
      pending_fall <= 1'b0;
    end else if (lookahead_jump) begin
      head_new <= 1'b1;
    end else if (decide) begin
      head_new <= 1'b0;
      armed_rise <= next_armed_rise;
      armed_fall <= next_armed_fall;
      pending_rise <= next_pending_rise;
      pending_fall <= next_pending_fall;
    end
  end

  always_ff @(posedge clk) begin
    if (core_srst | enable_start) begin
      last_rising <= 1'b0;
      last_falling <= 1'b0;
    end else if (retire) begin
      last_rising <= !retire_falling;
      last_falling <= retire_falling;
    end
  end

  // previous and reference positions
  // The look-ahead unit's copy of the last cycle's position serves every channel. A channel reads it only in a
  // decision, and the enable that a decision needs was already set in the cycle before.
  assign previous = lookahead_previous;

  assign reference_restart = starting | lookahead_jump;
  assign reference_load = starting | (enable & lookahead_jump) | hit;

  pct_clock_gate u_reference_gate (
    .clk         (clk),
    .enable      (reference_load),
    .test_enable (scan_en),
    .gated_clk   (reference_clk)
  );

  always_ff @(posedge reference_clk) begin
    if (reference_restart) begin
      reference <= current_whole;
      reference_fraction <= current_fraction;
    end else begin
      reference <= previous[47:8];
      reference_fraction <= previous[7:0] != 8'd0;
    end
  end

  // fire and miss counters
  pct_clock_gate u_fire_count_gate (
    .clk         (clk),
    .enable      (fire | fire_count_write | core_srst),
    .test_enable (scan_en),
    .gated_clk   (fire_count_clk)
  );

  always_ff @(posedge fire_count_clk) begin
    if (core_srst | fire_count_write) begin
      fire_count <= 32'd0;
    end else begin
      fire_count <= fire_count + 32'd1;
    end
  end

  pct_clock_gate u_miss_count_gate (
    .clk         (clk),
    .enable      (missed | miss_count_write | core_srst),
    .test_enable (scan_en),
    .gated_clk   (miss_count_clk)
  );

  always_ff @(posedge miss_count_clk) begin
    if (core_srst | miss_count_write) begin
      miss_count <= 32'd0;
    end else begin
      miss_count <= miss_count + 32'd1;
    end
  end

  // block after a fire
  pct_clock_gate u_block_gate (
    .clk         (clk),
    .enable      (decided_fire | (block_count != 4'd0) | core_srst),
    .test_enable (scan_en),
    .gated_clk   (block_clk)
  );

  // the count starts one edge after the fire and holds max(4, WIDTH + 1) - 2, because the registered fire
  // itself blocks the first cycle. A new enable leaves it running, so that pulses never merge at the pin.
  always_ff @(posedge block_clk) begin
    if (core_srst) begin
      block_count <= 4'd0;
    end else if (decided_fire) begin
      block_count <= (decided_width > 4'd3) ? decided_width - 4'd1 : 4'd2;
    end else if (block_count != 4'd0) begin
      block_count <= block_count - 4'd1;
    end
  end

  // fine time
  pct_fine_divider u_divider (
    .clk      (clk),
    .scan_en  (scan_en),
    .load     (fire),
    .rising   (previous_below),
    .current  (current),
    .previous (previous),
    .target   (head_target),
    .stepping (decided_fire | divided_fire),
    .code     (fine_code)
  );

  // decision, divide and record stages
  always_ff @(posedge clk) begin
    if (core_srst) begin
      decided_fire <= 1'b0;
      decided_record <= 1'b0;
      divided_fire <= 1'b0;
      divided_record <= 1'b0;
      coded_fire <= 1'b0;
      record_valid <= 1'b0;
    end else begin
      decided_fire <= fire;
      decided_record <= retire & !coast_stop;
      divided_fire <= decided_fire;
      divided_record <= decided_record;
      coded_fire <= divided_fire;
      record_valid <= divided_record;
    end
  end

  pct_clock_gate u_width_gate (
    .clk         (clk),
    .enable      (fire),
    .test_enable (scan_en),
    .gated_clk   (width_clk)
  );

  always_ff @(posedge width_clk) begin
    decided_width <= head_width;
  end

  always_ff @(posedge clk) begin
    decided_missed <= !fire;
    decided_falling <= retire_falling;
    divided_missed <= decided_missed;
    divided_falling <= decided_falling;
  end

  // The index copies load only when they would change. The start and the record valid also open them, so that a
  // four-state simulation that starts from unknown values sees them known once a channel is enabled.
  pct_clock_gate u_decided_gate (
    .clk         (clk),
    .enable      ((decided_index != head_index) | starting),
    .test_enable (scan_en),
    .gated_clk   (decided_clk)
  );

  always_ff @(posedge decided_clk) begin
    decided_index <= head_index;
  end

  pct_clock_gate u_divided_gate (
    .clk         (clk),
    .enable      ((divided_index != decided_index) | decided_record),
    .test_enable (scan_en),
    .gated_clk   (divided_clk)
  );

  always_ff @(posedge divided_clk) begin
    divided_index <= decided_index;
  end

  pct_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (divided_record),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record_index <= divided_index;
    record_code <= divided_fire ? fine_code : 5'd0;
    record_missed <= divided_missed;
    record_falling <= divided_falling;
  end

  assign record = {record_falling, record_missed, record_code, record_index, 2'(CHANNEL)};

  // pulse
  pct_clock_gate u_pulse_gate (
    .clk         (clk),
    .enable      (coded_fire | (pulse_remaining != 4'd0) | core_srst),
    .test_enable (scan_en),
    .gated_clk   (pulse_clk)
  );

  always_ff @(posedge pulse_clk) begin
    if (core_srst) begin
      pulse_remaining <= 4'd0;
      trig_fine <= 5'd0;
    end else if (coded_fire) begin
      pulse_remaining <= (decided_width == 4'd0) ? 4'd0 : decided_width - 4'd1;
      trig_fine <= record_code;
    end else if (pulse_remaining != 4'd0) begin
      pulse_remaining <= pulse_remaining - 4'd1;
    end
  end

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      trig_pulse <= 1'b0;
    end else begin
      trig_pulse <= !core_srst & (coded_fire | (pulse_remaining != 4'd0));
    end
  end

endmodule
