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
  logic        [47:0] lookahead_next;
  logic        [19:0] band_low;
  logic        [27:0] band_high;
  logic        [19:0] position_low;
  logic        [27:0] position_high;
  logic        [19:0] previous_low;
  logic        [27:0] previous_high;
  logic               band_high_clk;
  logic               band_velocity_clk;
  logic               position_high_clk;
  logic               previous_high_clk;

  // band copy
  // Bits 47:20 of the positions and the velocity load only when they would change.
  always_ff @(posedge clk)
    band_low <= broadcast_position[19:0];

  pct_clock_gate u_band_high_gate (
    .clk         (clk),
    .enable      (core_srst || band_high != broadcast_position[47:20]),
    .test_enable (scan_en),
    .gated_clk   (band_high_clk)
  );

  always_ff @(posedge band_high_clk)
    band_high <= broadcast_position[47:20];

  assign band_position = {band_high, band_low};

  pct_clock_gate u_band_velocity_gate (
    .clk         (clk),
    .enable      (core_srst || band_velocity != broadcast_velocity),
    .test_enable (scan_en),
    .gated_clk   (band_velocity_clk)
  );

  always_ff @(posedge band_velocity_clk)
    band_velocity <= broadcast_velocity;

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

  assign lookahead_next = band_position + travel;

  always_ff @(posedge clk)
    position_low <= lookahead_next[19:0];

  pct_clock_gate u_position_high_gate (
    .clk         (clk),
    .enable      (core_srst || position_high != lookahead_next[47:20]),
    .test_enable (scan_en),
    .gated_clk   (position_high_clk)
  );

  always_ff @(posedge position_high_clk)
    position_high <= lookahead_next[47:20];

  assign lookahead_position = {position_high, position_low};

  always_ff @(posedge clk)
    previous_low <= position_low;

  pct_clock_gate u_previous_high_gate (
    .clk         (clk),
    .enable      (core_srst || previous_high != position_high),
    .test_enable (scan_en),
    .gated_clk   (previous_high_clk)
  );

  always_ff @(posedge previous_high_clk)
    previous_high <= position_high;

  assign lookahead_previous = {previous_high, previous_low};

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
