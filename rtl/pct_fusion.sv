module pct_fusion (
  input  logic                clk,
  input  logic                core_srst,
  input  logic                scan_en,
  input  logic                in_valid,
  input  logic [3:0][39:0]    position,
  input  logic [3:0]          window,
  input  logic                in_preset,
  input  logic [39:0]         prediction,
  output logic                out_valid,
  output logic [39:0]         fused,
  output logic                out_all_out,
  output logic                out_preset
);

  logic signed [39:0] value [4];
  logic signed [39:0] low_01;
  logic signed [39:0] high_01;
  logic signed [39:0] low_23;
  logic signed [39:0] high_23;
  logic signed [39:0] middle_low;
  logic signed [39:0] middle_high;
  logic               middle_valid;
  logic               middle_all_out;
  logic               middle_preset;
  logic               middle_clk;
  logic               fused_clk;
  logic        [40:0] middle_sum;

  // failed heads take the prediction
  for (genvar h = 0; h < 4; h++) begin : g_value
    assign value[h] = window[h] ? position[h] : prediction;
  end

  // The ranking keeps only the middle pair, because the sum of four less the smallest and the largest is the sum
  // of the middle two. Once both pairs are sorted, the larger low and the smaller high are that pair.
  assign low_01  = value[0] < value[1] ? value[0] : value[1];
  assign high_01 = value[0] < value[1] ? value[1] : value[0];
  assign low_23  = value[2] < value[3] ? value[2] : value[3];
  assign high_23 = value[2] < value[3] ? value[3] : value[2];

  always_ff @(posedge clk)
    if (core_srst)
      middle_valid <= 1'b0;
    else
      middle_valid <= in_valid;

  pct_clock_gate u_middle_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (middle_clk)
  );

  always_ff @(posedge middle_clk) begin
    middle_low     <= low_01 < low_23 ? low_23 : low_01;
    middle_high    <= high_01 < high_23 ? high_01 : high_23;
    middle_all_out <= window == 4'd0;
    middle_preset  <= in_preset;
  end

  // floor mean of the middle two
  assign middle_sum = 41'(middle_low) + 41'(middle_high);

  always_ff @(posedge clk)
    if (core_srst)
      out_valid <= 1'b0;
    else
      out_valid <= middle_valid;

  pct_clock_gate u_fused_gate (
    .clk         (clk),
    .enable      (middle_valid),
    .test_enable (scan_en),
    .gated_clk   (fused_clk)
  );

  always_ff @(posedge fused_clk) begin
    fused       <= middle_sum[40:1];
    out_all_out <= middle_all_out;
    out_preset  <= middle_preset;
  end

endmodule
