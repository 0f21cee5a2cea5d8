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
  task automatic plan_transfer(input int falls = TIMED_FALLS);
    realtime reg_period;
    realtime take_time;
    @(negedge clk_reg);
    reg_period = 2.0 * ($realtime - reg_rise_time);
    take_time = $realtime + (falls + 1.5) * reg_period;
    planned_edge = core_cycle + int'($floor((take_time - core_edge_time) / (core_high_ns + core_low_ns))) + 3;
    planned_reg_edge = reg_edge + falls + 2;
  endtask

  task automatic schedule_set(input int edge_number, input longint position);
    if (edge_number <= core_cycle + 1) fail($sformatf("set for edge %0d scheduled too late", edge_number));
    axis_mode = AXIS_HOLD;
    scheduled_edge.push_back(edge_number);
    scheduled_position.push_back(real'(position));
  endtask

  task automatic planned_transfer(input bit we, input logic [15:0] addr, input logic [31:0] data,
                                  output logic [31:0] rdata, input int falls = TIMED_FALLS);
    int acknowledged;
    repeat (falls) @(negedge clk_reg);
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

  // coast limit against register writes
  // the count reaches the limit at edge s + 10 + D + limit, with s the last set that has a head in its window
  task automatic load_ramp(input int c, input int index, input int j);
    write_entry(c, index, entry(c, index, ramp_target(j), DIR_RISING, 1, 2));
    enable_channel(c, 0, 4);
  endtask

  // the stream stops after set s and returns at s + limit + 1, so the count meets the limit at one edge alone
  task automatic clear_against_coast(input int offset);
    logic [31:0] unused;
    int last_set;
    coast_setup(COAST_LIMIT);
    plan_transfer();
    last_set = planned_edge - offset - WINDOW_STATUS_DELAY - COAST_LIMIT;
    rest_until(last_set, kick_base);
    schedule_set(last_set, kick_base);
    schedule_set(last_set + COAST_LIMIT + 1, kick_base);
    fork
      begin
        before_set(last_set + COAST_LIMIT + 1 + SET_SPACING);
        start_stream();
      end
    join_none
    planned_transfer(1, ADDR_STATUS, 32'h1 << STATUS_COAST, unused);
    expect_coast(offset <= 0, $sformatf("after a write of 1 at offset %0d from the edge that meets the limit", offset));
  endtask

  // a limit written below the count sets COAST at the next edge, so firing stops one edge later
  task automatic limit_below_count();
    logic [31:0] unused;
    int start;
    coast_setup(0);
    load_ramp(0, 0, 2);
    load_ramp(1, 0, 3);
    plan_transfer();
    start = planned_edge + 1 - DECISION_DELAY - 2;
    rest_until(start, kick_base);
    kick_at(start, 1, start + 64);
    planned_transfer(1, ADDR_COAST_LIMIT, 32'd6, unused);
    wait_edge(start + 70);
    write_filter(0, 31, 0);
    expect_fires(0, 1, "R");
    expect_pulse(0, 0, 2);
    expect_fires(1, 0, "");
    expect_coast(1, "after a limit below the count");
    settle_coast('{0, 1, 0, 0});
  endtask

  // a limit written at the edge at which the count reaches the old one, or one edge earlier
  task automatic limit_against_reach(input int offset);
    logic [31:0] unused;
    int start;
    int last;
    bit stopped;
    last = last_firing(COAST_LIMIT);
    stopped = offset >= 0;
    coast_setup(COAST_LIMIT);
    load_ramp(0, 0, last);
    load_ramp(1, 0, last + 1);
    plan_transfer();
    start = planned_edge - offset - WINDOW_STATUS_DELAY - COAST_LIMIT;
    rest_until(start, kick_base);
    kick_at(start, 1, start + 64);
    planned_transfer(1, ADDR_COAST_LIMIT, 32'd200, unused);
    wait_edge(start + 70);
    write_filter(0, 31, 0);
    expect_fires(0, 1, "R");
    expect_pulse(0, 0, last);
    expect_fires(1, stopped ? 0 : 1, "R");
    expect_coast(stopped, $sformatf("after a limit write at offset %0d from the edge that reaches the old limit",
                                    offset));
    settle_coast('{0, stopped ? 1 : 0, 0, 0});
  endtask

  // a clear at the edge at which the heads' return clears the count: the decision at that edge fires nothing, starts
  // no block, and the next entry fires one edge later
  task automatic resume_against_clear();
    logic [31:0] unused;
    int start;
    coast_setup(COAST_LIMIT);
    write_entry(0, 0, entry(0, 0, ramp_target(9), DIR_RISING, 0, 2));
    load_ramp(0, 1, 10);
    plan_transfer();
    start = planned_edge - 16 - WINDOW_STATUS_DELAY;
    rest_until(start, kick_base);
    kick_at(start, 1, start + 16);
    planned_transfer(1, ADDR_STATUS, 32'h1 << STATUS_COAST, unused);
    wait_edge(ramp_pulse(10) + 4);
    write_filter(0, 31, 0);
    expect_fires(0, 1, "R");
    expect_pulse(0, 0, 10);
    expect_coast(0, "after a clear at the edge at which the count cleared");
    settle_coast('{1, 0, 0, 0});
  endtask

  // a full-rate stream with every head in its window holds the count between 0 and D - 1, so a limit of D - 1 stops
  // firing and a limit of D does not. With four lanes D - 1 is 0, which turns the limit off.
  task automatic limit_against_spacing(input int limit);
    bit stops;
    stops = limit != 0 && limit < SET_SPACING;
    coast_setup(limit);
    load_ramp(0, 0, 40);
    kick_in_stream();
    wait_edge(ramp_pulse(40) + 10);
    expect_fires(0, stops ? 0 : 1, "R");
    expect_pulse(0, 0, 40);
    expect_coast(stops, $sformatf("with a limit of %0d and a set every %0d cycles", limit, SET_SPACING));
    settle_coast('{stops ? 1 : 0, 0, 0, 0});
  endtask

  task automatic run_coast_timing();
    bring_up(31, 0, 0, 1, 0);
    reg_write(ADDR_AMP_MIN, 32'd9000);
    reg_write(ADDR_AMP_MAX, 32'd11000);
    check_handshake_timing();
    for (int offset = -1; offset <= 1; offset++) clear_against_coast(offset);
    limit_below_count();
    for (int offset = -1; offset <= 0; offset++) limit_against_reach(offset);
    resume_against_clear();
    for (int limit = SET_SPACING - 1; limit <= SET_SPACING; limit++) limit_against_spacing(limit);
  endtask

  // each reset alone in an outage with a limit set, with the first access after it held across the reset
  // a read is acknowledged three or four clk_reg edges after the front end takes it, as the phase of the clocks falls
  task automatic check_first_read(input int acknowledged, input int taken, input string after);
    if (acknowledged - taken < 3 || acknowledged - taken > 4)
      fail($sformatf("first read after %s acknowledged at clk_reg edge %0d, the first take is at edge %0d", after,
                     acknowledged, taken));
  endtask

  task automatic coast_across_core_reset();
    logic [31:0] data;
    int acknowledged;
    int first_set;
    logic [15:0] held [2] = '{ADDR_COAST_LIMIT, ADDR_STATUS};
    logic [31:0] wanted [2] = '{COAST_LIMIT_RESET, 32'h0};
    bring_up(0, 31, 0, 1, 0);
    for (int k = 0; k < 2; k++) begin
      reg_write(ADDR_AMP_MIN, 32'd9000);
      reg_write(ADDR_AMP_MAX, 32'd11000);
      reg_write(ADDR_COAST_LIMIT, 32'(COAST_LIMIT));
      start_stream();
      set_heads(0.1);
      wait_cycles(60);

      // the second outage follows a core reset with no head in its window since, so COAST stays off
      expect_coast(k == 0, (k == 0) ? "in an outage longer than the limit" :
                                      "in an outage with no head in its window since a core reset");

      // no sets after the reset, so the count runs from 0
      assert_core_reset();
      set_mode = SET_OFF;
      while (reg_edge <= reg_edge_at_core_cleared + 3) @(negedge clk_reg);
      reg_start(0, held[k], 32'h0);
      repeat (4) @(posedge clk_core);
      release_core_reset();
      reg_finish(data, acknowledged);
      check_first_read(acknowledged, reg_edge_at_core_ready + 3, "a core reset in an outage");
      if (data !== wanted[k])
        fail($sformatf("%s reads 0x%08h in the first access after a core reset, expected 0x%08h",
                       k == 0 ? "COAST_LIMIT" : "STATUS", data, wanted[k]));
    end

    // past the default limit with no set, and a limit written then, which waits for the next set as well
    wait_edge(core_release_edge + 5000);
    expect_coast(0, "5000 edges after a core reset with no set since");
    reg_write(ADDR_COAST_LIMIT, 32'd150);
    expect_coast(0, "with a limit of 150 written 5000 edges after a core reset with no set since");

    // a single set with a head in its window opens the gate, and the count reaches the limit 150 edges after it
    set_heads(1.0);
    first_set = core_cycle + 2;
    send_set_at(first_set, 10000);
    expect_coast(0, "just after the first set since a core reset");
    wait_edge(first_set + WINDOW_STATUS_DELAY + 150 + 1);
    expect_coast(1, "150 edges after the first set since a core reset, with a limit of 150");
  endtask

  // with scan_mode high the pin drives the reset without its synchronizer, so a pulse over one edge reaches the logic
  // as a synchronous reset of one edge. Every channel decides a fire at that edge, and nothing of it may leave.
  task automatic scan_reset_at_decision();
    int decision;
    bring_up(31, 0, 0, 1, 0);
    coast_setup(0);
    for (int c = 0; c < 4; c++) begin
      write_entry(c, 256, entry(c, 256, ramp_target(40), DIR_RISING, 1, 2));
      enable_channel(c, 1, 4);
    end
    kick_soon(0, 200);
    decision = ramp_pulse(40) - 3;
    wait_edge(decision - 6);
    scan_mode = 1;
    wait_edge(decision - 3);
    #(1.0);
    assert_core_reset_now();
    @(posedge clk_core);
    #(1.0006);
    rst_core_n = 1;

    // the logic leaves reset two edges sooner than through the synchronizer
    core_release_edge = core_cycle - 2;
    accept_from = core_cycle + 3;
    wait_edge(decision + 4);
    scan_mode = 0;
    wait_edge(kick_edge + 210);
    check_read(ADDR_LOG_COUNT, 32'h0, "LOG_COUNT after a scan mode reset at a fire decision");
    for (int c = 0; c < 4; c++)
      check_read(channel_addr(c, CH_FIRE_COUNT), 32'h0, "FIRE_COUNT after a scan mode reset at a fire decision");
  endtask

  task automatic coast_across_reg_reset();
    logic [31:0] data;
    int acknowledged;
    int out_edge;
    logic [15:0] held [2] = '{ADDR_STATUS, ADDR_COAST_LIMIT};
    logic [31:0] wanted [2] = '{32'h0F0A, 32'd40};
    reg_write(ADDR_AMP_MIN, 32'd9000);
    reg_write(ADDR_AMP_MAX, 32'd11000);
    reg_write(ADDR_STATUS, 32'hFFF);
    reg_write(ADDR_COAST_LIMIT, 32'd40);
    @(negedge clk_core);
    #(1.0);
    out_edge = last_presented + SET_SPACING;
    set_heads(0.1);

    // the count reaches 40 at out_edge + 50, during the first register port reset
    for (int k = 0; k < 2; k++) begin
      wait_edge(out_edge + 42 + 40 * k);
      assert_reg_reset();
      reg_start(0, held[k], 32'h0);
      repeat (10) @(posedge clk_core);
      release_reg_reset();
      reg_finish(data, acknowledged);
      check_first_read(acknowledged, reg_release_edge + 3, "a register reset in an outage");
      if (data !== wanted[k])
        fail($sformatf("%s reads 0x%08h in the first access after a register reset, expected 0x%08h",
                       k == 0 ? "STATUS" : "COAST_LIMIT", data, wanted[k]));
    end
    set_heads(1.0);
  endtask

  // coast limit at its reset value and the gate after a core reset
  // FILTER, AMP_MIN and AMP_MAX share a clock gate with COAST_LIMIT. Each write is read back, then the limit, and
  // the three go back to their reset values.
  task automatic limit_across_config_writes(input string when);
    logic [15:0] addresses [3] = '{ADDR_FILTER, ADDR_AMP_MIN, ADDR_AMP_MAX};
    logic [31:0] values [3] = '{32'h00030905, 32'h00000100, 32'h0001FF00};
    logic [31:0] resets [3] = '{32'h00000804, 32'h00000000, 32'h0001FFFF};
    string names [3] = '{"FILTER", "AMP_MIN", "AMP_MAX"};
    check_read(ADDR_COAST_LIMIT, COAST_LIMIT_RESET, $sformatf("COAST_LIMIT %s", when));
    for (int k = 0; k < 3; k++) begin
      reg_write(addresses[k], values[k]);
      check_read(addresses[k], values[k], $sformatf("%s after its write", names[k]));
      check_read(ADDR_COAST_LIMIT, COAST_LIMIT_RESET, $sformatf("COAST_LIMIT after a write of %s %s", names[k], when));
    end
    for (int k = 0; k < 3; k++) reg_write(addresses[k], resets[k]);
  endtask

  // no set for 6,000 cycles after a core reset, then a stream that fires as usual
  task automatic late_stream_after_reset();
    int release_edge;
    release_edge = core_release_edge;
    limit_across_config_writes("after a core reset");
    reg_write(ADDR_STATUS, 32'h1 << STATUS_COAST);
    wait_edge(release_edge + 6000);
    expect_coast(0, "6000 edges after a core reset with no set");
    bring_up(0, 3, 0, 1, 0);
    track_on = 1;
    track_tol = 40.0;
    for (int j = 0; j < 4; j++) write_entry(0, j, entry(0, j, 2000 + 1000 * j, DIR_RISING, j == 3, 2));
    enable_channel(0, 0, 8);
    move_to(6000.0, 20.0);
    hold_axis();
    wait_cycles(40);
    expect_fires(0, 4, "RRRR");
    expect_coast(0, "after a stream that started 6000 edges after a core reset");
    check_read(ADDR_COAST_LIMIT, COAST_LIMIT_RESET, "COAST_LIMIT after a stream that started late");
    finish_log(0);
    check_counts(1);
  endtask

  // with a limit of 1 written after a core reset, the first set s with a head in its window opens the gate at edge
  // s + 10 + D, and COAST is set at the next edge, where the count reads 1. A read at that edge still sees 0.
  task automatic gate_against_first_set(input int offset);
    logic [31:0] data;
    reg_write(ADDR_COAST_LIMIT, 32'd1);
    expect_coast(0, "with a limit of 1 and no set since a core reset");
    plan_transfer();
    schedule_set(planned_edge - offset - WINDOW_STATUS_DELAY - 1, 10000);
    planned_transfer(0, ADDR_STATUS, 32'h0, data);
    if (data[STATUS_COAST] !== (offset > 0))
      fail($sformatf("STATUS.COAST is %b in a read at offset %0d from edge s + 11 + D of the first set after a reset",
                     data[STATUS_COAST], offset));
  endtask

  // a register port reset alone, with every head out since a core reset, leaves the gate closed and the default or
  // a written limit as it was. After the heads return, one in mid-stream leaves the gate open.
  task automatic gate_across_reg_reset();
    logic [31:0] data;
    int acknowledged;
    int last_set;
    logic [31:0] limits [2] = '{COAST_LIMIT_RESET, 32'd40};
    reg_write(ADDR_AMP_MIN, 32'd9000);
    reg_write(ADDR_AMP_MAX, 32'd11000);
    set_heads(0.1);
    start_stream();
    for (int k = 0; k < 2; k++) begin
      if (k == 1) reg_write(ADDR_COAST_LIMIT, limits[1]);
      wait_edge(core_release_edge + 2000 + 3500 * k);
      assert_reg_reset();
      reg_start(0, ADDR_COAST_LIMIT, 32'h0);
      repeat (10) @(posedge clk_core);
      release_reg_reset();
      reg_finish(data, acknowledged);
      check_first_read(acknowledged, reg_release_edge + 3, "a register reset with the gate closed");
      if (data !== limits[k])
        fail($sformatf("COAST_LIMIT reads 0x%08h in the first access after a register reset, expected 0x%08h", data,
                       limits[k]));
      if (k == 0) wait_edge(core_release_edge + 5000);
      expect_coast(0, $sformatf("with a limit of %0d and every head out since a core reset, after a register reset",
                                limits[k]));
    end
    reg_write(ADDR_COAST_LIMIT, COAST_LIMIT_RESET);

    // heads back, then a register reset in mid-stream whose first access reads STATUS
    set_heads(1.0);
    wait_cycles(100);
    assert_reg_reset();
    reg_start(0, ADDR_STATUS, 32'h0);
    repeat (10) @(posedge clk_core);
    release_reg_reset();
    reg_finish(data, acknowledged);
    check_first_read(acknowledged, reg_release_edge + 3, "a register reset with the gate open");
    if (data !== 32'h00000F02)
      fail($sformatf("STATUS reads 0x%08h in the first access after a register reset, expected 0x00000f02", data));

    // the stream stops, and the default limit is reached 4,096 edges after the count clears for the last set
    set_mode = SET_OFF;
    last_set = last_presented;
    wait_edge(last_set + WINDOW_STATUS_DELAY + COAST_LIMIT_RESET - 60);
    expect_coast(0, "60 edges before the stopped stream reaches the default limit");
    wait_edge(last_set + WINDOW_STATUS_DELAY + COAST_LIMIT_RESET + 1);
    expect_coast(1, "once a stopped stream has reached the default limit, the gate open across a register reset");
  endtask

  // default limit
  // a read of STATUS at the edge at which the count reaches 4,096 after the last set, and one edge later
  task automatic read_against_default_limit(input int offset);
    logic [31:0] data;
    int falls;
    int last_set;
    ramp_setup(COAST_STEP);
    falls = int'((COAST_LIMIT_RESET + 64) * (core_high_ns + core_low_ns) / 20.0);
    plan_transfer(falls);
    last_set = planned_edge - offset - WINDOW_STATUS_DELAY - COAST_LIMIT_RESET;
    rest_until(last_set, kick_base);
    schedule_set(last_set, kick_base);
    planned_transfer(0, ADDR_STATUS, 32'h0, data, falls);
    if (data[STATUS_COAST] !== (offset > 0))
      fail($sformatf("STATUS.COAST is %b in a read at offset %0d from the edge that meets the default limit",
                     data[STATUS_COAST], offset));
    start_stream();
  endtask

  // two sets with a head in their window spacing edges apart, the stream stopped between them. At 4,097 the count
  // reaches the default limit at edge s + 10 + D + 4096, where channel 0 is decided and fires, and channel 1, decided
  // one edge later, fires nothing. At 4,096 it stays one short and both fire.
  task automatic default_limit_spacing(input int spacing);
    int last;
    bit stops;
    last = last_firing(COAST_LIMIT_RESET);
    stops = spacing > COAST_LIMIT_RESET;
    ramp_setup(SLOW_STEP);
    load_ramp(0, 0, last);
    load_ramp(1, 0, last + 1);
    kick_soon(0, spacing);
    wait_edge(ramp_pulse(last + 1) + 10);
    expect_fires(0, 1, "R");
    expect_pulse(0, 0, last);
    expect_fires(1, stops ? 0 : 1, "R");
    expect_pulse(1, 0, last + 1);
    expect_coast(stops, $sformatf("with the default limit and two sets %0d edges apart", spacing));
    settle_coast('{0, stops ? 1 : 0, 0, 0});
  endtask

  task automatic run_default_limit();
    bring_up(31, 0, 0, 1, 0);
    check_read(ADDR_COAST_LIMIT, COAST_LIMIT_RESET, "COAST_LIMIT after a core reset and a homing");
    for (int offset = 0; offset <= 1; offset++) read_against_default_limit(offset);
    for (int spacing = COAST_LIMIT_RESET; spacing <= COAST_LIMIT_RESET + 1; spacing++) default_limit_spacing(spacing);
  endtask

  // posted writes raised while the core is in reset
  // The request comes three to five clk_core cycles after rst_core_n falls, before the front end can have seen the
  // core's ready flag fall, and is held until reg_ack. It must wait for the core and be carried out after the reset.
  localparam real CORE_RESET_NS = 400.0;

  int writes_in_reset;
  int taken_in_reset;

  task automatic write_in_core_reset(input logic [15:0] addr, input logic [31:0] data, input real delay_cycles,
                                     input string name);
    logic [31:0] unused;
    int acknowledged;
    int reg_edge_at_release;
    realtime fall;
    assert_core_reset();
    fall = $realtime - 0.1;
    #(delay_cycles * (core_high_ns + core_low_ns) - 0.1);
    reg_req = 1;
    reg_we = 1;
    reg_addr = addr;
    reg_wdata = data;
    transfer_is_read = 0;
    request_edge = reg_edge;

    // the requester lowers reg_req as soon as it sees reg_ack, in reset or not
    fork
      reg_finish(unused, acknowledged);
      begin
        #(fall + CORE_RESET_NS - $realtime);
        rst_core_n = 1;
        core_release_edge = core_cycle;
        accept_from = core_cycle + 5;
        reg_edge_at_release = reg_edge;
      end
    join
    while (core_cycle <= core_release_edge + 20) @(negedge clk_core);

    writes_in_reset++;
    if (acknowledged < reg_edge_at_core_ready + 3) taken_in_reset++;
    if (acknowledged <= reg_edge_at_release)
      fail($sformatf("%s write raised %0.1f cycles into a core reset acknowledged at clk_reg edge %0d, in the reset",
                     name, delay_cycles, acknowledged));
    else if (acknowledged != reg_edge_at_core_ready + 3)
      fail($sformatf("%s write raised %0.1f cycles into a core reset acknowledged at clk_reg edge %0d, expected %0d",
                     name, delay_cycles, acknowledged, reg_edge_at_core_ready + 3));
  endtask

  // the fall moves by one clk_core cycle per round against clk_reg, and the request by half a cycle
  task automatic run_core_reset_write();
    logic [31:0] high;
    int c;
    writes_in_reset = 0;
    taken_in_reset = 0;
    set_mode = SET_OFF;
    for (int round = 0; round < 20; round++) begin
      wait_cycles(20 + round);
      write_in_core_reset(ADDR_AMP_MIN, 32'd100, 3.0 + 0.5 * (round % 5), "AMP_MIN");
      check_read(ADDR_AMP_MIN, 32'd100, "AMP_MIN written during a core reset");
    end

    // table writes, whose held low word the reset clears
    for (int round = 0; round < 8; round++) begin
      c = round % 4;
      write_entry(c, 0, entry(c, 0, 40000 + round, DIR_FALLING, 1, 7));
      high = 32'h0002_1C00 + 32'(round);
      wait_cycles(30 + round);
      write_in_core_reset(channel_addr(c, CH_TBL_HI), high, 3.0 + 0.5 * ((2 * round + 1) % 5), "TBL_DATA_HI");
      check_read(channel_addr(c, CH_TBL_ADDR), 32'h1, "TBL_ADDR after a TBL_DATA_HI write during a core reset");
      tbl_addr_shadow[c] = 1;
      table_image[c][0] = {high, 32'h0};
      check_entry(c, 0);
    end
    $display("core_reset_write: %0d of %0d writes raised in a core reset acknowledged before the core was ready",
             taken_in_reset, writes_in_reset);
  endtask

  // a take against a core reset
  // rst_core_n falls just before the clk_reg edge that takes a transfer, with the buffer still holding the last
  // write. In silicon front_request, read_waiting, reg_ack and the buffer's clock gate may each see that take or miss
  // it, which a zero-delay run cannot show, so RTL runs force every combination. take is held at the gate's view
  // across the edge, then each register is set to the value that the take gives it or to the one it had.
  localparam real TAKE_FALL_LEAD_NS = 0.05;
  localparam int TAKE_ROUND_CYCLES = 100;
  localparam int TRANSFER_CYCLES = 40;
  localparam logic [31:0] HELD_WRITE = 32'd100;
  localparam logic [31:0] TAKEN_WRITE = 32'd200;
  localparam logic [31:0] LATER_WRITE = 32'd300;

  int take_rounds_failed;

  // a force takes its value from static variables
  bit forced_take;
  bit forced_request;
  bit forced_waiting;
  bit forced_acknowledge;

  // transfers that the core carries out, seen between the front end and the core
  bit          carried_on;
  bit          carried_write [$];
  logic [15:0] carried_address [$];
  logic [31:0] carried_data [$];
  bit          carried_acknowledge;

`ifdef RTL_DUT
  always @(negedge clk_core) begin
    if (carried_on && dut.core_acknowledge === 1'b1 && !carried_acknowledge) begin
      carried_write.push_back(dut.front_write);
      carried_address.push_back(dut.front_address);
      carried_data.push_back(dut.front_wdata);
    end
    carried_acknowledge = dut.core_acknowledge === 1'b1;
  end
`endif

  task automatic raise_request(input bit we, input logic [15:0] addr, input logic [31:0] data);
    @(negedge clk_reg);
    reg_req = 1;
    reg_we = we;
    reg_addr = addr;
    reg_wdata = data;
    transfer_is_read = !we;
    request_edge = reg_edge;
  endtask

  // reg_req stays high when reg_ack does not come within limit cycles, so that a register reset can end the transfer
  task automatic await_acknowledge(input int limit, output logic [31:0] data, output int acknowledged,
                                   output bit done);
    int waited;
    waited = 0;
    done = 0;
    while (!done && waited < limit) begin
      @(negedge clk_reg);
      waited++;
      done = reg_ack === 1'b1;
    end
    if (!done) return;
    data = reg_rdata;
    acknowledged = ack_rise_edge;
    reg_req = 0;
    waited = 0;
    while (reg_ack === 1'b1 && waited < 8) begin
      @(negedge clk_reg);
      waited++;
    end
    if (reg_ack === 1'b1) fail("reg_ack stayed high after reg_req fell");
  endtask

  task automatic bounded_transfer(input bit we, input logic [15:0] addr, input logic [31:0] data,
                                  output logic [31:0] rdata, output bit done);
    int acknowledged;
    raise_request(we, addr, data);
    await_acknowledge(TRANSFER_CYCLES, rdata, acknowledged, done);
    if (!done) fail($sformatf("transfer to 0x%04h not acknowledged within %0d clk_reg cycles", addr,
                              TRANSFER_CYCLES));
  endtask

  task automatic recover_port();
    assert_reg_reset();
    reg_req = 0;
    repeat (8) @(posedge clk_core);
    release_reg_reset();
    start_over();
  endtask

  // seen holds the view of front_request, read_waiting, reg_ack and the gate, from bit 3 down
  task automatic take_at_core_fall(input bit we, input logic [31:0] data, input bit [3:0] seen, output int take_edge);
    raise_request(we, we ? ADDR_AMP_MIN : ADDR_STATUS, data);
    #(reg_edge_time + 20.0 - TAKE_FALL_LEAD_NS - $realtime);
    rst_core_n = 0;
    core_reset_bookkeeping();
`ifdef RTL_DUT
    #(TAKE_FALL_LEAD_NS / 2);
    forced_request = dut.u_front.front_request;
    forced_waiting = dut.u_front.read_waiting;
    forced_acknowledge = dut.u_front.reg_ack;
    forced_take = seen[0];
    force dut.u_front.take = forced_take;
    #(0.001);
    if (dut.u_front.take !== forced_take) fail("take does not follow its force");
    @(posedge clk_reg);
    #(0.01);

    // the model takes nothing at this edge, so it gets the acknowledge of a posted write that the front end sees
    if (seen[3]) forced_request = 1;
    if (seen[2]) forced_waiting = !we;
    if (seen[1]) forced_acknowledge = we;
    force dut.u_front.front_request = forced_request;
    force dut.u_front.read_waiting = forced_waiting;
    force dut.u_front.reg_ack = forced_acknowledge;
    force model.u_frontend.reg_ack = forced_acknowledge;
    release dut.u_front.front_request;
    release dut.u_front.read_waiting;
    release dut.u_front.reg_ack;
    release model.u_frontend.reg_ack;
    release dut.u_front.take;
    #(0.01);
    if (dut.u_front.front_request !== forced_request || dut.u_front.read_waiting !== forced_waiting ||
        reg_ack !== forced_acknowledge || model_reg_ack !== forced_acknowledge)
      fail("the front end does not hold the forced view of the take");
`else
    @(posedge clk_reg);
`endif
    take_edge = reg_edge;
  endtask

  // the earlier write must not come again, and the transfer of the round is carried out as its acknowledge allows
  task automatic check_carried(input bit we, input bit [3:0] seen, input string what);
`ifdef RTL_DUT
    int held;
    int taken;
    int others;
    held = 0;
    taken = 0;
    others = 0;
    for (int i = 0; i < carried_write.size(); i++) begin
      if (carried_write[i] && carried_address[i] == ADDR_AMP_MIN && carried_data[i] == HELD_WRITE) held++;
      else if (we && carried_write[i] && carried_address[i] == ADDR_AMP_MIN && carried_data[i] == TAKEN_WRITE) taken++;
      else if (!we && !carried_write[i] && carried_address[i] == ADDR_STATUS) taken++;
      else others++;
    end
    if (held > 0) fail($sformatf("%s: the core carried out the earlier write of AMP_MIN again, %0d times", what, held));
    if (others > 0) fail($sformatf("%s: the core carried out %0d transfers that were not requested", what, others));
    if (!we && taken == 0) fail($sformatf("%s: the core never carried out the read", what));
    if (we && (taken > 1 || (taken == 0 && !seen[1])))
      fail($sformatf("%s: the core carried out the write %0d times", what, taken));
`endif
  endtask

  task automatic take_round(input bit we, input bit [3:0] seen);
    logic [31:0] data;
    logic [31:0] wanted;
    string kind;
    string what;
    int failures;
    int mismatches;
    int take_edge;
    int acknowledged;
    bit done;
    if (we) kind = "write of AMP_MIN";
    else kind = "read of STATUS";
    what = $sformatf("%s with the take seen by front_request %b, read_waiting %b, reg_ack %b and the buffer gate %b",
                     kind, seen[3], seen[2], seen[1], seen[0]);
    failures = failure_log::count;
    mismatches = reg_mismatches + core_mismatches;

    // the buffer holds a posted write, and is free again before the next request
    bounded_transfer(1, ADDR_AMP_MIN, HELD_WRITE, data, done);
    repeat (10) @(negedge clk_reg);
    carried_write.delete();
    carried_address.delete();
    carried_data.delete();

    // the transfer at the edge after the fall, and a core reset of 400 ns
    if (done) begin
      take_at_core_fall(we, TAKEN_WRITE, seen, take_edge);
      fork
        await_acknowledge(TAKE_ROUND_CYCLES, data, acknowledged, done);
        begin
          #(core_fall_time + CORE_RESET_NS - $realtime);
          rst_core_n = 1;
          core_release_edge = core_cycle;
          accept_from = core_cycle + 5;
        end
      join
      if (done) begin
        while (core_cycle <= core_release_edge + 20) @(negedge clk_core);
        if (!we) begin
          check_first_read(acknowledged, reg_edge_at_core_ready + 3, $sformatf("a core reset at the %s", what));
          if (data !== model_reg_rdata)
            fail($sformatf("%s: STATUS reads 0x%08h, the model gives 0x%08h", what, data, model_reg_rdata));
        end else if (acknowledged != (seen[1] ? take_edge : reg_edge_at_core_ready + 3)) begin
          fail($sformatf("%s: acknowledged at clk_reg edge %0d, expected %0d", what, acknowledged,
                         seen[1] ? take_edge : reg_edge_at_core_ready + 3));
        end
      end else begin
        fail($sformatf("%s: not acknowledged within %0d clk_reg cycles, the port is stuck", what, TAKE_ROUND_CYCLES));
      end
      wait_cycles(8);
      check_carried(we, seen, what);
    end

    // a write acknowledged at that edge is discarded, and the port serves transfers after the reset
    if (done) begin
      wanted = (we && !seen[1]) ? TAKEN_WRITE : 32'h0;
      bounded_transfer(0, ADDR_AMP_MIN, 32'h0, data, done);
      if (done && data !== wanted)
        fail($sformatf("%s: AMP_MIN reads 0x%08h after the core reset, expected 0x%08h", what, data, wanted));
    end
    if (done) bounded_transfer(1, ADDR_AMP_MIN, LATER_WRITE, data, done);
    if (done) bounded_transfer(0, ADDR_AMP_MIN, 32'h0, data, done);
    if (done && data !== LATER_WRITE)
      fail($sformatf("%s: AMP_MIN reads 0x%08h after a write of 0x%08h", what, data, LATER_WRITE));

    if (failure_log::count != failures || reg_mismatches + core_mismatches != mismatches) begin
      take_rounds_failed++;
      $display("take_against_core_reset: round failed, %s", what);
      recover_port();
    end
  endtask

  // a netlist holds no take to force, so runs without RTL_DUT take one round of each kind at zero delay
  task automatic run_take_against_core_reset();
    int combinations;
    take_rounds_failed = 0;
    set_mode = SET_OFF;
    carried_on = 1;
`ifdef RTL_DUT
    combinations = 16;
`else
    combinations = 1;
`endif
    for (int we = 0; we <= 1; we++)
      for (int k = 0; k < combinations; k++) take_round(we, 4'(k));
    carried_on = 0;
    $display("take_against_core_reset: %0d of %0d rounds failed", take_rounds_failed, 2 * combinations);
  endtask

  // a fire, the underrun that follows it and a new enable inside its block
  // The axis moves on the ramp, so the look-ahead crosses ramp_target(j) in the cycle before edge ramp_pulse(j) - 3.
  // Half 0 holds one wide entry and half 1, which is not ready, an entry k cycles of travel further on.
  localparam int REFIRE_STEP = 60;
  localparam int REFIRE_WIDTH = 15;
  localparam int REFIRE_FALLS = 85;
  localparam int REFIRE_FAR = 100000;

  int refire_decision;
  int refire_counted [4];
  int refire_rounds;
  int refire_merged;

  // the request rises at the clk_reg fall before planned_reg_edge, as in planned_transfer
  task automatic timed_transfer(input bit we, input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    int acknowledged;
    do @(negedge clk_reg); while (reg_edge < planned_reg_edge - 2);
    if (reg_edge != planned_reg_edge - 2) fail($sformatf("timed transfer to 0x%04h prepared too late", addr));
    reg_start(we, addr, data);
    reg_finish(unused, acknowledged);
    if (acknowledged != planned_reg_edge)
      fail($sformatf("timed transfer to 0x%04h taken at clk_reg edge %0d, planned for %0d", addr, acknowledged,
                     planned_reg_edge));
  endtask

  // the channel's first entry fires at refire_decision, and its second one lies k cycles of travel on
  // The second target sits a third of a step above the middle, so that its fine-time code differs from the first.
  task automatic load_refire(input int c, input int decision, input int k);
    int j;
    refire_decision = decision;
    j = decision + 3 - kick_edge - PULSE_DELAY;
    write_entry(c, 256, entry(c, 256, ramp_target(j + k) + REFIRE_STEP / 3, DIR_RISING, 0, 3));
    write_entry(c, 257, entry(c, 257, ramp_target(j + k) + REFIRE_FAR, DIR_RISING, 1, 3));
    write_entry(c, 0, entry(c, 0, ramp_target(j), DIR_RISING, 1, REFIRE_WIDTH));
    enable_channel(c, 0, 4);
  endtask

  task automatic check_refire(input int c, input int k, input int fires, input int misses_before, input string what);
    logic [31:0] data;
    wait_edge(refire_decision + k + 3 + REFIRE_WIDTH + 4);
    expect_fires(c, fires, "RR");
    if (fired_n[c] > 0 && fired_edge[c][0] != refire_decision + 3)
      fail($sformatf("first pulse of channel %0d %s at edge %0d, its crossing gives %0d", c, what, fired_edge[c][0],
                     refire_decision + 3));
    if (fired_n[c] > 1 && fired_edge[c][1] != refire_decision + k + 3)
      fail($sformatf("second pulse of channel %0d %s at edge %0d, its crossing gives %0d", c, what, fired_edge[c][1],
                     refire_decision + k + 3));
    check_read(channel_addr(c, CH_CONTROL), 32'h3, $sformatf("CH_CONTROL %s", what));
    check_read(channel_addr(c, CH_STATUS), 32'h1, $sformatf("CH_STATUS %s", what));
    disable_channel(c);
    finish_log(0);
    expect_misses(c, misses_before + 2 - fires);
    reg_read(channel_addr(c, CH_FIRE_COUNT), data);
    refire_rounds++;
    if (int'(data) - refire_counted[c] != fired_n[c]) begin
      refire_merged++;
      fail($sformatf("FIRE_COUNT of channel %0d rose by %0d %s, with %0d pulses", c, int'(data) - refire_counted[c],
                     what, fired_n[c]));
    end
    refire_counted[c] = int'(data);
    reg_read(channel_addr(c, CH_MISS_COUNT), data);
    if (data != 32'(misses_logged[c]))
      fail($sformatf("MISS_COUNT of channel %0d is %0d %s, the log holds %0d misses", c, data, what,
                     misses_logged[c]));
  endtask

  // the enable of half 1 lands one or two edges after the underrun, which comes one edge after the fire's decision
  task automatic refire_after_underrun(input int c, input int k, input int offset);
    int misses_before;
    string what;
    what = $sformatf("with an entry %0d cycles on, enabled at underrun offset %0d", k, offset);
    misses_before = misses_logged[c];
    plan_transfer(REFIRE_FALLS);
    load_refire(c, planned_edge - 1 - offset, k);
    timed_transfer(1, channel_addr(c, CH_CONTROL), 32'h3);
    append_half(c, 1);

    // a hit before the block has run out is missed
    check_refire(c, k, (k > REFIRE_WIDTH) ? 2 : 1, misses_before, what);
    expect_status(underrun_bit(c), what);
    reg_write(ADDR_STATUS, underrun_bit(c));
  endtask

  // a disable at the fire's decision edge or one edge later, and the next transfer an enable of half 1
  // Two writes are at least six clk_reg cycles apart, the whole block of a width-15 fire, so the second entry comes
  // after the block. It is crossed in the look-ahead sample of a set's correction, so that the run has a pulse from
  // a correction at every lane count and period.
  task automatic refire_after_disable(input int c, input int offset);
    int misses_before;
    int k;
    string what;
    what = $sformatf("disabled at decision offset %0d and enabled again", offset);
    misses_before = misses_logged[c];
    plan_transfer(REFIRE_FALLS);
    k = 40;
    while ((planned_edge - offset + 3 - kick_edge - PULSE_DELAY + k) % SET_SPACING != 0) k++;
    load_refire(c, planned_edge - offset, k);
    timed_transfer(1, channel_addr(c, CH_CONTROL), 32'h0);
    reg_write(channel_addr(c, CH_CONTROL), 32'h3);
    append_half(c, 1);
    check_refire(c, k, 2, misses_before, what);

    // a disable at the edge of the underrun is taken, and the underrun is flagged
    expect_status((offset > 0) ? underrun_bit(c) : 32'h0, what);
    reg_write(ADDR_STATUS, 32'hFFF);
  endtask

  task automatic run_refire();
    int round;
    refire_rounds = 0;
    refire_merged = 0;
    for (int c = 0; c < 4; c++) refire_counted[c] = 0;
    bring_up(4, 8, 0, 1, 0);
    ramp_setup(REFIRE_STEP);
    kick_in_stream();
    write_filter(4, 8, 0);
    check_read(ADDR_FILTER, 32'h00000804, "FILTER on the ramp");
    round = 0;
    for (int k = 6; k <= 12; k++)
      for (int offset = 1; offset <= 2; offset++) begin
        refire_after_underrun(round % 4, k, offset);
        round++;
      end
    for (int k = REFIRE_WIDTH; k <= REFIRE_WIDTH + 1; k++) begin
      refire_after_underrun(round % 4, k, 1);
      round++;
    end
    for (int offset = 0; offset <= 1; offset++) begin
      refire_after_disable(round % 4, offset);
      round++;
    end
    check_counts(1);
    expect_status(32'h0, "after the refires");
    $display("refire: %0d of %0d rounds counted more fires than pulses", refire_merged, refire_rounds);
  endtask
