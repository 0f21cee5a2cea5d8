module pct_cordic (
  input  logic               clk,
  input  logic               core_srst,
  input  logic               scan_en,
  input  logic               in_valid,
  input  logic signed [16:0] in_x,
  input  logic signed [14:0] in_y,
  output logic               out_valid,
  output logic [15:0]        phase,
  output logic [16:0]        magnitude
);

  localparam int STAGES = 6;

  // round(2^20 * atan(2^-i) / (2 pi))
  localparam logic [15:0][19:0] ANGLE = {
    20'd5,     20'd10,    20'd20,    20'd41,
    20'd81,    20'd163,   20'd326,   20'd652,
    20'd1304,  20'd2607,  20'd5213,  20'd10417,
    20'd20753, 20'd40884, 20'd77376, 20'd131072
  };

  // Each iteration wraps Y to Y_BITS[i] signed bits and X to 18 bits, so that synthesis drops the sign copies
  // above them. The wrap is exact because X stays within 0 to 222491 and Y within these widths for every value
  // that in_x and in_y can hold, as a run of all 2^32 of them through the iterations showed.
  localparam logic [15:0][4:0] Y_BITS = {
    5'd5,  5'd6,  5'd7,  5'd7,
    5'd8,  5'd9,  5'd10, 5'd11,
    5'd12, 5'd13, 5'd14, 5'd15,
    5'd16, 5'd17, 5'd17, 5'd18
  };

  logic               valid [STAGES];
  logic signed [19:0] x     [STAGES-1];
  logic signed [19:0] y     [STAGES-1];
  logic        [19:0] z     [STAGES-1];

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    localparam int FIRST = s == 0 ? 0 : 3 * s - 1;
    localparam int LAST  = s == STAGES - 1 ? 15 : 3 * s + 1;
    localparam int WIDTH = int'(Y_BITS[LAST]);

    logic               stage_in_valid;
    logic signed [19:0] x_in;
    logic signed [19:0] y_in;
    logic        [19:0] z_in;
    logic signed [19:0] x_out;
    logic signed [19:0] y_out;
    logic        [19:0] z_out;
    logic               stage_clk;

    // sign swap into the right half plane
    if (s == 0) begin : g_swap
      logic signed [19:0] x_start;
      logic signed [19:0] y_start;

      assign stage_in_valid = in_valid;
      assign x_start = 20'(in_x) <<< 1;
      assign y_start = 20'(in_y) <<< 1;
      assign x_in = x_start < 0 ? -x_start : x_start;
      assign y_in = x_start < 0 ? -y_start : y_start;
      assign z_in = x_start < 0 ? 20'h80000 : 20'h00000;
    end else begin : g_chain
      assign stage_in_valid = valid[s-1];
      assign x_in = x[s-1];
      assign y_in = y[s-1];
      assign z_in = z[s-1];
    end

    // iterations of this stage
    always_comb begin
      x_out = x_in;
      y_out = y_in;
      z_out = z_in;
      for (int i = FIRST; i <= LAST; i++) begin
        logic signed [19:0] x_shift;
        logic signed [19:0] y_shift;
        x_shift = x_out >>> i;
        y_shift = y_out >>> i;
        if (y_out < 0) begin
          x_out = x_out - y_shift;
          y_out = y_out + x_shift;
          z_out = z_out - ANGLE[i];
        end else begin
          x_out = x_out + y_shift;
          y_out = y_out - x_shift;
          z_out = z_out + ANGLE[i];
        end
        x_out = x_out & 20'sh3FFFF;
        y_out = (y_out <<< (20 - int'(Y_BITS[i]))) >>> (20 - int'(Y_BITS[i]));
      end
    end

    always_ff @(posedge clk)
      if (core_srst)
        valid[s] <= 1'b0;
      else
        valid[s] <= stage_in_valid;

    pct_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_in_valid),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    if (s < STAGES - 1) begin : g_register
      logic        [17:0]      x_stage;
      logic signed [WIDTH-1:0] y_stage;
      logic        [19:0]      z_stage;

      always_ff @(posedge stage_clk) begin
        x_stage <= x_out[17:0];
        y_stage <= y_out[WIDTH-1:0];
        z_stage <= z_out;
      end

      assign x[s] = {2'b00, x_stage};
      assign y[s] = 20'(y_stage);
      assign z[s] = z_stage;
    end else begin : g_result
      logic [19:0] z_rounded;

      assign z_rounded = z_out + 20'd8;

      always_ff @(posedge stage_clk) begin
        phase     <= z_rounded[19:4];
        magnitude <= x_out[17:1];
      end
    end
  end

  assign out_valid = valid[STAGES-1];

endmodule
