module pct_model #(
  parameter int LANES = 1
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_reg,
  input  logic         rst_reg_n,
  input  logic         s_axis_tvalid,
  input  logic [111:0] s_axis_tdata,
  output logic         m_axis_tvalid,
  output logic [71:0]  m_axis_tdata,
  output logic [3:0]   trig_pulse,
  output logic [19:0]  trig_fine,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic        request;
  logic        request_write;
  logic [15:0] request_address;
  logic [31:0] request_data;
  logic        acknowledge;
  logic        core_ready;
  logic [31:0] acknowledge_data;

  assign scan_out = 8'd0;

  pct_model_frontend u_frontend (
    .clk_reg,
    .rst_reg_n,
    .rst_core_n,
    .scan_mode,
    .reg_req,
    .reg_we,
    .reg_addr,
    .reg_wdata,
    .reg_ack,
    .reg_rdata,
    .request,
    .request_write,
    .request_address,
    .request_data,
    .acknowledge,
    .core_ready,
    .acknowledge_data
  );

  pct_model_core #(
    .LANES(LANES)
  ) u_core (
    .clk_core,
    .rst_core_n,
    .scan_mode,
    .s_axis_tvalid,
    .s_axis_tdata,
    .m_axis_tvalid,
    .m_axis_tdata,
    .trig_pulse,
    .trig_fine,
    .request,
    .request_write,
    .request_address,
    .request_data,
    .acknowledge,
    .core_ready,
    .acknowledge_data
  );

endmodule
