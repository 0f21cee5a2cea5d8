module pct_unwrap (
  input  logic                  clk,
  input  logic                  core_srst,
  input  logic                  scan_en,
  input  logic                  in_valid,
  input  logic [3:0][15:0]      phase,
  input  logic [3:0][16:0]      magnitude,
  input  logic [16:0]           amp_min,
  input  logic [16:0]           amp_max,
  input  logic [3:0][39:0]      shadow_offset,
  input  logic                  apply_request,
  input  logic                  preset_request,
  input  logic [39:0]           prediction,
  output logic                  out_valid,
  output logic [3:0][39:0]      position,
  output logic [3:0]            window,
  output logic                  out_preset,
  output logic [3:0]            head_out,
  output logic                  all_out
);

  logic [3:0][39:0] offset;
  logic [3:0][39:0] unwrapped;
  logic [3:0]       in_window;
  logic [39:0]      reference;
  logic             apply_pending;
  logic             preset_pending;
  logic             apply;
  logic             preset;
  logic             position_clk;
  logic             offset_clk;

  // commands wait for the next set
  assign apply  = apply_pending || apply_request;
  assign preset = preset_pending || preset_request;

  always_ff @(posedge clk)
    if (core_srst) begin
      apply_pending  <= 1'b0;
      preset_pending <= 1'b0;
    end else begin
      apply_pending  <= apply && !in_valid;
      preset_pending <= preset && !in_valid;
    end

  // window check and unwrap
  for (genvar h = 0; h < 4; h++) begin : g_head
    logic [15:0] delta;

    assign in_window[h] = magnitude[h] >= amp_min && magnitude[h] <= amp_max;
    assign delta = phase[h] + offset[h][15:0] - position[h][15:0];
    assign unwrapped[h] = position[h] + 40'($signed(delta))
                        + (apply ? shadow_offset[h] : 40'd0) - (apply ? offset[h] : 40'd0);
  end

  // reload reference
  always_comb begin
    reference = prediction;
    for (int h = 3; h >= 0; h--)
      if (in_window[h])
        reference = unwrapped[h];
  end

  always_ff @(posedge clk)
    if (core_srst) begin
      out_valid  <= 1'b0;
      out_preset <= 1'b0;
      head_out   <= 4'd0;
      all_out    <= 1'b0;
    end else begin
      out_valid  <= in_valid;
      out_preset <= in_valid && preset;
      head_out   <= in_valid ? ~in_window : 4'd0;
      all_out    <= in_valid && in_window == 4'd0;
    end

  // aligned positions
  pct_clock_gate u_position_gate (
    .clk         (clk),
    .enable      (in_valid || core_srst),
    .test_enable (scan_en),
    .gated_clk   (position_clk)
  );

  always_ff @(posedge position_clk)
    if (core_srst)
      position <= '0;
    else
      for (int h = 0; h < 4; h++)
        position[h] <= in_window[h] ? unwrapped[h] : reference;

  always_ff @(posedge position_clk)
    window <= in_window;

  // active offsets
  pct_clock_gate u_offset_gate (
    .clk         (clk),
    .enable      ((in_valid && apply) || core_srst),
    .test_enable (scan_en),
    .gated_clk   (offset_clk)
  );

  always_ff @(posedge offset_clk)
    if (core_srst)
      offset <= '0;
    else
      offset <= shadow_offset;

endmodule
