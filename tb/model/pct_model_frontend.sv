module pct_model_frontend (
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        rst_core_n,
  input  logic        scan_mode,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        request,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_data,
  input  logic        acknowledge,
  input  logic        core_ready,
  input  logic [31:0] acknowledge_data
);

  logic reset_meta;
  logic reset_sync;
  logic acknowledge_meta;
  logic acknowledge_seen;
  logic ready_meta;
  logic ready_seen;
  logic reset_pending;
  logic take;

  always_ff @(posedge clk_reg or negedge rst_reg_n)
    if (!rst_reg_n) {reset_sync, reset_meta} <= 2'b00;
    else {reset_sync, reset_meta} <= {reset_meta, 1'b1};

  wire reset_n = scan_mode ? rst_reg_n : reset_sync;

  // levels from the core
  // these synchronizers keep running through a register port reset, so the first transfer after it can be taken at
  // the third edge
  always_ff @(posedge clk_reg) begin
    acknowledge_meta <= acknowledge;
    acknowledge_seen <= acknowledge_meta;
    ready_meta <= core_ready;
    ready_seen <= ready_meta;
  end

  // core reset not yet shown by the ready synchronizer
  // The ready flag falls three clk_core edges after rst_core_n and needs two clk_reg edges more, so the pin itself
  // stops a take from its fall until the synchronized flag has been seen low.
  always_ff @(posedge clk_reg or negedge rst_core_n)
    if (!rst_core_n) reset_pending <= 1'b1;
    else if (!ready_seen) reset_pending <= 1'b0;

  assign take = ready_seen && !reset_pending && !request && !acknowledge_seen && reg_req && !reg_ack;

  // held transfer, no reset
  always_ff @(posedge clk_reg)
    if (reset_n && take) begin
      request_write <= reg_we;
      request_address <= reg_addr;
      request_data <= reg_wdata;
    end

  always_ff @(posedge clk_reg or negedge reset_n)
    if (!reset_n) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      if (reg_ack && !reg_req) reg_ack <= 1'b0;

      if (!ready_seen) begin
        request <= 1'b0;
      end else if (request && acknowledge_seen) begin
        request <= 1'b0;
        if (!request_write) begin
          reg_rdata <= acknowledge_data;
          reg_ack <= 1'b1;
        end
      end else if (take) begin
        request <= 1'b1;
        if (reg_we) reg_ack <= 1'b1;
      end
    end

endmodule
