  localparam int TIMED_FALLS = 12;
  localparam int DECISION_DELAY = 17 + SET_SPACING;
  localparam int UNWRAP_DELAY = 9 + SET_SPACING;
  localparam int WINDOW_STATUS_DELAY = 10 + SET_SPACING;

  localparam int CLEAR_FIRES = 0;
  localparam int CLEAR_MISSES = 1;
  localparam int READ_FIRES = 2;
  localparam int READ_MISSES = 3;
  localparam int READ_RECORDS = 4;

  localparam int READ_STATUS = 0;
  localparam int READ_EARLY = 1;
  localparam int CLEAR_STATUS = 2;
  localparam int CLEAR_EARLY = 3;

  realtime core_edge_time;
  realtime reg_rise_time;
  int      planned_edge;
  int      planned_reg_edge;
  int      ack_core_cycle;

  always @(posedge clk_core) core_edge_time = $realtime;
  always @(posedge clk_reg) reg_rise_time = $realtime;
  always @(posedge reg_ack) ack_core_cycle = core_cycle;

  // timed transfers
  // the front end takes a transfer at the clk_reg rise after the fall that raises reg_req, and the core carries it
  // out at the third clk_core edge after that rise, so the edge is known before any set is scheduled
  task automatic plan_transfer();
    realtime reg_period;
    realtime take_time;
    @(negedge clk_reg);
    reg_period = 2.0 * ($realtime - reg_rise_time);
    take_time = $realtime + (TIMED_FALLS + 1.5) * reg_period;
    planned_edge = core_cycle + int'($floor((take_time - core_edge_time) / (core_high_ns + core_low_ns))) + 3;
    planned_reg_edge = reg_edge + TIMED_FALLS + 2;
  endtask

  task automatic schedule_set(input int edge_number, input longint position);
    if (edge_number <= core_cycle + 1) fail($sformatf("set for edge %0d scheduled too late", edge_number));
    axis_mode = AXIS_HOLD;
    scheduled_edge.push_back(edge_number);
    scheduled_position.push_back(real'(position));
  endtask

  task automatic planned_transfer(input bit we, input logic [15:0] addr, input logic [31:0] data,
                                  output logic [31:0] rdata);
    int acknowledged;
    repeat (TIMED_FALLS) @(negedge clk_reg);
    reg_start(we, addr, data);
    reg_finish(rdata, acknowledged);
    if (we && acknowledged != planned_reg_edge)
      fail($sformatf("timed write to 0x%04h taken at clk_reg edge %0d, planned for %0d", addr, acknowledged,
                     planned_reg_edge));
  endtask

  // the register access lands on the edge that registers the decision of a set's crossing, plus offset
  task automatic write_against_decision(input logic [15:0] addr, input logic [31:0] data, input int offset,
                                        input longint position);
    logic [31:0] unused;
    plan_transfer();
    schedule_set(planned_edge - offset - DECISION_DELAY, position);
    planned_transfer(1, addr, data, unused);
  endtask

  task automatic read_against_decision(input logic [15:0] addr, input int offset, input longint position,
                                       output logic [31:0] data);
    plan_transfer();
    schedule_set(planned_edge - offset - DECISION_DELAY, position);
    planned_transfer(0, addr, 32'h0, data);
  endtask

  task automatic check_handshake_timing();
    logic [31:0] data;
    plan_transfer();
    planned_transfer(0, ADDR_TIMESTAMP, 32'h0, data);
    if (int'(data) != planned_edge - 1 - core_release_edge - 4)
      fail($sformatf("TIMESTAMP read at edge %0d gives %0d, the handshake timing gives %0d", planned_edge, data,
                     planned_edge - 1 - core_release_edge - 4));
  endtask

  // axis and channels
  task automatic preset_to(input longint position);
    command(COMMAND_PRESET, home);
    send_set_at(core_cycle + 2, position);
  endtask

  task automatic settle_channels();
    wait_cycles(BEAT_DELAY + 30);
    finish_log(0);
    check_counts(1);
  endtask

  task automatic disable_channel(input int c);
    reg_write(channel_addr(c, CH_CONTROL), 32'h0);
  endtask

  // a channel leaves a half only by fetching across it, so a ready bit is cleared by a pass through that half
  task automatic clear_ready(input int c, input int half);
    reg_write(channel_addr(c, CH_READY), 32'(1 << (1 - half)));
    enable_channel(c, half, 4);
    append_half(c, 1 - half);
    wait_cycles(12);
    disable_channel(c);
    check_read(channel_addr(c, CH_READY), 32'(1 << (1 - half)), "CH_READY after a pass through one half");
  endtask

  function automatic logic [31:0] underrun_bit(input int c);
    return 32'h10 << c;
  endfunction

  // CH_CONTROL against a fire
  task automatic control_against_fire(input int offset, input logic [31:0] control, input longint base);
    bit fires;
    fires = offset >= 0 || control[0];
    preset_to(base - 20);
    enable_channel(0, 0, 4);
    wait_cycles(8);
    write_against_decision(channel_addr(0, CH_CONTROL), control, offset, base + 20);
    wait_cycles(BEAT_DELAY + 10);
    expect_fires(0, fires ? 1 : 0, "R");

    // a channel left enabled runs out of entries after the last one and clears ENABLE
    check_read(channel_addr(0, CH_CONTROL), control[0] ? 32'h2 : 32'(control & 32'h2),
               $sformatf("CH_CONTROL written 0x%0h at decision offset %0d", control, offset));
    check_read(channel_addr(0, CH_STATUS), 32'h0, "CH_STATUS after a CH_CONTROL write against a fire");
    settle_channels();
    disable_channel(0);
    reg_write(ADDR_STATUS, underrun_bit(0));
  endtask

  // HYSTERESIS against the head load after a fire
  task automatic hysteresis_against_head(input int offset, input longint base);
    bit old_value;
    int misses_before;
    old_value = offset >= 0;
    misses_before = misses_logged[1];
    preset_to(base - 20);
    enable_channel(1, 0, 4);
    wait_cycles(8);
    write_against_decision(channel_addr(1, CH_HYSTERESIS), 32'd8, offset, base + 16);
    wait_cycles(BEAT_DELAY + 10);
    send_set_at(core_cycle + 2, base - 2);
    wait_cycles(20);
    expect_fires(1, old_value ? 2 : 1, "RF");
    settle_channels();
    expect_misses(1, misses_before + (old_value ? 0 : 1));
    reg_write(ADDR_STATUS, underrun_bit(1));
  endtask

  // CH_READY and CH_STATUS against the crossing into half 1
  task automatic ready_against_crossing(input int offset, input bit read_only, input longint base);
    logic [31:0] data;
    preset_to(base - 20);
    reg_write(channel_addr(2, CH_READY), 32'h2);
    enable_channel(2, 0, 4);
    append_half(2, 1);
    wait_cycles(12);
    if (read_only) begin
      read_against_decision(channel_addr(2, CH_STATUS), offset, base + 50, data);
      if (data !== 32'(offset > 0))
        fail($sformatf("CH_STATUS read at decision offset %0d of the crossing is %0d", offset, data));
    end else begin
      write_against_decision(channel_addr(2, CH_READY), 32'h1, offset, base + 50);
    end
    wait_cycles(BEAT_DELAY + 10);
    expect_fires(2, 1, "R");
    check_read(channel_addr(2, CH_STATUS), 32'h1, "CH_STATUS after the crossing into half 1");
    if (!read_only)
      check_read(channel_addr(2, CH_READY), (offset >= 0) ? 32'h3 : 32'h2,
                 $sformatf("CH_READY written at decision offset %0d of the crossing", offset));
    disable_channel(2);
    settle_channels();
  endtask

  // writes against an underrun, which comes one edge after the decision that retires the last entry
  task automatic against_underrun(input logic [15:0] addr, input logic [31:0] data, input bit we, input int offset,
                                  input longint base, output logic [31:0] rdata);
    preset_to(base - 20);
    enable_channel(3, 0, 4);
    wait_cycles(8);
    plan_transfer();
    schedule_set(planned_edge - offset - DECISION_DELAY - 1, base + 50);
    planned_transfer(we, addr, data, rdata);
    wait_cycles(BEAT_DELAY + 10);
    expect_fires(3, 1, "R");
  endtask

  task automatic ready_against_underrun(input int offset, input longint base);
    logic [31:0] unused;
    logic [31:0] ready_before;
    reg_read(channel_addr(3, CH_READY), ready_before);
    against_underrun(channel_addr(3, CH_READY), 32'h2, 1, offset, base, unused);
    if (offset < 0) begin
      append_half(3, 1);
      check_read(channel_addr(3, CH_CONTROL), 32'h1, "CH_CONTROL after CH_READY was set before the underrun");
      check_read(channel_addr(3, CH_STATUS), 32'h1, "CH_STATUS after CH_READY was set before the underrun");
      check_read(channel_addr(3, CH_READY), 32'h2, "CH_READY after CH_READY was set before the underrun");
      expect_status(32'h0, "after CH_READY was set before the underrun");
      disable_channel(3);
    end else begin
      check_read(channel_addr(3, CH_CONTROL), 32'h0, $sformatf("CH_CONTROL after CH_READY at underrun offset %0d",
                                                               offset));
      check_read(channel_addr(3, CH_STATUS), 32'h0, "CH_STATUS after CH_READY met the underrun");
      check_read(channel_addr(3, CH_READY), ready_before | 32'h2, "CH_READY after CH_READY met the underrun");
      expect_status(underrun_bit(3), "after CH_READY met the underrun");
    end
    settle_channels();
    reg_write(ADDR_STATUS, underrun_bit(3));
    clear_ready(3, 1);
  endtask

  task automatic control_against_underrun(input int offset, input longint base);
    logic [31:0] unused;
    against_underrun(channel_addr(3, CH_CONTROL), 32'h3, 1, offset, base, unused);
    expect_status(underrun_bit(3), "after CH_CONTROL met an underrun");
    if (offset > 0) begin
      check_read(channel_addr(3, CH_CONTROL), 32'h3, "CH_CONTROL written after the underrun");
      check_read(channel_addr(3, CH_STATUS), 32'h1, "CH_STATUS after a restart in half 1");
      settle_channels();
      disable_channel(3);
    end else begin
      check_read(channel_addr(3, CH_CONTROL), 32'h2, $sformatf("CH_CONTROL written at underrun offset %0d", offset));
      check_read(channel_addr(3, CH_STATUS), 32'h0, "CH_STATUS after CH_CONTROL met the underrun");
      settle_channels();
    end
    reg_write(ADDR_STATUS, underrun_bit(3));
  endtask

  task automatic status_against_underrun(input int offset, input bit read_only, input longint base);
    logic [31:0] data;
    against_underrun(ADDR_STATUS, read_only ? 32'h0 : underrun_bit(3), !read_only, offset, base, data);
    if (read_only) begin
      if (data !== ((offset > 0) ? underrun_bit(3) : 32'h0))
        fail($sformatf("STATUS read at underrun offset %0d is 0x%08h", offset, data));
      expect_status(underrun_bit(3), "after an underrun");
    end else begin
      expect_status((offset > 0) ? 32'h0 : underrun_bit(3),
                    $sformatf("after a write of 1 to UNDERRUN at underrun offset %0d", offset));
    end
    settle_channels();
    reg_write(ADDR_STATUS, underrun_bit(3));
  endtask

  // FIRE_COUNT, MISS_COUNT and LOG_COUNT against a fire and a miss one edge later
  task automatic count_against_fire(input int what, input int offset, input longint base);
    logic [31:0] data;
    logic [31:0] fires_before;
    logic [31:0] misses_before;
    logic [31:0] records_before;
    reg_read(channel_addr(0, CH_FIRE_COUNT), fires_before);
    reg_read(channel_addr(0, CH_MISS_COUNT), misses_before);
    reg_read(ADDR_LOG_COUNT, records_before);
    preset_to(base - 20);
    enable_channel(0, 0, 4);
    wait_cycles(8);
    plan_transfer();
    case (what)
      CLEAR_FIRES: begin
        schedule_set(planned_edge - offset - DECISION_DELAY, base + 20);
        planned_transfer(1, channel_addr(0, CH_FIRE_COUNT), 32'h0, data);
      end
      CLEAR_MISSES: begin
        schedule_set(planned_edge - offset - DECISION_DELAY - 1, base + 20);
        planned_transfer(1, channel_addr(0, CH_MISS_COUNT), 32'h0, data);
      end
      READ_FIRES: begin
        schedule_set(planned_edge - offset - DECISION_DELAY, base + 20);
        planned_transfer(0, channel_addr(0, CH_FIRE_COUNT), 32'h0, data);
        if (data !== fires_before + 32'(offset > 0))
          fail($sformatf("FIRE_COUNT read at fire offset %0d is %0d, %0d before", offset, data, fires_before));
      end
      READ_MISSES: begin
        schedule_set(planned_edge - offset - DECISION_DELAY - 1, base + 20);
        planned_transfer(0, channel_addr(0, CH_MISS_COUNT), 32'h0, data);
        if (data !== misses_before + 32'(offset > 0))
          fail($sformatf("MISS_COUNT read at miss offset %0d is %0d, %0d before", offset, data, misses_before));
      end
      default: begin
        // the fire's record is registered two edges after the decision, enters the fifo at the next edge and is
        // written into the log SRAM in the cycle after that
        schedule_set(planned_edge - offset - DECISION_DELAY - 4, base + 20);
        planned_transfer(0, ADDR_LOG_COUNT, 32'h0, data);
        if (data !== records_before + 32'(offset > 0))
          fail($sformatf("LOG_COUNT read at offset %0d from the fire's count edge is %0d, %0d before", offset,
                         data, records_before));
      end
    endcase
    wait_cycles(BEAT_DELAY + 10);
    expect_fires(0, 1, "R");
    if (what == CLEAR_FIRES) fires_total[0] = (offset < 0) ? 1 : 0;
    if (what == CLEAR_MISSES) misses_logged[0] = (offset < 0) ? 0 : -1;
    settle_channels();
    reg_write(ADDR_STATUS, underrun_bit(0));
  endtask

  // COMMAND against the two sets around its edge
  task automatic command_against_sets(input int offset, input longint base, input longint new_home);
    logic [31:0] unused;
    int first_edge;
    int second_edge;
    bit on_first;
    bit tag_done;
    on_first = offset <= 0;
    tag_done = 0;
    write_offsets(new_home);
    wait_cycles(BEAT_DELAY + 4);
    plan_transfer();
    first_edge = planned_edge + 1 - offset - UNWRAP_DELAY;
    second_edge = first_edge + 2 * SET_SPACING;
    schedule_set(first_edge, base);
    schedule_set(second_edge, base + 40);
    fork
      begin
        if (on_first) begin
          while (core_cycle < first_edge - 2) @(negedge clk_core);
        end else begin
          while (core_cycle < first_edge) @(negedge clk_core);
        end
        #(1.0);
        home = new_home;
        tag_next_set = FLAG_PRESET | FLAG_APPLY;
        tag_done = 1;
      end
    join_none
    planned_transfer(1, ADDR_COMMAND, COMMAND_APPLY | COMMAND_PRESET, unused);
    wait (tag_done);
    while (core_cycle <= second_edge + BEAT_DELAY + 2) @(negedge clk_core);
    if (tag_next_set != 0) fail("the set tagged for the command was never presented");
    tag_next_set = 0;
  endtask

  task automatic run_channel_collisions();
    longint base;
    bring_up(0, 31, 0, 1, 0);
    set_mode = SET_OFF;
    wait_cycles(BEAT_DELAY + 4);
    check_handshake_timing();
    write_entry(0, 0, entry(0, 0, 10000, DIR_RISING, 0, 2));
    write_entry(0, 1, entry(0, 1, 10005, DIR_RISING, 1, 2));
    write_entry(1, 0, entry(1, 0, 10000, DIR_RISING, 0, 1));
    write_entry(1, 1, entry(1, 1, 10010, DIR_FALLING, 1, 1));
    for (int j = 0; j < 4; j++) write_entry(2, j, entry(2, j, 10000 + 100 * j, DIR_RISING, j == 3, 2));
    write_entry(2, 256, entry(2, 256, 10400, DIR_RISING, 0, 2));
    write_entry(2, 257, entry(2, 257, 10500, DIR_RISING, 1, 2));
    write_entry(3, 0, entry(3, 0, 10000, DIR_RISING, 1, 2));
    write_entry(3, 256, entry(3, 256, 11000, DIR_RISING, 1, 2));
    base = 10000;

    for (int offset = -1; offset <= 1; offset++) control_against_fire(offset, 32'h0, base);
    control_against_fire(0, 32'h3, base);
    control_against_fire(-1, 32'h3, base);
    for (int offset = -1; offset <= 1; offset++) ready_against_crossing(offset, 0, base);
    for (int offset = 0; offset <= 1; offset++) ready_against_crossing(offset, 1, base);
    for (int offset = -1; offset <= 1; offset++) control_against_underrun(offset, base);
    for (int offset = -1; offset <= 1; offset++) ready_against_underrun(offset, base);
    for (int offset = -1; offset <= 1; offset++) hysteresis_against_head(offset, base);
    expect_status(32'h0, "at the end");
  endtask

  task automatic run_count_collisions();
    longint base;
    bring_up(0, 31, 0, 1, 0);
    set_mode = SET_OFF;
    wait_cycles(BEAT_DELAY + 4);
    check_handshake_timing();
    write_entry(0, 0, entry(0, 0, 10000, DIR_RISING, 0, 2));
    write_entry(0, 1, entry(0, 1, 10005, DIR_RISING, 1, 2));
    write_entry(3, 0, entry(3, 0, 10000, DIR_RISING, 1, 2));
    write_entry(3, 256, entry(3, 256, 11000, DIR_RISING, 1, 2));
    base = 10000;

    for (int offset = -1; offset <= 0; offset++) count_against_fire(CLEAR_FIRES, offset, base);
    for (int offset = -1; offset <= 0; offset++) count_against_fire(CLEAR_MISSES, offset, base);
    for (int what = READ_FIRES; what <= READ_RECORDS; what++)
      for (int offset = 0; offset <= 1; offset++) count_against_fire(what, offset, base);
    for (int offset = 0; offset <= 1; offset++) status_against_underrun(offset, 0, base);
    for (int offset = 0; offset <= 1; offset++) status_against_underrun(offset, 1, base);

    for (int offset = -1; offset <= 1; offset++) command_against_sets(offset, 20000 + 1000 * offset, 3 + offset);
    expect_status(32'h0, "at the end");
  endtask

  // table and log against the fetch
  // every entry of channel 0 lies one unit above the last, so a jump over all of them fires the first and retires
  // one missed entry per cycle, and the fetch reads the SRAM in every one of those cycles
  localparam int SWEEP_ENTRIES = 40;

  int sweep_last_fetch;

  // the read of the last entry is issued in the cycle in which the entry four places before it retires
  task automatic drain_sweep(input int gaps);
    logic [31:0] available;
    logic [63:0] record;
    int count;
    log_gaps_allowed = gaps;
    sweep_last_fetch = 1 << 30;
    count = 0;
    reg_read(ADDR_LOG_COUNT, available);
    while (available != 0 && count < 2000) begin
      for (int j = 0; j < int'(available); j++) begin
        read_record(record);
        check_record(record);
        if (record[33:32] == 2'd0 && int'(record[42:34]) == SWEEP_ENTRIES - 5)
          sweep_last_fetch = int'(record[31:0]) + core_release_edge + 5;
        count++;
      end
      reg_read(ADDR_LOG_COUNT, available);
    end
  endtask

  task automatic start_sweep(input longint base);
    preset_to(base - 20);
    enable_channel(0, 0, 1);
    wait_cycles(8);
    plan_transfer();
    schedule_set(planned_edge - DECISION_DELAY - 5, base + SWEEP_ENTRIES + 20);
  endtask

  task automatic finish_sweep();
    wait_cycles(BEAT_DELAY + SWEEP_ENTRIES + 20);
    expect_fires(0, 1, "R");
    drain_sweep(0);
    expect_misses(0, SWEEP_ENTRIES - 1);
    misses_logged[0] = 0;
    reg_write(channel_addr(0, CH_MISS_COUNT), 32'h0);
    reg_write(ADDR_STATUS, underrun_bit(0));
  endtask

  task automatic log_high_after_empty_read();
    logic [31:0] high;
    check_read(ADDR_LOG_COUNT, 32'h0, "LOG_COUNT after the log was read out");
    reg_read(ADDR_LOG_HI, high);
    if (high == 32'h0) fail("LOG_DATA_HI is 0 after a record was read");
    check_read(ADDR_LOG_LO, 32'h0, "LOG_DATA_LO with the log empty");
    check_read(ADDR_LOG_HI, high, "LOG_DATA_HI after a LOG_DATA_LO read of an empty log");
  endtask

  task automatic table_read_in_sweep(input longint base);
    logic [63:0] value;
    int acknowledged_at;
    reg_write(channel_addr(0, CH_TBL_ADDR), 32'd300);
    tbl_addr_shadow[0] = 301;
    start_sweep(base);
    planned_transfer(0, channel_addr(0, CH_TBL_LO), 32'h0, value[31:0]);
    acknowledged_at = ack_core_cycle;
    reg_read(channel_addr(0, CH_TBL_HI), value[63:32]);
    if (value !== table_image[0][300])
      fail($sformatf("entry 300 read during the sweep is 0x%016h, written 0x%016h", value, table_image[0][300]));
    finish_sweep();

    // the core acknowledges at e + 3 with e at least one edge after that fetch, and the front end needs two more
    // clk_reg edges, which are at least four clk_core edges
    if (acknowledged_at < sweep_last_fetch + 8)
      fail($sformatf("table read acknowledged at edge %0d, before the sweep's last fetch at edge %0d allows",
                     acknowledged_at, sweep_last_fetch));
  endtask

  task automatic table_write_in_sweep(input longint base);
    logic [63:0] value;
    logic [31:0] data;
    int read_edge;
    value = entry(0, 301, 77301, DIR_FALLING, 0, 5);
    reg_write(channel_addr(0, CH_TBL_ADDR), 32'd301);
    reg_write(channel_addr(0, CH_TBL_LO), value[31:0]);
    start_sweep(base);
    planned_transfer(1, channel_addr(0, CH_TBL_HI), value[63:32], data);
    reg_read(ADDR_TIMESTAMP, data);
    read_edge = int'(data) + core_release_edge + 5;
    table_image[0][301] = value;
    tbl_addr_shadow[0] = 302;
    finish_sweep();

    // the write holds the front end until it has taken the SRAM, so the next read is served after that
    if (read_edge < sweep_last_fetch + 2)
      fail($sformatf("read after a table write served at edge %0d, before the sweep's last fetch at edge %0d ends",
                     read_edge, sweep_last_fetch));
    check_entry(0, 301);
  endtask

  task automatic table_write_abandoned(input longint base);
    logic [63:0] value;
    value = entry(0, 302, 77302, DIR_FALLING, 0, 6);
    reg_write(channel_addr(0, CH_TBL_ADDR), 32'd302);
    reg_write(channel_addr(0, CH_TBL_LO), value[31:0]);
    start_sweep(base);
    repeat (TIMED_FALLS) @(negedge clk_reg);
    reg_start(1, channel_addr(0, CH_TBL_HI), value[63:32]);
    while (reg_ack !== 1'b1) @(negedge clk_reg);
    repeat (4) @(posedge clk_core);
    assert_reg_reset();
    reg_req = 0;
    repeat (8) @(posedge clk_core);
    release_reg_reset();
    tbl_addr_shadow[0] = -1;
    finish_sweep();
    if (sweep_last_fetch < planned_edge + 12)
      fail("the sweep ended before the register reset abandoned the table write");
    check_entry(0, 302);
    check_read(channel_addr(0, CH_TBL_ADDR), 32'd303, "TBL_ADDR after reading entry 302");
  endtask

  task automatic dropped_in_sweep(input longint base);
    logic [31:0] data;
    logic [31:0] dropped;
    preset_to(base - 20);
    for (int c = 0; c < 4; c++) enable_channel(c, (c == 0) ? 0 : 1, 1);
    wait_cycles(8);
    plan_transfer();
    schedule_set(planned_edge - DECISION_DELAY - 8, base + SWEEP_ENTRIES + 20);
    planned_transfer(1, ADDR_LOG_DROPPED, 32'h0, data);
    wait_cycles(BEAT_DELAY + SWEEP_ENTRIES + 20);
    reg_read(ADDR_LOG_DROPPED, dropped);
    for (int c = 0; c < 4; c++) expect_fires(c, 1, "R");
    drain_sweep(1 << 20);
    for (int c = 0; c < 4; c++) misses_logged[c] = 0;
    if (dropped == 0) fail("LOG_DROPPED is 0 although records were dropped after its clear");
    read_status(data);
    if (!data[STATUS_LOG_LOST]) fail("STATUS.LOG_LOST not set after records were dropped");
    for (int c = 0; c < 4; c++) reg_write(channel_addr(c, CH_MISS_COUNT), 32'h0);
    reg_write(ADDR_STATUS, 32'hFFF);
  endtask

  // an entry already in the queue keeps the value it was fetched with
  task automatic reload_against_queue(input longint base);
    logic [63:0] head_value;
    logic [63:0] later_value;
    for (int j = 0; j < 8; j++) write_entry(1, j, entry(1, j, base + 100 * j, DIR_RISING, j == 7, 1));
    preset_to(base - 50);
    enable_channel(1, 0, 4);
    wait_cycles(12);
    head_value = entry(1, 0, base + 80, DIR_RISING, 0, 1);
    later_value = entry(1, 6, base + 570, DIR_RISING, 0, 1);
    write_entry(1, 0, head_value);
    write_entry(1, 6, later_value);
    fetch_entry[1][6] = later_value;
    send_set_at(core_cycle + 2, base + 40);
    wait_cycles(10);
    expect_fires(1, 1, "R");
    start_stream();
    move_to(real'(base + 750), 4.0);
    set_mode = SET_OFF;
    hold_axis();
    wait_cycles(BEAT_DELAY + 10);
    expect_fires(1, 8, "RRRRRRRR");
    check_entry(1, 0);
    check_entry(1, 6);
    settle_channels();
    reg_write(ADDR_STATUS, underrun_bit(1));
  endtask

  // log read against the fifo
  // every channel fires at once, so the fifo writes four records into the log SRAM in consecutive cycles while the
  // log still holds the records of the first fires. The offset puts the read one cycle before the first of those
  // writes, or in the cycle of the first, second or third.
  task automatic log_read_against_fifo(input int offset, input longint base);
    logic [63:0] record;
    int acknowledged;
    int ack_wanted;
    preset_to(base - 20);
    for (int c = 0; c < 4; c++) enable_channel(c, 1, 4);
    wait_cycles(8);
    send_set_at(core_cycle + 2, base + 20);
    wait_cycles(10);
    check_read(ADDR_LOG_COUNT, 32'd4, "LOG_COUNT after the first fire of every channel");

    // the core acknowledges a record read at c + 4, which is planned_edge + 3, and reg_ack rises at the third clk_reg
    // edge after it
    plan_transfer();
    schedule_set(planned_edge - offset - DECISION_DELAY - 4, base + 60);
    ack_wanted = -1;
    fork
      begin
        wait (core_cycle == planned_edge + 3);
        ack_wanted = reg_edge + 3;
      end
    join_none
    repeat (TIMED_FALLS) @(negedge clk_reg);
    reg_start(0, ADDR_LOG_LO, 32'h0);
    reg_finish(record[31:0], acknowledged);
    if (acknowledged != ack_wanted)
      fail($sformatf("LOG_DATA_LO read at offset %0d from the fifo write acknowledged at clk_reg edge %0d, not %0d",
                     offset, acknowledged, ack_wanted));
    reg_read(ADDR_LOG_HI, record[63:32]);
    if (record[48] || record[42:32] != {9'd256, 2'd0})
      fail($sformatf("LOG_DATA_LO read at offset %0d from the fifo write took record 0x%016h, not the oldest",
                     offset, record));
    check_record(record);
    check_read(ADDR_LOG_COUNT, 32'd7, $sformatf("LOG_COUNT after a record read at offset %0d from the fifo write",
                                                offset));

    for (int c = 0; c < 4; c++) expect_fires(c, 2, "RR");
    settle_channels();
    expect_status(32'hF0, "after every channel ran out of entries");
    reg_write(ADDR_STATUS, 32'hF0);
  endtask

  task automatic run_table_collisions();
    longint base;
    bring_up(0, 31, 0, 1, 0);
    set_mode = SET_OFF;
    wait_cycles(BEAT_DELAY + 4);
    check_handshake_timing();
    base = 10000;
    for (int j = 0; j < SWEEP_ENTRIES; j++)
      write_entry(0, j, entry(0, j, base + j, DIR_RISING, j == SWEEP_ENTRIES - 1, 1));
    for (int j = 300; j < 303; j++) write_entry(0, j, entry(0, j, 70000 + j, DIR_RISING, 0, 2));

    table_read_in_sweep(base);
    log_high_after_empty_read();
    table_write_in_sweep(base);
    table_write_abandoned(base);

    for (int c = 1; c < 4; c++)
      for (int j = 0; j < 12; j++) write_entry(c, 256 + j, entry(c, 256 + j, base + j, DIR_RISING, j == 11, 1));
    dropped_in_sweep(base);

    reload_against_queue(20000);

    for (int c = 0; c < 4; c++) begin
      write_entry(c, 256, entry(c, 256, 30000, DIR_RISING, 0, 2));
      write_entry(c, 257, entry(c, 257, 30040, DIR_RISING, 1, 2));
    end
    for (int offset = -1; offset <= 2; offset++) log_read_against_fifo(offset, 30000);
    expect_status(32'h0, "at the end");
  endtask

  // first access after each reset, with the release moved across the clk_reg period
  task automatic run_reset_release();
    logic [31:0] unused;
    int acknowledged;
    start_stream();
    for (int phase = 0; phase < 6; phase++) begin
      assert_core_reset();
      while (reg_edge <= reg_edge_at_core_cleared + 3) @(negedge clk_reg);
      reg_start(1, channel_addr(2, CH_HYSTERESIS), 32'h40 + 32'(phase));
      repeat (4 + phase) @(posedge clk_core);
      release_core_reset();
      reg_finish(unused, acknowledged);
      if (acknowledged != reg_edge_at_core_ready + 3)
        fail($sformatf("first transfer after a core reset at phase %0d taken at clk_reg edge %0d, expected %0d",
                       phase, acknowledged, reg_edge_at_core_ready + 3));
      check_read(channel_addr(2, CH_HYSTERESIS), 32'h40 + 32'(phase), "HYSTERESIS written across a core reset");
      check_handshake_timing();
      wait_cycles(20);
    end

    // held words after the core reset
    check_read(ADDR_LOG_HI, 32'h0, "LOG_DATA_HI after a core reset");
    check_read(channel_addr(3, CH_TBL_HI), 32'h0, "TBL_DATA_HI after a core reset");
    check_read(channel_addr(3, CH_TBL_ADDR), 32'h1, "TBL_ADDR after a read of TBL_DATA_HI");
    reg_write(channel_addr(3, CH_TBL_HI), 32'h0000_2A05);
    table_image[3][1] = {32'h0000_2A05, 32'h0};
    tbl_addr_shadow[3] = 2;
    check_entry(3, 1);

    for (int phase = 0; phase < 6; phase++) begin
      assert_reg_reset();
      reg_start(1, channel_addr(1, CH_HYSTERESIS), 32'h50 + 32'(phase));
      repeat (6 + phase) @(posedge clk_core);
      release_reg_reset();
      reg_finish(unused, acknowledged);
      if (acknowledged != reg_release_edge + 3)
        fail($sformatf("first transfer after a register reset at phase %0d taken at clk_reg edge %0d, expected %0d",
                       phase, acknowledged, reg_release_edge + 3));
      check_read(channel_addr(1, CH_HYSTERESIS), 32'h50 + 32'(phase),
                 "HYSTERESIS written across a register reset");
      wait_cycles(20);
    end
  endtask

  // STATUS and EARLY_COUNT against the edge that counts an early set, one edge after the edge that drops it
  // four lanes take a set at every edge, so there the second set is accepted and nothing may be counted
  task automatic access_against_early(input int what, input int offset);
    logic [31:0] data;
    logic [31:0] count_before;
    int count_edge;
    bit dropped;
    dropped = SET_SPACING > 1;
    reg_read(ADDR_EARLY_COUNT, count_before);
    plan_transfer();
    count_edge = planned_edge - offset;
    schedule_set(count_edge - 2, 10000);
    schedule_set(count_edge - 1, 10000);
    case (what)
      READ_STATUS: begin
        planned_transfer(0, ADDR_STATUS, 32'h0, data);
        if (data !== 32'(dropped && offset > 0))
          fail($sformatf("STATUS read at offset %0d from the edge that counts an early set is 0x%08h", offset, data));
      end
      READ_EARLY: begin
        planned_transfer(0, ADDR_EARLY_COUNT, 32'h0, data);
        if (data !== count_before + 32'(dropped && offset > 0))
          fail($sformatf("EARLY_COUNT read at offset %0d from the edge that counts an early set is %0d, %0d before",
                         offset, data, count_before));
      end
      CLEAR_STATUS: begin
        planned_transfer(1, ADDR_STATUS, 32'h1, data);
        expect_status(32'(dropped && offset <= 0),
                      $sformatf("after a write of 1 to EARLY at offset %0d from the count", offset));
      end
      default: begin
        planned_transfer(1, ADDR_EARLY_COUNT, 32'h0, data);
        check_read(ADDR_EARLY_COUNT, 32'(dropped && offset < 0),
                   $sformatf("EARLY_COUNT cleared at offset %0d from the count", offset));
      end
    endcase
    wait_cycles(BEAT_DELAY + 4);
    reg_write(ADDR_STATUS, 32'hFFF);
    reg_write(ADDR_EARLY_COUNT, 32'h0);
    early_expected = 0;
  endtask

  // STATUS against edge 10 + D of a set with every head out of its window, one edge after the unwrap stage
  // registers the flags
  task automatic read_against_window(input int offset);
    logic [31:0] data;
    plan_transfer();
    for (int h = 0; h < 4; h++) head_scale[h] = 0.1;
    schedule_set(planned_edge - offset - WINDOW_STATUS_DELAY, 10000);
    fork
      begin
        while (core_cycle < planned_edge - offset - WINDOW_STATUS_DELAY) @(negedge clk_core);
        for (int h = 0; h < 4; h++) head_scale[h] = 1.0;
      end
    join_none
    planned_transfer(0, ADDR_STATUS, 32'h0, data);
    if (data !== ((offset > 0) ? 32'hF02 : 32'h0))
      fail($sformatf("STATUS read at offset %0d from the status edge of a set with every head out is 0x%08h", offset,
                     data));
    wait_cycles(BEAT_DELAY + 4);
    send_set_at(core_cycle + 2, 10000);
    reg_write(ADDR_STATUS, 32'hFFF);
  endtask

  task automatic run_status_timing();
    bring_up(0, 31, 0, 1, 0);
    set_mode = SET_OFF;
    wait_cycles(BEAT_DELAY + 4);
    check_handshake_timing();
    send_set_at(core_cycle + 2, 10000);
    reg_write(ADDR_STATUS, 32'hFFF);
    for (int what = READ_STATUS; what <= CLEAR_STATUS; what++)
      for (int offset = 0; offset <= 1; offset++) access_against_early(what, offset);
    for (int offset = -1; offset <= 0; offset++) access_against_early(CLEAR_EARLY, offset);
    reg_write(ADDR_AMP_MIN, 32'd9000);
    reg_write(ADDR_AMP_MAX, 32'd11000);
    for (int offset = 0; offset <= 1; offset++) read_against_window(offset);
  endtask
