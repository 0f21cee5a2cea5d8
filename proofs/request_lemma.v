module proof_request_lemma (
  input        active,
  input [15:0] front_address,
  input        front_write,
  input [7:0]  request_address,
  input        request_write,
  input        global_hit,
  input        head_hit,
  input        channel_hit,
  input        log_hit
);

  wire aligned = front_address[1:0] == 2'b00;

  // the decoded copy against a decode of the buffer
  wire held = request_address == front_address[7:0] && request_write == front_write
    && global_hit == (aligned && front_address[15:8] == 8'h00)
    && head_hit == (aligned && front_address[15:7] == 9'h002 && front_address[4:0] <= 5'h14)
    && channel_hit == (aligned && front_address[15:8] == 8'h02 && front_address[5:0] <= 6'h20)
    && log_hit == (aligned && front_address[15:4] == 12'h030);

  always @* begin
    if (active)
      assert (held);
  end

endmodule
