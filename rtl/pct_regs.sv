module pct_regs (
  input  logic               clk,
  input  logic               rst_core_n,
  input  logic               scan_mode,
  input  logic               scan_en,
  input  logic               front_request,
  input  logic               front_write,
  input  logic [15:0]        front_address,
  input  logic [31:0]        front_wdata,
  output logic               core_acknowledge,
  output logic [31:0]        core_rdata,
  output logic               core_ready,
  output logic               core_reset_n,
  output logic               core_srst_sram,
  output logic               core_srst,
  output logic [31:0]        timestamp,
  output logic               bus_write,
  output logic [5:0]         bus_offset,
  output logic [31:0]        bus_wdata,
  output logic [3:0]         channel_request,
  input  logic [3:0]         channel_ready,
  input  logic [3:0][31:0]   channel_rdata,
  output logic               log_request,
  input  logic               log_ready,
  input  logic [31:0]        log_rdata,
  input  logic               early_set,
  input  logic               all_out,
  input  logic               set_in_window,
  input  logic               log_lost,
  input  logic [3:0]         underrun,
  input  logic [3:0]         head_out,
  input  logic [47:0]        broadcast_position,
  input  logic [23:0]        broadcast_velocity,
  output logic [4:0]         shift_p,
  output logic [4:0]         shift_v,
  output logic [5:0]         lookahead,
  output logic [16:0]        amp_min,
  output logic [16:0]        amp_max,
  output logic [3:0][13:0]   offset_sin,
  output logic [3:0][13:0]   offset_cos,
  output logic [3:0][15:0]   gain,
  output logic [3:0][15:0]   phase_coef,
  output logic [3:0][39:0]   shadow_offset,
  output logic               apply_request,
  output logic               preset_request,
  output logic               coast_stop
);

  localparam logic [31:0] BLOCK_ID = 32'h5043_5403;
  localparam logic [11:0] STATUS_BITS = 12'hFFF;

  logic [3:0]        ready_count;
  logic              request_seen;
  logic              active;
  logic              aligned;
  logic              request_clk;
  logic [7:0]        request_address;
  logic              request_write;
  logic              global_hit;
  logic              head_hit;
  logic              channel_hit;
  logic              log_hit;
  logic [1:0]        channel;
  logic [1:0]        head;
  logic [7:0]        global_offset;
  logic [4:0]        head_offset;
  logic              ready;
  logic              complete;
  logic              read_complete;
  logic              global_write;
  logic              config_write;
  logic              status_write;
  logic              early_clear;
  logic              command_write;
  logic              snapshot_load;
  logic [11:0]       status;
  logic              status_clk;
  logic              early_clk;
  logic              timestamp_clk;
  logic [7:0]        timestamp_low;
  logic [23:0]       timestamp_high;
  logic [11:0]       status_set;
  logic [11:0]       status_clear;
  logic [15:0]       early_count;
  logic [15:0]       snapshot_position;
  logic [23:0]       snapshot_velocity;
  logic [15:0]       coast_limit;
  logic [15:0]       coast_count;
  logic [15:0]       coast_next;
  logic              coast_reached;
  logic              coast_open;
  logic [31:0]       global_rdata;
  logic [3:0][31:0]  head_rdata;
  logic [31:0]       rdata;
  logic              config_clk;
  logic              snapshot_clk;
  logic              rdata_clk;

  // reset tree
  pct_reset_sync u_reset_sync (
    .clk         (clk),
    .reset_in_n  (rst_core_n),
    .scan_mode   (scan_mode),
    .reset_out_n (core_reset_n)
  );

  always_ff @(posedge clk) begin
    core_srst_sram <= !core_reset_n;
    core_srst <= core_srst_sram;
  end

  // the ready flag stays low for sixteen cycles after core_srst falls, which is longer than the
  // front end needs to see it low after a core reset of any length.
  always_ff @(posedge clk) begin
    if (core_srst) begin
      ready_count <= '0;
      core_ready <= 1'b0;
    end else begin
      if (ready_count != 4'd15) begin
        ready_count <= ready_count + 4'd1;
      end
      core_ready <= ready_count == 4'd15;
    end
  end

  // timestamp
  always_ff @(posedge clk) begin
    if (core_srst) begin
      timestamp_low <= '0;
    end else begin
      timestamp_low <= timestamp_low + 8'd1;
    end
  end

  pct_clock_gate u_timestamp_gate (
    .clk         (clk),
    .enable      (core_srst || timestamp_low == 8'hFF),
    .test_enable (scan_en),
    .gated_clk   (timestamp_clk)
  );

  always_ff @(posedge timestamp_clk) begin
    if (core_srst) begin
      timestamp_high <= '0;
    end else begin
      timestamp_high <= timestamp_high + 24'd1;
    end
  end

  assign timestamp = {timestamp_high, timestamp_low};

  // request from the front end
  pct_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk      (clk),
    .data_in  (front_request),
    .data_out (request_seen)
  );

  // requests stop while core_srst_sram is high, because a table write taken then would be
  // acknowledged with its SRAM enable already cleared.
  assign active = request_seen && !core_acknowledge && core_ready && !core_srst_sram;

  // decoded transfer
  // The copy loads while request_seen is low and may catch the buffer changing, but it is read only while
  // request_seen is high. Its last load, at the edge that raises request_seen, comes a clk_core cycle after the
  // buffer settled. It equals the buffer during an access only while a clk_reg cycle spans two clk_core edges.
  assign aligned = front_address[1:0] == 2'b00;

  pct_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (!request_seen),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_address <= front_address[7:0];
    request_write <= front_write;
    global_hit <= aligned && front_address[15:8] == 8'h00;
    head_hit <= aligned && front_address[15:7] == 9'h002 && front_address[4:0] <= 5'h14;
    channel_hit <= aligned && front_address[15:8] == 8'h02 && front_address[5:0] <= 6'h20;
    log_hit <= aligned && front_address[15:4] == 12'h030;
  end

  assign channel = request_address[7:6];
  assign head = request_address[6:5];
  assign global_offset = request_address;
  assign head_offset = request_address[4:0];

  // core register bus
  assign bus_write = request_write;
  assign bus_offset = request_address[5:0];
  assign bus_wdata = front_wdata;

  for (genvar c = 0; c < 4; c++) begin : channel_select
    assign channel_request[c] = active && channel_hit && channel == c;
  end

  assign log_request = active && log_hit;

  always_comb begin
    if (channel_hit) begin
      ready = channel_ready[channel];
    end else if (log_hit) begin
      ready = log_ready;
    end else begin
      ready = 1'b1;
    end
  end

  assign complete = active && ready;
  assign read_complete = complete && !request_write;

  // acknowledge level
  always_ff @(posedge clk) begin
    if (core_srst) begin
      core_acknowledge <= 1'b0;
    end else if (core_acknowledge) begin
      core_acknowledge <= request_seen;
    end else begin
      core_acknowledge <= complete;
    end
  end

  // global writes
  // Global and head-bank accesses are always ready, so they are decoded without the ready mux, which
  // would otherwise put the trigger channels' decision logic ahead of these enables.
  assign global_write = active && request_write && global_hit;
  assign config_write = global_write && (global_offset == 8'h04 || global_offset == 8'h08 || global_offset == 8'h0C
                                         || global_offset == 8'h2C);
  assign command_write = global_write && global_offset == 8'h10;
  assign status_write = global_write && global_offset == 8'h14;
  assign early_clear = global_write && global_offset == 8'h18;
  assign snapshot_load = active && !request_write && global_hit && global_offset == 8'h20;

  // filter and amplitude window
  pct_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (core_srst || config_write),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (core_srst) begin
      shift_p <= 5'd4;
      shift_v <= 5'd8;
      lookahead <= '0;
      amp_min <= '0;
      amp_max <= '1;
      coast_limit <= 16'h1000;
    end else begin
      if (global_offset == 8'h04) begin
        shift_p <= front_wdata[4:0];
        shift_v <= front_wdata[12:8];
        lookahead <= front_wdata[21:16];
      end
      if (global_offset == 8'h08) begin
        amp_min <= front_wdata[16:0];
      end
      if (global_offset == 8'h0C) begin
        amp_max <= front_wdata[16:0];
      end
      if (global_offset == 8'h2C) begin
        coast_limit <= front_wdata[15:0];
      end
    end
  end

  // commands
  always_ff @(posedge clk) begin
    if (core_srst) begin
      apply_request <= 1'b0;
      preset_request <= 1'b0;
    end else begin
      apply_request <= command_write && front_wdata[0];
      preset_request <= command_write && front_wdata[1];
    end
  end

  // coast limit
  always_comb begin
    if (set_in_window) begin
      coast_next = '0;
    end else if (coast_count == 16'hFFFF) begin
      coast_next = coast_count;
    end else begin
      coast_next = coast_count + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_srst) begin
      coast_count <= '0;
    end else begin
      coast_count <= coast_next;
    end
  end

  // after a core reset, COAST is held off until the first set with a head in its window has cleared the count, so
  // that the default limit does not stop a stream that starts late
  always_ff @(posedge clk) begin
    if (core_srst) begin
      coast_open <= 1'b0;
    end else if (set_in_window) begin
      coast_open <= 1'b1;
    end
  end

  assign coast_reached = coast_open && coast_limit != 16'd0 && coast_next >= coast_limit;
  assign coast_stop = status[3];

  // an event in the same cycle as a write that clears its STATUS bit sets the bit again, to avoid
  // losing the event.
  assign status_set = {head_out, underrun, coast_reached, log_lost, all_out, early_set};
  assign status_clear = status_write ? front_wdata[11:0] : 12'd0;

  pct_clock_gate u_status_gate (
    .clk         (clk),
    .enable      (core_srst || status_set != 12'd0 || status_write),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (core_srst) begin
      status <= '0;
    end else begin
      status <= (status_set | (status & ~status_clear)) & STATUS_BITS;
    end
  end

  pct_clock_gate u_early_gate (
    .clk         (clk),
    .enable      (core_srst || early_clear || early_set),
    .test_enable (scan_en),
    .gated_clk   (early_clk)
  );

  always_ff @(posedge early_clk) begin
    if (core_srst || early_clear) begin
      early_count <= '0;
    end else if (early_set && early_count != 16'hFFFF) begin
      early_count <= early_count + 16'd1;
    end
  end

  // position snapshot
  pct_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (core_srst || snapshot_load),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    if (core_srst) begin
      snapshot_position <= '0;
      snapshot_velocity <= '0;
    end else begin
      snapshot_position <= broadcast_position[47:32];
      snapshot_velocity <= broadcast_velocity;
    end
  end

  // head banks
  for (genvar h = 0; h < 4; h++) begin : head_bank
    logic        bank_write;
    logic        bank_clk;
    logic [13:0] sin_offset;
    logic [13:0] cos_offset;
    logic [15:0] head_gain;
    logic [15:0] head_phase;
    logic [39:0] position_offset;

    assign bank_write = active && request_write && head_hit && head == h;

    pct_clock_gate u_gate (
      .clk         (clk),
      .enable      (core_srst || bank_write),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      if (core_srst) begin
        sin_offset <= '0;
        cos_offset <= '0;
        head_gain <= 16'h8000;
        head_phase <= '0;
        position_offset <= '0;
      end else begin
        if (head_offset == 5'h00) begin
          sin_offset <= front_wdata[13:0];
        end
        if (head_offset == 5'h04) begin
          cos_offset <= front_wdata[13:0];
        end
        if (head_offset == 5'h08) begin
          head_gain <= front_wdata[15:0];
        end
        if (head_offset == 5'h0C) begin
          head_phase <= front_wdata[15:0];
        end
        if (head_offset == 5'h10) begin
          position_offset[31:0] <= front_wdata;
        end
        if (head_offset == 5'h14) begin
          position_offset[39:32] <= front_wdata[7:0];
        end
      end
    end

    assign offset_sin[h] = sin_offset;
    assign offset_cos[h] = cos_offset;
    assign gain[h] = head_gain;
    assign phase_coef[h] = head_phase;
    assign shadow_offset[h] = position_offset;

    always_comb begin
      case (head_offset)
        5'h00: head_rdata[h] = {18'd0, sin_offset};
        5'h04: head_rdata[h] = {18'd0, cos_offset};
        5'h08: head_rdata[h] = {16'd0, head_gain};
        5'h0C: head_rdata[h] = {16'd0, head_phase};
        5'h10: head_rdata[h] = position_offset[31:0];
        5'h14: head_rdata[h] = {24'd0, position_offset[39:32]};
        default: head_rdata[h] = '0;
      endcase
    end
  end

  // read data
  always_comb begin
    case (global_offset)
      8'h00: global_rdata = BLOCK_ID;
      8'h04: global_rdata = {10'd0, lookahead, 3'd0, shift_v, 3'd0, shift_p};
      8'h08: global_rdata = {15'd0, amp_min};
      8'h0C: global_rdata = {15'd0, amp_max};
      8'h14: global_rdata = {20'd0, status};
      8'h18: global_rdata = {16'd0, early_count};
      8'h1C: global_rdata = timestamp;
      8'h20: global_rdata = broadcast_position[31:0];
      8'h24: global_rdata = {16'd0, snapshot_position};
      8'h28: global_rdata = {{8{snapshot_velocity[23]}}, snapshot_velocity};
      8'h2C: global_rdata = {16'd0, coast_limit};
      default: global_rdata = '0;
    endcase
  end

  always_comb begin
    if (channel_hit) begin
      rdata = channel_rdata[channel];
    end else if (log_hit) begin
      rdata = log_rdata;
    end else if (head_hit) begin
      rdata = head_rdata[head];
    end else if (global_hit) begin
      rdata = global_rdata;
    end else begin
      rdata = '0;
    end
  end

  pct_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (read_complete),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    core_rdata <= rdata;
  end

endmodule
