module pct_input #(
  parameter int LANES = 1
) (
  input  logic                   clk,
  input  logic                   core_srst,
  input  logic                   scan_en,
  input  logic                   s_axis_tvalid,
  input  logic [111:0]           s_axis_tdata,
  output logic                   lane_valid,
  output logic [1:0]             lane_slot,
  output logic [LANES-1:0][27:0] lane_sample,
  output logic                   early_set
);

  localparam int SLOTS = 4 / LANES;
  localparam int SLOT_BITS = SLOTS == 4 ? 2 : 1;

  if (LANES != 1 && LANES != 2 && LANES != 4) begin : g_lanes_check
    $error("LANES must be 1, 2 or 4");
  end

  logic                 sample_valid;
  logic [111:0]         sample;
  logic                 sample_clk;
  logic                 ready;
  logic                 accept;
  logic                 last_slot;
  logic                 next_valid;
  logic [SLOT_BITS-1:0] slot;
  logic [SLOT_BITS-1:0] next_slot;
  logic                 lane_clk;

  // acceptance spacing
  if (SLOTS == 1) begin : g_ready_always
    assign ready = 1'b1;
  end else begin : g_ready_spaced
    assign ready = !sample_valid && !(lane_valid && 32'(slot) + 2 < SLOTS);
  end

  assign accept = s_axis_tvalid && !core_srst && ready;

  always_ff @(posedge clk)
    early_set <= s_axis_tvalid && !core_srst && !ready;

  // input register
  always_ff @(posedge clk)
    sample_valid <= accept;

  pct_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk)
    sample <= s_axis_tdata;

  // head distribution
  assign last_slot = 32'(slot) == SLOTS - 1;
  assign next_valid = sample_valid || (lane_valid && !last_slot);

  always_ff @(posedge clk)
    if (core_srst)
      lane_valid <= 1'b0;
    else
      lane_valid <= next_valid;

  if (SLOTS == 1) begin : g_one_slot
    assign slot = 1'b0;
    assign next_slot = 1'b0;
  end else begin : g_slots
    assign next_slot = sample_valid ? '0 : slot + 1'b1;

    always_ff @(posedge clk)
      if (core_srst)
        slot <= '0;
      else if (next_valid)
        slot <= next_slot;
  end

  assign lane_slot = 2'(slot);

  pct_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (next_valid),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    always_ff @(posedge lane_clk)
      for (int k = 0; k < SLOTS; k++)
        if (32'(next_slot) == k)
          lane_sample[l] <= sample[28 * (k * LANES + l) +: 28];
  end

endmodule
