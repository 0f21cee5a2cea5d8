`timescale 1ns/1ps
module pct_reset_tb;
  localparam real CORE_HALF = 4.1665;
  localparam real REG_HALF = 10.0;
  localparam int CYCLES_AFTER_RESET = 400;

  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n;
  logic rst_reg_n;
  wire m_axis_tvalid;
  wire [71:0] m_axis_tdata;
  wire [3:0] trig_pulse;
  wire [19:0] trig_fine;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [7:0] scan_out;

  pct_top dut (
    .clk_core(clk_core), .rst_core_n(rst_core_n), .clk_reg(clk_reg), .rst_reg_n(rst_reg_n),
    .s_axis_tvalid(1'b0), .s_axis_tdata('0),
    .m_axis_tvalid(m_axis_tvalid), .m_axis_tdata(m_axis_tdata),
    .trig_pulse(trig_pulse), .trig_fine(trig_fine),
    .reg_req(1'b0), .reg_we(1'b0), .reg_addr('0), .reg_wdata('0), .reg_ack(reg_ack), .reg_rdata(reg_rdata),
    .scan_en(1'b0), .scan_mode(1'b0), .scan_in('0), .scan_out(scan_out));

  always #(CORE_HALF) clk_core = ~clk_core;
  always #(REG_HALF) clk_reg = ~clk_reg;

  // checks from the third edge of each clock after the reset pins fall
  bit checking_core = 0;
  bit checking_reg = 0;
  int core_samples = 0;
  int reg_samples = 0;
  int unknown_tvalid = 0;
  int unknown_pulse = 0;
  int unknown_ack = 0;
  realtime first_tvalid = 0;
  realtime first_pulse = 0;
  realtime first_ack = 0;

  always @(negedge clk_core) begin
    if (checking_core) begin
      core_samples++;
      if ($isunknown(m_axis_tvalid)) begin
        if (unknown_tvalid++ == 0)
          first_tvalid = $realtime;
      end
      if ($isunknown(trig_pulse)) begin
        if (unknown_pulse++ == 0)
          first_pulse = $realtime;
      end
    end
  end

  always @(negedge clk_reg) begin
    if (checking_reg) begin
      reg_samples++;
      if ($isunknown(reg_ack)) begin
        if (unknown_ack++ == 0)
          first_ack = $realtime;
      end
    end
  end

  int passed = 0;
  int failed = 0;

  task automatic verdict(string name, int unknown, int samples, realtime first);
    if (samples == 0) begin
      $display("FAIL %s: never sampled", name);
      failed++;
    end else if (unknown == 0) begin
      $display("PASS %s: known in all %0d samples through and after reset", name, samples);
      passed++;
    end else begin
      $display("FAIL %s: unknown in %0d of %0d samples, first at %0.3f ns", name, unknown, samples, first);
      failed++;
    end
  endtask

  initial begin
    // The pins start high so that their fall is an event for every flop that they clear.
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    #3;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    fork
      begin
        repeat (3) @(posedge clk_core);
        checking_core = 1;
      end
      begin
        repeat (3) @(posedge clk_reg);
        checking_reg = 1;
      end
    join

    // core released first and off both clocks' edges
    repeat (20) @(posedge clk_reg);
    #1.3 rst_core_n = 1'b1;
    repeat (7) @(posedge clk_reg);
    #3.1 rst_reg_n = 1'b1;

    repeat (CYCLES_AFTER_RESET) @(posedge clk_core);
    @(negedge clk_reg);
    @(negedge clk_reg);

    verdict("m_axis_tvalid", unknown_tvalid, core_samples, first_tvalid);
    verdict("trig_pulse", unknown_pulse, core_samples, first_pulse);
    verdict("reg_ack", unknown_ack, reg_samples, first_ack);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $error("a control output is unknown after reset");
    $finish;
  end
endmodule
