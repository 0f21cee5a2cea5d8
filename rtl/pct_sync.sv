module pct_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] first;

  always_ff @(posedge clk) begin
    first <= data_in;
    data_out <= first;
  end

endmodule
