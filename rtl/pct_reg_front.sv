module pct_reg_front (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        core_reset_pin_n,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        front_request,
  output logic        front_write,
  output logic [15:0] front_address,
  output logic [31:0] front_wdata,
  input  logic        core_acknowledge,
  input  logic [31:0] core_rdata,
  input  logic        core_ready
);

  logic acknowledge_seen;
  logic ready_seen;
  logic core_reset_n;
  logic ready_current;
  logic read_waiting;
  logic buffer_free;
  logic take;
  logic finish;
  logic answer;
  logic retry;
  logic buffer_clk;
  logic rdata_clk;

  // both synchronizers keep running through a front-end reset, because the first transfer after it
  // must see the core's levels as they are.
  pct_sync #(
    .WIDTH (2)
  ) u_core_sync (
    .clk      (clk),
    .data_in  ({core_acknowledge, core_ready}),
    .data_out ({acknowledge_seen, ready_seen})
  );

  // core reset in this domain
  // The ready flag reaches this domain several edges after rst_core_n falls, so the pin itself stops a take from
  // its fall until the synchronizer has shown the flag low. The flag falls asynchronously to clk, so at one edge
  // front_request, read_waiting and reg_ack may each see the take or miss it. No clock gate takes the flag, and each
  // combination is one that a core reset allows: a request raised then meets a core in reset and is dropped, a
  // read is served again once the core is ready, and a posted write acknowledged then is discarded.
  pct_reset_sync u_core_reset (
    .clk         (clk),
    .reset_in_n  (core_reset_pin_n),
    .scan_mode   (scan_mode),
    .reset_out_n (core_reset_n)
  );

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      ready_current <= 1'b0;
    end else if (!ready_seen) begin
      ready_current <= 1'b1;
    end
  end

  // handshake steps
  assign buffer_free = !front_request && !read_waiting && !acknowledge_seen;
  assign take = reg_req && !reg_ack && buffer_free && ready_seen && ready_current;
  assign finish = front_request && (acknowledge_seen || !ready_seen);
  assign answer = front_request && acknowledge_seen && ready_seen && !front_write;
  assign retry = read_waiting && !front_request && !acknowledge_seen && ready_seen;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      front_request <= 1'b0;
      read_waiting <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      if (take || retry) begin
        front_request <= 1'b1;
      end else if (finish) begin
        front_request <= 1'b0;
      end

      if (take) begin
        read_waiting <= !reg_we;
      end else if (answer) begin
        read_waiting <= 1'b0;
      end

      reg_ack <= (take && reg_we) || answer || (reg_ack && reg_req);
    end
  end

  // transfer buffer
  // The gate leaves out ready_current, so the buffer takes the requester's transfer at an edge where that flag
  // falls, whether or not the take is seen. It holds still while the front end is in reset, because the core may
  // still carry out the transfer that the reset abandoned until its synchronizer sees the request level fall.
  pct_clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (reg_req && !reg_ack && buffer_free && ready_seen && reset_n),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    front_write <= reg_we;
    front_address <= reg_addr;
    front_wdata <= reg_wdata;
  end

  // read data
  pct_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (answer),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge reset_n) begin
    if (!reset_n) begin
      reg_rdata <= '0;
    end else begin
      reg_rdata <= core_rdata;
    end
  end

endmodule
