`default_nettype none

module pct_fine_divider (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        load,
  input  logic        rising,
  input  logic [47:0] current,
  input  logic [47:0] previous,
  input  logic [39:0] target,
  input  logic        stepping,
  output logic [4:0]  code
);

  logic        remainder_clk;
  logic        divisor_clk;
  logic [48:0] remainder;
  logic [48:0] divisor;
  logic        held_rising;
  logic [2:0]  quotient_high;
  logic [48:0] row_current;
  logic [48:0] row_previous;
  logic [48:0] row_target;
  logic [48:0] trial_sum;
  logic [48:0] trial_carry;
  logic [48:0] first_addend;
  logic [48:0] first_operand;
  logic        first_subtract;
  logic [48:0] first_result;
  logic        first_bit;
  logic [48:0] second_addend;
  logic [48:0] second_operand;
  logic        second_subtract;
  logic        second_carry;
  logic [48:0] second_result;
  logic        second_bit;

  // both directions take non-restoring steps on the signed divisor cur - prev, and a falling crossing keeps the
  // one's complement of its remainder, so the sign bit alone gives each quotient bit

  // a channel fires at most once in four cycles, so the two adders form cur - prev and the first trial in the
  // decision cycle and then make two steps in each of the next two cycles

  // first trial as two rows
  assign row_current = {current[47], current};
  assign row_previous = {previous[47], previous};
  assign row_target = {~target, 9'h1FF};
  assign trial_sum = row_current ^ row_previous ^ row_target;
  assign trial_carry = {(row_current[47:0] & row_previous[47:0]) | (row_current[47:0] & row_target[47:0])
                        | (row_previous[47:0] & row_target[47:0]), 1'b0};

  // first adder
  always_comb begin
    if (stepping) begin
      first_addend = {remainder[47:0], !held_rising};
      first_operand = divisor;
      first_subtract = remainder[48] ^ held_rising;
    end else begin
      first_addend = row_current;
      first_operand = row_previous;
      first_subtract = 1'b1;
    end
  end

  assign first_result = first_addend + (first_operand ^ {49{first_subtract}}) + 49'(first_subtract);
  assign first_bit = first_result[48] ^ held_rising;

  // second adder
  always_comb begin
    if (stepping) begin
      second_addend = {first_result[47:0], !held_rising};
      second_operand = divisor;
      second_subtract = first_bit;
      second_carry = first_bit;
    end else begin
      second_addend = trial_sum;
      second_operand = trial_carry;
      second_subtract = 1'b0;
      second_carry = rising;
    end
  end

  assign second_result = second_addend + (second_operand ^ {49{second_subtract}}) + 49'(second_carry);
  assign second_bit = second_result[48] ^ (stepping ? held_rising : rising);

  // registers
  pct_clock_gate u_remainder_gate (
    .clk         (clk),
    .enable      (load | stepping),
    .test_enable (scan_en),
    .gated_clk   (remainder_clk)
  );

  pct_clock_gate u_divisor_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (divisor_clk)
  );

  always_ff @(posedge remainder_clk) begin
    remainder <= second_result;
    if (stepping) begin
      quotient_high <= {quotient_high[2], first_bit, second_bit};
    end else begin
      quotient_high <= {second_bit, 2'b00};
    end
  end

  always_ff @(posedge divisor_clk) begin
    divisor <= first_result;
    held_rising <= rising;
  end

  assign code = ~{quotient_high, first_bit, second_bit};

endmodule
