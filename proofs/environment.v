module proof_environment #(
  parameter RATIO = 2
) (
  input clk_core,
  input clk_reg,
  input rst_core_n,
  input rst_reg_n,
  input scan_en,
  input scan_mode
);

  reg       core_last = 1'b0;
  reg       reg_last = 1'b0;
  reg [1:0] core_edges = 2'd3;
  wire      core_rise = clk_core && !core_last;
  wire      reg_rise = clk_reg && !reg_last;

  // clk_core edges since the last clk_reg edge
  always @($global_clock) begin
    core_last <= clk_core;
    reg_last <= clk_reg;
    if (reg_rise)
      core_edges <= 2'd0;
    else if (core_rise && core_edges != 2'd3)
      core_edges <= core_edges + 2'd1;
  end

  // functional mode, both resets at the start
  always @* begin
    assume (!scan_en);
    assume (!scan_mode);
    if ($initstate) begin
      assume (!rst_core_n);
      assume (!rst_reg_n);
    end
    if (reg_rise)
      assume (core_edges >= RATIO);
  end

endmodule
