module pct_lookahead (
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic        core_srst,
  input  logic        scan_en,
  input  logic [47:0] broadcast_position,
  input  logic [23:0] broadcast_velocity,
  input  logic        broadcast_valid,
  input  logic        broadcast_jump,
  input  logic [5:0]  lookahead,
  output logic [47:0] lookahead_position,
  output logic [47:0] lookahead_previous,
  output logic        lookahead_jump,
  output logic        m_axis_tvalid,
  output logic [71:0] m_axis_tdata
);

  logic [47:0] band_position;
  logic [23:0] band_velocity;
  logic        band_valid;
  logic        band_jump;
  logic        stream_clk;
  logic signed [47:0] travel;

  // band copy
  always_ff @(posedge clk) begin
    band_position <= broadcast_position;
    band_velocity <= broadcast_velocity;
  end

  always_ff @(posedge clk)
    if (core_srst) begin
      band_valid <= 1'b0;
      band_jump  <= 1'b0;
    end else begin
      band_valid <= broadcast_valid;
      band_jump  <= broadcast_jump;
    end

  // look-ahead position
  assign travel = $signed(band_velocity) * $signed({1'b0, lookahead});

  always_ff @(posedge clk)
    lookahead_position <= band_position + travel;

  always_ff @(posedge clk)
    lookahead_previous <= lookahead_position;

  always_ff @(posedge clk)
    if (core_srst)
      lookahead_jump <= 1'b0;
    else
      lookahead_jump <= band_jump;

  // position stream
  always_ff @(posedge clk or negedge core_reset_n)
    if (!core_reset_n)
      m_axis_tvalid <= 1'b0;
    else
      m_axis_tvalid <= band_valid & !core_srst;

  pct_clock_gate u_stream_gate (
    .clk         (clk),
    .enable      (band_valid | core_srst),
    .test_enable (scan_en),
    .gated_clk   (stream_clk)
  );

  always_ff @(posedge stream_clk)
    if (core_srst)
      m_axis_tdata <= '0;
    else
      m_axis_tdata <= {band_velocity, band_position};

endmodule
