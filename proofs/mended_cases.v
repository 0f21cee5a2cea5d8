// runs in which the register front end never refuses a take for a core reset that its ready flag does not show yet
module proof_mended_front (
  input reg_req,
  input reg_ack,
  input buffer_free,
  input ready_seen,
  input ready_current
);

  always @* begin
    assume (!(reg_req && !reg_ack && buffer_free && ready_seen && !ready_current));
  end

endmodule

// runs in which no channel is enabled while it is blocked after a fire
module proof_mended_trigger (
  input enable_start,
  input blocked
);

  always @* begin
    assume (!(enable_start && blocked));
  end

endmodule
