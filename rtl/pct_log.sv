module pct_log (
  input  logic             clk,
  input  logic             core_srst,
  input  logic             core_srst_sram,
  input  logic             scan_en,
  input  logic [3:0]       record_valid,
  input  logic [31:0]      timestamp,
  input  logic [3:0][17:0] record,
  input  logic             log_request,
  input  logic             bus_write,
  input  logic [3:0]       bus_offset,
  output logic             log_ready,
  output logic [31:0]      log_rdata,
  output logic             log_lost
);

  logic [7:0][49:0] fifo;
  logic [31:0]      stamp;
  logic [2:0]       fifo_write_pointer;
  logic [2:0]       fifo_read_pointer;
  logic [3:0]       fifo_count;
  logic [3:0]       fifo_free;
  logic [3:0][2:0]  rank;
  logic [3:0]       accept;
  logic [3:0]       dropped;
  logic [2:0]       accept_count;
  logic [2:0]       drop_count;
  logic [16:0]      dropped_sum;
  logic [15:0]      dropped_total;
  logic [9:0]       log_count;
  logic [8:0]       log_write_pointer;
  logic [8:0]       log_read_pointer;
  logic             record_read;
  logic             dropped_clear;
  logic             in_flight;
  logic             read_issue;
  logic             drain;
  logic             pointer_clk;
  logic             dropped_clk;
  logic             access_clk;
  logic             sram_clk;
  logic             sram_write;
  logic             sram_read;
  logic [8:0]       sram_address;
  logic [2:0]       written_pointer;
  logic [63:0]      sram_read_data;
  logic             read_returning;
  logic             read_done;
  logic             capture_clk;
  logic [49:0]      captured;
  logic             captured_valid;

  // records in channel order
  assign rank[0] = 3'd0;
  assign rank[1] = {2'd0, record_valid[0]};
  assign rank[2] = rank[1] + {2'd0, record_valid[1]};
  assign rank[3] = rank[2] + {2'd0, record_valid[2]};
  assign fifo_free = 4'd8 - fifo_count;

  for (genvar j = 0; j < 4; j++) begin : admit
    assign accept[j] = record_valid[j] && {1'b0, rank[j]} < fifo_free;
    assign dropped[j] = record_valid[j] && !accept[j];
  end

  assign accept_count = {2'd0, accept[0]} + {2'd0, accept[1]} + {2'd0, accept[2]} + {2'd0, accept[3]};
  assign drop_count = {2'd0, dropped[0]} + {2'd0, dropped[1]} + {2'd0, dropped[2]} + {2'd0, dropped[3]};
  assign log_lost = |dropped;

  // Every record admitted in a cycle was decided three edges earlier, so the time stamp is common to them. Bits
  // 63:50 of a record are always zero and are neither stored nor read from the SRAM.
  assign stamp = timestamp - 32'd3;

  // fifo places
  for (genvar s = 0; s < 8; s++) begin : place
    logic [3:0]  take;
    logic [17:0] data;
    logic [49:0] entry;
    logic        place_clk;

    for (genvar j = 0; j < 4; j++) begin : source
      assign take[j] = accept[j] && fifo_write_pointer + rank[j] == 3'(s);
    end

    always_comb begin
      data = '0;
      for (int j = 0; j < 4; j++) begin
        data = data | ({64{take[j]}} & record[j]);
      end
    end

    pct_clock_gate u_gate (
      .clk         (clk),
      .enable      (|take),
      .test_enable (scan_en),
      .gated_clk   (place_clk)
    );

    always_ff @(posedge place_clk) begin
      entry <= {data, stamp};
    end

    assign fifo[s] = entry;
  end

  // a log read takes the SRAM ahead of the FIFO to keep readout from waiting on firing.
  assign record_read = log_request && !bus_write && bus_offset == 4'h4;
  assign in_flight = sram_read || read_returning || read_done;
  assign read_issue = record_read && log_count != 10'd0 && !in_flight;
  assign drain = fifo_count != 4'd0 && log_count != 10'd512 && !read_issue;

  pct_clock_gate u_pointer_gate (
    .clk         (clk),
    .enable      (core_srst || record_valid != 4'd0 || drain || read_issue),
    .test_enable (scan_en),
    .gated_clk   (pointer_clk)
  );

  always_ff @(posedge pointer_clk) begin
    if (core_srst) begin
      fifo_write_pointer <= '0;
      fifo_read_pointer <= '0;
      fifo_count <= '0;
      log_write_pointer <= '0;
      log_read_pointer <= '0;
      log_count <= '0;
    end else begin
      fifo_write_pointer <= fifo_write_pointer + accept_count;
      fifo_read_pointer <= fifo_read_pointer + {2'd0, drain};
      fifo_count <= fifo_count + {1'b0, accept_count} - {3'd0, drain};
      log_write_pointer <= log_write_pointer + {8'd0, drain};
      log_read_pointer <= log_read_pointer + {8'd0, read_issue};
      log_count <= log_count + {9'd0, drain} - {9'd0, read_issue};
    end
  end

  // dropped records
  assign dropped_clear = log_request && bus_write && bus_offset == 4'hC;
  assign dropped_sum = {1'b0, dropped_total} + {14'd0, drop_count};

  pct_clock_gate u_dropped_gate (
    .clk         (clk),
    .enable      (core_srst || dropped_clear || dropped != 4'd0),
    .test_enable (scan_en),
    .gated_clk   (dropped_clk)
  );

  always_ff @(posedge dropped_clk) begin
    if (core_srst || dropped_clear) begin
      dropped_total <= '0;
    end else if (dropped_sum[16]) begin
      dropped_total <= 16'hFFFF;
    end else begin
      dropped_total <= dropped_sum[15:0];
    end
  end

  // sram inputs
  // The SRAM writes the FIFO place that the last cycle drained, which no record can take before that edge.
  assign written_pointer = fifo_read_pointer - 3'd1;

  always_ff @(posedge clk) begin
    if (core_srst_sram) begin
      sram_write <= 1'b0;
      sram_read <= 1'b0;
    end else begin
      sram_write <= drain;
      sram_read <= read_issue;
    end
  end

  pct_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (read_issue || drain),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    sram_address <= read_issue ? log_read_pointer : log_write_pointer;
  end

  pct_clock_gate u_sram_gate (
    .clk         (clk),
    .enable      (sram_write || sram_read),
    .test_enable (scan_en),
    .gated_clk   (sram_clk)
  );

  pct_sram_512x64 u_log_sram (
    .clk        (sram_clk),
    .enable     (sram_write || sram_read),
    .write      (sram_write),
    .read       (sram_read),
    .address    (sram_address),
    .write_data ({14'd0, fifo[written_pointer]}),
    .read_data  (sram_read_data)
  );

  // read return
  always_ff @(posedge clk) begin
    if (core_srst) begin
      read_returning <= 1'b0;
      read_done <= 1'b0;
      captured_valid <= 1'b0;
    end else begin
      read_returning <= sram_read;
      read_done <= read_returning;
      captured_valid <= captured_valid || read_returning;
    end
  end

  pct_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_returning),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  // each SRAM output bit goes straight into its flop, because the read path has little setup margin.
  always_ff @(posedge capture_clk) begin
    captured <= sram_read_data[49:0];
  end

  // register reads
  assign log_ready = !record_read || read_done || (log_count == 10'd0 && !in_flight);

  always_comb begin
    case (bus_offset)
      4'h0: log_rdata = {22'd0, log_count};
      4'h4: log_rdata = read_done ? captured[31:0] : 32'd0;
      4'h8: log_rdata = captured_valid ? {14'd0, captured[49:32]} : 32'd0;
      4'hC: log_rdata = {16'd0, dropped_total};
      default: log_rdata = '0;
    endcase
  end

endmodule
