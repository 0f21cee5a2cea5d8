module pct_correct #(
  parameter int LANES = 1,
  parameter int LANE  = 0
) (
  input  logic                  clk,
  input  logic                  core_srst,
  input  logic                  scan_en,
  input  logic                  in_valid,
  input  logic [1:0]            in_slot,
  input  logic [27:0]           in_sample,
  input  logic [3:0][13:0]      offset_sin,
  input  logic [3:0][13:0]      offset_cos,
  input  logic [3:0][15:0]      gain,
  input  logic [3:0][15:0]      phase_coef,
  output logic                  out_valid,
  output logic signed [16:0]    out_x,
  output logic signed [14:0]    out_y
);

  localparam int SLOTS = 4 / LANES;

  logic               diff_valid;
  logic               diff_clk;
  logic               out_clk;
  logic [13:0]        offset_sin_head;
  logic [13:0]        offset_cos_head;
  logic [15:0]        gain_head;
  logic [15:0]        phase_head;
  logic signed [14:0] sin_diff;
  logic signed [14:0] cos_diff;
  logic [1:0]         diff_slot;
  logic signed [16:0] gain_signed;
  logic signed [15:0] phase_signed;
  logic signed [31:0] cos_rounded;
  logic signed [31:0] sin_rounded;

  // offsets of the head in this slot
  always_comb begin
    offset_sin_head = offset_sin[LANE];
    offset_cos_head = offset_cos[LANE];
    for (int k = 1; k < SLOTS; k++)
      if (32'(in_slot) == k) begin
        offset_sin_head = offset_sin[k * LANES + LANE];
        offset_cos_head = offset_cos[k * LANES + LANE];
      end
  end

  // offset subtract
  always_ff @(posedge clk)
    if (core_srst)
      diff_valid <= 1'b0;
    else
      diff_valid <= in_valid;

  pct_clock_gate u_diff_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (diff_clk)
  );

  always_ff @(posedge diff_clk) begin
    sin_diff  <= 15'($signed(in_sample[13:0])) - 15'($signed(offset_sin_head));
    cos_diff  <= 15'($signed(in_sample[27:14])) - 15'($signed(offset_cos_head));
    diff_slot <= in_slot;
  end

  // gain and phase of the same head
  always_comb begin
    gain_head  = gain[LANE];
    phase_head = phase_coef[LANE];
    for (int k = 1; k < SLOTS; k++)
      if (32'(diff_slot) == k) begin
        gain_head  = gain[k * LANES + LANE];
        phase_head = phase_coef[k * LANES + LANE];
      end
  end

  // gain and phase products
  assign gain_signed  = {1'b0, gain_head};
  assign phase_signed = phase_head;
  assign cos_rounded  = cos_diff * gain_signed + 32'sd16384;
  assign sin_rounded  = sin_diff * phase_signed + 32'sd16384;

  always_ff @(posedge clk)
    if (core_srst)
      out_valid <= 1'b0;
    else
      out_valid <= diff_valid;

  pct_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (diff_valid),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_x <= cos_rounded[31:15] + sin_rounded[31:15];
    out_y <= sin_diff;
  end

endmodule
