module pct_filter (
  input  logic        clk,
  input  logic        core_srst,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [39:0] fused,
  input  logic        in_all_out,
  input  logic        in_preset,
  input  logic [4:0]  shift_p,
  input  logic [4:0]  shift_v,
  output logic [47:0] broadcast_position,
  output logic [23:0] broadcast_velocity,
  output logic        broadcast_valid,
  output logic        broadcast_jump,
  output logic [39:0] prediction
);

  logic signed [47:0] position;
  logic signed [23:0] velocity;
  logic signed [47:0] innovation;
  logic               innovation_valid;
  logic               innovation_clk;
  logic signed [47:0] position_step;
  logic        [23:0] velocity_step;
  logic signed [47:0] position_next;
  logic signed [47:0] fused_scaled;
  logic               preset;
  logic               set_valid;
  logic               update_valid;
  logic               update_jump;
  logic        [47:0] predicted;
  logic        [19:0] broadcast_low;
  logic        [27:0] broadcast_high;
  logic        [11:0] prediction_low;
  logic        [27:0] prediction_high;
  logic               velocity_clk;
  logic               broadcast_high_clk;
  logic               broadcast_velocity_clk;
  logic               prediction_high_clk;

  // fused set
  assign fused_scaled = {fused, 8'd0};
  assign preset = in_valid && in_preset;

  // correction of the registered innovation
  assign position_step = innovation_valid ? innovation >>> shift_p : 48'sd0;
  assign velocity_step = innovation_valid ? 24'(innovation >>> shift_v) : 24'd0;
  assign position_next = position + 48'(velocity) + position_step;

  // update
  always_ff @(posedge clk)
    if (core_srst)
      position <= '0;
    else if (preset)
      position <= fused_scaled;
    else
      position <= position_next;

  pct_clock_gate u_velocity_gate (
    .clk         (clk),
    .enable      (core_srst || preset || innovation_valid),
    .test_enable (scan_en),
    .gated_clk   (velocity_clk)
  );

  always_ff @(posedge velocity_clk)
    if (core_srst || preset)
      velocity <= '0;
    else
      velocity <= velocity + velocity_step;

  // innovation against the position after this edge
  always_ff @(posedge clk)
    if (core_srst)
      innovation_valid <= 1'b0;
    else
      innovation_valid <= in_valid && !in_preset;

  pct_clock_gate u_innovation_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (innovation_clk)
  );

  // The subtract repeats the three terms of the update instead of taking position_next, so that one
  // carry-save tree feeds one carry chain rather than two chains in series.
  always_ff @(posedge innovation_clk)
    if (in_all_out)
      innovation <= '0;
    else
      innovation <= fused_scaled - position - 48'(velocity) - position_step;

  // stream valid and preset flag
  always_ff @(posedge clk)
    if (core_srst) begin
      set_valid       <= 1'b0;
      update_valid    <= 1'b0;
      update_jump     <= 1'b0;
      broadcast_valid <= 1'b0;
      broadcast_jump  <= 1'b0;
    end else begin
      set_valid       <= in_valid;
      update_valid    <= set_valid;
      update_jump     <= preset;
      broadcast_valid <= update_valid;
      broadcast_jump  <= update_jump;
    end

  // broadcast copy and prediction
  // Bits 47:20 of a position change in about one cycle in sixty at the workload's speed, so they and the
  // velocity copy load only when they would change.
  always_ff @(posedge clk)
    broadcast_low <= position[19:0];

  pct_clock_gate u_broadcast_high_gate (
    .clk         (clk),
    .enable      (core_srst || broadcast_high != position[47:20]),
    .test_enable (scan_en),
    .gated_clk   (broadcast_high_clk)
  );

  always_ff @(posedge broadcast_high_clk)
    broadcast_high <= position[47:20];

  pct_clock_gate u_broadcast_velocity_gate (
    .clk         (clk),
    .enable      (core_srst || broadcast_velocity != velocity),
    .test_enable (scan_en),
    .gated_clk   (broadcast_velocity_clk)
  );

  always_ff @(posedge broadcast_velocity_clk)
    broadcast_velocity <= velocity;

  assign predicted = broadcast_position + 48'($signed(broadcast_velocity)) * 48'd5;

  always_ff @(posedge clk)
    prediction_low <= predicted[19:8];

  pct_clock_gate u_prediction_high_gate (
    .clk         (clk),
    .enable      (core_srst || prediction_high != predicted[47:20]),
    .test_enable (scan_en),
    .gated_clk   (prediction_high_clk)
  );

  always_ff @(posedge prediction_high_clk)
    prediction_high <= predicted[47:20];

  assign broadcast_position = {broadcast_high, broadcast_low};
  assign prediction = {prediction_high, prediction_low};

endmodule
