module pct_top #(
  parameter int LANES = 1
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_reg,
  input  logic         rst_reg_n,
  input  logic         s_axis_tvalid,
  input  logic [111:0] s_axis_tdata,
  output logic         m_axis_tvalid,
  output logic [71:0]  m_axis_tdata,
  output logic [3:0]   trig_pulse,
  output logic [19:0]  trig_fine,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int SLOTS = 4 / LANES;

  logic                              reg_reset_n;
  logic                              front_request;
  logic                              front_write;
  logic [15:0]                       front_address;
  logic [31:0]                       front_wdata;
  logic                              core_acknowledge;
  logic [31:0]                       core_rdata;
  logic                              core_ready;
  logic                              core_reset_n;
  logic                              core_srst_sram;
  logic                              core_srst;
  logic [31:0]                       timestamp;
  logic                              bus_write;
  logic [5:0]                        bus_offset;
  logic [31:0]                       bus_wdata;
  logic [3:0]                        channel_request;
  logic [3:0]                        channel_ready;
  logic [3:0][31:0]                  channel_rdata;
  logic                              log_request;
  logic                              log_ready;
  logic [31:0]                       log_rdata;
  logic                              log_lost;
  logic [3:0]                        record_valid;
  logic [3:0][17:0]                  record;
  logic [3:0]                        underrun;
  logic [4:0]                        shift_p;
  logic [4:0]                        shift_v;
  logic [5:0]                        lookahead;
  logic [16:0]                       amp_min;
  logic [16:0]                       amp_max;
  logic [3:0][13:0]                  offset_sin;
  logic [3:0][13:0]                  offset_cos;
  logic [3:0][15:0]                  gain;
  logic [3:0][15:0]                  phase_coef;
  logic [3:0][39:0]                  shadow_offset;
  logic                              apply_request;
  logic                              preset_request;
  logic                              early_set;
  logic [3:0]                        head_out;
  logic                              all_out;
  logic                              coast_stop;
  logic                              lane_valid;
  logic [1:0]                        lane_slot;
  logic [LANES-1:0][27:0]            lane_sample;
  logic                              heads_valid;
  logic [LANES-1:0][SLOTS-1:0][15:0] lane_phase;
  logic [LANES-1:0][SLOTS-1:0][16:0] lane_magnitude;
  logic [3:0][15:0]                  head_phase;
  logic [3:0][16:0]                  head_magnitude;
  logic                              unwrap_valid;
  logic                              unwrap_preset;
  logic [3:0][39:0]                  unwrap_position;
  logic [3:0]                        unwrap_window;
  logic                              fused_valid;
  logic                              fused_all_out;
  logic                              fused_preset;
  logic [39:0]                       fused;
  logic [39:0]                       prediction;
  logic [47:0]                       broadcast_position;
  logic [23:0]                       broadcast_velocity;
  logic                              broadcast_valid;
  logic                              broadcast_jump;
  logic [47:0]                       lookahead_position;
  logic [47:0]                       lookahead_previous;
  logic                              lookahead_jump;

  // scan chains are stitched after placement
  assign scan_out = '0;

  // register port
  pct_reset_sync u_reg_reset (
    .clk         (clk_reg),
    .reset_in_n  (rst_reg_n),
    .scan_mode   (scan_mode),
    .reset_out_n (reg_reset_n)
  );

  pct_reg_front u_front (
    .clk              (clk_reg),
    .reset_n          (reg_reset_n),
    .core_reset_pin_n (rst_core_n),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .front_request    (front_request),
    .front_write      (front_write),
    .front_address    (front_address),
    .front_wdata      (front_wdata),
    .core_acknowledge (core_acknowledge),
    .core_rdata       (core_rdata),
    .core_ready       (core_ready)
  );

  pct_regs u_regs (
    .clk                (clk_core),
    .rst_core_n         (rst_core_n),
    .scan_mode          (scan_mode),
    .scan_en            (scan_en),
    .front_request      (front_request),
    .front_write        (front_write),
    .front_address      (front_address),
    .front_wdata        (front_wdata),
    .core_acknowledge   (core_acknowledge),
    .core_rdata         (core_rdata),
    .core_ready         (core_ready),
    .core_reset_n       (core_reset_n),
    .core_srst_sram     (core_srst_sram),
    .core_srst          (core_srst),
    .timestamp          (timestamp),
    .bus_write          (bus_write),
    .bus_offset         (bus_offset),
    .bus_wdata          (bus_wdata),
    .channel_request    (channel_request),
    .channel_ready      (channel_ready),
    .channel_rdata      (channel_rdata),
    .log_request        (log_request),
    .log_ready          (log_ready),
    .log_rdata          (log_rdata),
    .early_set          (early_set),
    .all_out            (all_out),
    .set_in_window      (unwrap_valid && !all_out),
    .log_lost           (log_lost),
    .underrun           (underrun),
    .head_out           (head_out),
    .broadcast_position (broadcast_position),
    .broadcast_velocity (broadcast_velocity),
    .shift_p            (shift_p),
    .shift_v            (shift_v),
    .lookahead          (lookahead),
    .amp_min            (amp_min),
    .amp_max            (amp_max),
    .offset_sin         (offset_sin),
    .offset_cos         (offset_cos),
    .gain               (gain),
    .phase_coef         (phase_coef),
    .shadow_offset      (shadow_offset),
    .apply_request      (apply_request),
    .preset_request     (preset_request),
    .coast_stop         (coast_stop)
  );

  // sample input and lanes
  pct_input #(
    .LANES (LANES)
  ) u_input (
    .clk           (clk_core),
    .core_srst     (core_srst),
    .scan_en       (scan_en),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tdata  (s_axis_tdata),
    .lane_valid    (lane_valid),
    .lane_slot     (lane_slot),
    .lane_sample   (lane_sample),
    .early_set     (early_set)
  );

  // lane 0 carries the valid, since every lane finishes its set in the same cycle
  for (genvar l = 0; l < LANES; l++) begin : u_lane
    logic lane_done;

    pct_lane #(
      .LANES (LANES),
      .LANE  (l)
    ) u_unit (
      .clk           (clk_core),
      .core_srst     (core_srst),
      .scan_en       (scan_en),
      .in_valid      (lane_valid),
      .in_slot       (lane_slot),
      .in_sample     (lane_sample[l]),
      .offset_sin    (offset_sin),
      .offset_cos    (offset_cos),
      .gain          (gain),
      .phase_coef    (phase_coef),
      .out_valid     (lane_done),
      .out_phase     (lane_phase[l]),
      .out_magnitude (lane_magnitude[l])
    );

    if (l == 0) begin : valid_source
      assign heads_valid = lane_done;
    end
  end

  for (genvar h = 0; h < 4; h++) begin : head_order
    assign head_phase[h] = lane_phase[h % LANES][h / LANES];
    assign head_magnitude[h] = lane_magnitude[h % LANES][h / LANES];
  end

  // unwrap, fusion, filter and look-ahead
  pct_unwrap u_unwrap (
    .clk            (clk_core),
    .core_srst      (core_srst),
    .scan_en        (scan_en),
    .in_valid       (heads_valid),
    .phase          (head_phase),
    .magnitude      (head_magnitude),
    .amp_min        (amp_min),
    .amp_max        (amp_max),
    .shadow_offset  (shadow_offset),
    .apply_request  (apply_request),
    .preset_request (preset_request),
    .prediction     (prediction),
    .out_valid      (unwrap_valid),
    .position       (unwrap_position),
    .window         (unwrap_window),
    .out_preset     (unwrap_preset),
    .head_out       (head_out),
    .all_out        (all_out)
  );

  pct_fusion u_fusion (
    .clk         (clk_core),
    .core_srst   (core_srst),
    .scan_en     (scan_en),
    .in_valid    (unwrap_valid),
    .position    (unwrap_position),
    .window      (unwrap_window),
    .in_preset   (unwrap_preset),
    .prediction  (prediction),
    .out_valid   (fused_valid),
    .fused       (fused),
    .out_all_out (fused_all_out),
    .out_preset  (fused_preset)
  );

  pct_filter u_filter (
    .clk                (clk_core),
    .core_srst          (core_srst),
    .scan_en            (scan_en),
    .in_valid           (fused_valid),
    .fused              (fused),
    .in_all_out         (fused_all_out),
    .in_preset          (fused_preset),
    .shift_p            (shift_p),
    .shift_v            (shift_v),
    .broadcast_position (broadcast_position),
    .broadcast_velocity (broadcast_velocity),
    .broadcast_valid    (broadcast_valid),
    .broadcast_jump     (broadcast_jump),
    .prediction         (prediction)
  );

  pct_lookahead u_lookahead (
    .clk                (clk_core),
    .core_reset_n       (core_reset_n),
    .core_srst          (core_srst),
    .scan_en            (scan_en),
    .broadcast_position (broadcast_position),
    .broadcast_velocity (broadcast_velocity),
    .broadcast_valid    (broadcast_valid),
    .broadcast_jump     (broadcast_jump),
    .lookahead          (lookahead),
    .lookahead_position (lookahead_position),
    .lookahead_previous (lookahead_previous),
    .lookahead_jump     (lookahead_jump),
    .m_axis_tvalid      (m_axis_tvalid),
    .m_axis_tdata       (m_axis_tdata)
  );

  // trigger channels
  for (genvar c = 0; c < 4; c++) begin : u_trigger
    pct_trigger #(
      .CHANNEL (c)
    ) u_unit (
      .clk                (clk_core),
      .core_reset_n       (core_reset_n),
      .core_srst_sram     (core_srst_sram),
      .core_srst          (core_srst),
      .scan_en            (scan_en),
      .lookahead_position (lookahead_position),
      .lookahead_previous (lookahead_previous),
      .lookahead_jump     (lookahead_jump),
      .coast_stop         (coast_stop),
      .bus_write          (bus_write),
      .bus_offset         (bus_offset),
      .bus_wdata          (bus_wdata),
      .channel_request    (channel_request[c]),
      .channel_ready      (channel_ready[c]),
      .channel_rdata      (channel_rdata[c]),
      .trig_pulse         (trig_pulse[c]),
      .trig_fine          (trig_fine[5*c+4:5*c]),
      .record_valid       (record_valid[c]),
      .record             (record[c]),
      .underrun           (underrun[c])
    );
  end

  // log
  pct_log u_log (
    .clk            (clk_core),
    .core_srst      (core_srst),
    .core_srst_sram (core_srst_sram),
    .scan_en        (scan_en),
    .timestamp      (timestamp),
    .record_valid   (record_valid),
    .record         (record),
    .log_request    (log_request),
    .bus_write      (bus_write),
    .bus_offset     (bus_offset[3:0]),
    .log_ready      (log_ready),
    .log_rdata      (log_rdata),
    .log_lost       (log_lost)
  );

endmodule
