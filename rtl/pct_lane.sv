module pct_lane #(
  parameter int LANES = 1,
  parameter int LANE  = 0
) (
  input  logic                           clk,
  input  logic                           core_srst,
  input  logic                           scan_en,
  input  logic                           in_valid,
  input  logic [1:0]                     in_slot,
  input  logic [27:0]                    in_sample,
  input  logic [3:0][13:0]               offset_sin,
  input  logic [3:0][13:0]               offset_cos,
  input  logic [3:0][15:0]               gain,
  input  logic [3:0][15:0]               phase_coef,
  output logic                           out_valid,
  output logic [4/LANES-1:0][15:0]       out_phase,
  output logic [4/LANES-1:0][16:0]       out_magnitude
);

  localparam int SLOTS = 4 / LANES;
  localparam int SLOT_BITS = SLOTS == 4 ? 2 : 1;

  logic               vector_valid;
  logic signed [16:0] vector_x;
  logic signed [14:0] vector_y;
  logic               cordic_valid;
  logic [15:0]        cordic_phase;
  logic [16:0]        cordic_magnitude;
  logic               last_slot;

  pct_correct #(
    .LANES (LANES),
    .LANE  (LANE)
  ) u_correct (
    .clk        (clk),
    .core_srst  (core_srst),
    .scan_en    (scan_en),
    .in_valid   (in_valid),
    .in_slot    (in_slot),
    .in_sample  (in_sample),
    .offset_sin (offset_sin),
    .offset_cos (offset_cos),
    .gain       (gain),
    .phase_coef (phase_coef),
    .out_valid  (vector_valid),
    .out_x      (vector_x),
    .out_y      (vector_y)
  );

  pct_cordic u_cordic (
    .clk       (clk),
    .core_srst (core_srst),
    .scan_en   (scan_en),
    .in_valid  (vector_valid),
    .in_x      (vector_x),
    .in_y      (vector_y),
    .out_valid (cordic_valid),
    .phase     (cordic_phase),
    .magnitude (cordic_magnitude)
  );

  // earlier slots wait for the last one
  if (SLOTS == 1) begin : g_direct
    assign last_slot = 1'b1;
  end else begin : g_hold
    logic [SLOTS-2:0][15:0] hold_phase;
    logic [SLOTS-2:0][16:0] hold_magnitude;
    logic [SLOT_BITS-1:0]   slot;
    logic                   hold_clk;

    assign last_slot = 32'(slot) == SLOTS - 1;

    always_ff @(posedge clk)
      if (core_srst)
        slot <= '0;
      else if (cordic_valid)
        slot <= last_slot ? '0 : slot + 1'b1;

    pct_clock_gate u_hold_gate (
      .clk         (clk),
      .enable      (cordic_valid && !last_slot),
      .test_enable (scan_en),
      .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      hold_phase[SLOTS-2]     <= cordic_phase;
      hold_magnitude[SLOTS-2] <= cordic_magnitude;
      for (int k = 0; k < SLOTS - 2; k++) begin
        hold_phase[k]     <= hold_phase[k+1];
        hold_magnitude[k] <= hold_magnitude[k+1];
      end
    end

    assign out_phase[SLOTS-2:0]     = hold_phase;
    assign out_magnitude[SLOTS-2:0] = hold_magnitude;
  end

  assign out_valid = cordic_valid && last_slot;
  assign out_phase[SLOTS-1]     = cordic_phase;
  assign out_magnitude[SLOTS-1] = cordic_magnitude;

endmodule
