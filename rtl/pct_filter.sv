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

  // fused set
  assign fused_scaled = {fused, 8'd0};
  assign preset = in_valid && in_preset;

  // correction of the registered innovation
  assign position_step = innovation_valid ? innovation >>> shift_p : 48'sd0;
  assign velocity_step = innovation_valid ? 24'(innovation >>> shift_v) : 24'd0;
  assign position_next = position + 48'(velocity) + position_step;

  // update
  always_ff @(posedge clk)
    if (core_srst) begin
      position <= '0;
      velocity <= '0;
    end else if (preset) begin
      position <= fused_scaled;
      velocity <= '0;
    end else begin
      position <= position_next;
      velocity <= velocity + velocity_step;
    end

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
  always_ff @(posedge clk) begin
    broadcast_position <= position;
    broadcast_velocity <= velocity;
  end

  assign predicted = broadcast_position + 48'($signed(broadcast_velocity)) * 48'd5;

  always_ff @(posedge clk)
    prediction <= predicted[47:8];

endmodule
