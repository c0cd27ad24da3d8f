// Fansipan-VAA virtual aperture assembler, top level
module fansipan_vaa
  import vaa_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic [63:0] s_axis_tdata,
  input  logic [6:0]  s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // Resets
  logic reset;
  logic cfg_reset;
  logic handshake_reset;

  vaa_reset_sync core_reset_sync (
    .clock      (core_clk),
    .reset_n_pin(core_rst_n),
    .test_mode  (test_mode),
    .reset      (reset)
  );

  vaa_reset_sync cfg_reset_sync (
    .clock      (cfg_clk),
    .reset_n_pin(cfg_rst_n),
    .test_mode  (test_mode),
    .reset      (cfg_reset)
  );

  vaa_reset_sync handshake_reset_sync (
    .clock      (core_clk),
    .reset_n_pin(cfg_rst_n),
    .test_mode  (test_mode),
    .reset      (handshake_reset)
  );

  // Control
  logic                           input_enable;
  logic                           clear_request;
  logic                           clear_done;
  logic [GAP_COUNT_WIDTH-1:0]     gap_count;
  logic                           ingress_idle;
  logic                           writer_idle;
  logic                           reader_idle;
  logic                           predictor_idle;
  logic                           packer_idle;
  logic                           short_cell_event;
  logic                           long_cell_event;
  logic                           fragment_event;
  logic                           ingress_saturated;
  logic                           fill_saturated;
  logic                           predict_saturated;
  logic                           saturation_event;

  assign saturation_event = ingress_saturated | fill_saturated | predict_saturated;

  // Table buses
  logic                           channel_ce;
  logic                           channel_we;
  logic [CHANNEL_INDEX_WIDTH-1:0] channel_addr;
  logic [CHANNEL_ENTRY_WIDTH-1:0] channel_wdata;
  logic [CHANNEL_ENTRY_WIDTH-1:0] channel_rdata;
  logic                           cossin_ce;
  logic                           cossin_we;
  logic [COSSIN_INDEX_WIDTH-1:0]  cossin_addr;
  logic [SAMPLE_WIDTH-1:0]        cossin_wdata;
  logic [SAMPLE_WIDTH-1:0]        cossin_rdata;
  logic                           gap_ce;
  logic                           gap_we;
  logic [GAP_INDEX_WIDTH-1:0]     gap_addr;
  logic [GAP_ENTRY_WIDTH-1:0]     gap_wdata;
  logic [GAP_ENTRY_WIDTH-1:0]     gap_rdata;

  vaa_register_port register_port (
    .cfg_clk         (cfg_clk),
    .cfg_reset       (cfg_reset),
    .cfg_req         (cfg_req),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata),
    .clock           (core_clk),
    .reset           (reset),
    .handshake_reset (handshake_reset),
    .scan_en         (scan_en),
    .input_enable    (input_enable),
    .clear_request   (clear_request),
    .clear_done      (clear_done),
    .gap_count       (gap_count),
    .ingress_idle    (ingress_idle),
    .writer_idle     (writer_idle),
    .reader_idle     (reader_idle),
    .predictor_idle  (predictor_idle),
    .packer_idle     (packer_idle),
    .short_cell_event(short_cell_event),
    .long_cell_event (long_cell_event),
    .fragment_event  (fragment_event),
    .saturation_event(saturation_event),
    .channel_ce      (channel_ce),
    .channel_we      (channel_we),
    .channel_addr    (channel_addr),
    .channel_wdata   (channel_wdata),
    .channel_rdata   (channel_rdata),
    .cossin_ce       (cossin_ce),
    .cossin_we       (cossin_we),
    .cossin_addr     (cossin_addr),
    .cossin_wdata    (cossin_wdata),
    .cossin_rdata    (cossin_rdata),
    .gap_ce          (gap_ce),
    .gap_we          (gap_we),
    .gap_addr        (gap_addr),
    .gap_wdata       (gap_wdata),
    .gap_rdata       (gap_rdata)
  );

  // Write side
  logic                      bank_claim;
  logic                      bank_claim_ready;
  logic                      write_valid;
  logic [POSITION_WIDTH-1:0] write_position;
  logic [PLANE_WIDTH-1:0]    write_plane;
  logic [SAMPLE_WIDTH-1:0]   write_data;
  logic                      write_last;
  logic                      write_discard;

  vaa_ingress ingress (
    .clock           (core_clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tuser    (s_axis_tuser),
    .s_axis_tlast    (s_axis_tlast),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tready   (s_axis_tready),
    .input_enable    (input_enable),
    .channel_ce      (channel_ce),
    .channel_we      (channel_we),
    .channel_addr    (channel_addr),
    .channel_wdata   (channel_wdata),
    .channel_rdata   (channel_rdata),
    .cossin_ce       (cossin_ce),
    .cossin_we       (cossin_we),
    .cossin_addr     (cossin_addr),
    .cossin_wdata    (cossin_wdata),
    .cossin_rdata    (cossin_rdata),
    .bank_claim      (bank_claim),
    .bank_claim_ready(bank_claim_ready),
    .write_valid     (write_valid),
    .write_position  (write_position),
    .write_plane     (write_plane),
    .write_data      (write_data),
    .write_last      (write_last),
    .write_discard   (write_discard),
    .short_cell_event(short_cell_event),
    .long_cell_event (long_cell_event),
    .fragment_event  (fragment_event),
    .saturation_event(ingress_saturated),
    .ingress_idle    (ingress_idle)
  );

  logic [BANKS-1:0]                                   bank_full;
  logic                                               read_valid;
  logic                                               read_bank;
  logic [POSITION_WIDTH-1:0]                          read_address;
  logic                                               bank_release;
  logic [BANKS*PLANES_PER_BANK-1:0][SAMPLE_WIDTH-1:0] plane_rdata;

  vaa_grid_writer grid_writer (
    .clock           (core_clk),
    .reset           (reset),
    .bank_claim      (bank_claim),
    .bank_claim_ready(bank_claim_ready),
    .write_valid     (write_valid),
    .write_position  (write_position),
    .write_plane     (write_plane),
    .write_data      (write_data),
    .write_last      (write_last),
    .write_discard   (write_discard),
    .clear_request   (clear_request),
    .clear_done      (clear_done),
    .bank_full       (bank_full),
    .read_valid      (read_valid),
    .read_bank       (read_bank),
    .read_address    (read_address),
    .bank_release    (bank_release),
    .plane_rdata     (plane_rdata),
    .writer_idle     (writer_idle)
  );

  // Read side
  logic                                         predictor_ready;
  logic                                         beat_credit;
  logic                                         beat_reserve;
  logic                                         sum_valid;
  logic [SAMPLE_WIDTH-1:0]                      sum_data;
  logic                                         sum_clip;
  logic                                         fill_enable;
  logic [WINDOW_SLOT_WIDTH-1:0]                 fill_slot;
  logic [SAMPLE_WIDTH-1:0]                      fill_data;
  logic                                         predict_enable;
  logic [WINDOW_SLOT_WIDTH-1:0]                 predict_slot;
  logic [SAMPLE_WIDTH-1:0]                      predict_data;
  logic [3:0][WINDOW_SLOT_WIDTH-1:0]            tap_slot;
  logic [3:0][SAMPLE_WIDTH-1:0]                 tap_data;
  logic [WINDOW_SLOT_WIDTH-1:0]                 drain_slot;
  logic [SAMPLE_WIDTH-1:0]                      drain_data;
  logic                                         drain_valid;
  logic [POSITION_WIDTH-1:0]                    drain_position;

  vaa_grid_reader grid_reader (
    .clock          (core_clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .bank_full      (bank_full),
    .read_valid     (read_valid),
    .read_bank      (read_bank),
    .read_address   (read_address),
    .bank_release   (bank_release),
    .plane_rdata    (plane_rdata),
    .predictor_ready(predictor_ready),
    .beat_credit    (beat_credit),
    .beat_reserve   (beat_reserve),
    .sum_valid      (sum_valid),
    .sum_data       (sum_data),
    .sum_clip       (sum_clip),
    .reader_idle    (reader_idle)
  );

  vaa_predictor predictor (
    .clock          (core_clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .gap_count      (gap_count),
    .gap_ce         (gap_ce),
    .gap_we         (gap_we),
    .gap_addr       (gap_addr),
    .gap_wdata      (gap_wdata),
    .gap_rdata      (gap_rdata),
    .sum_valid      (sum_valid),
    .sum_data       (sum_data),
    .sum_clip       (sum_clip),
    .predictor_ready(predictor_ready),
    .fill_enable    (fill_enable),
    .fill_slot      (fill_slot),
    .fill_data      (fill_data),
    .predict_enable (predict_enable),
    .predict_slot   (predict_slot),
    .predict_data   (predict_data),
    .tap_slot       (tap_slot),
    .tap_data       (tap_data),
    .drain_slot     (drain_slot),
    .drain_valid    (drain_valid),
    .drain_position (drain_position),
    .fill_saturated (fill_saturated),
    .predict_saturated(predict_saturated),
    .predictor_idle (predictor_idle)
  );

  vaa_window window (
    .clock         (core_clk),
    .scan_en       (scan_en),
    .fill_enable   (fill_enable),
    .fill_slot     (fill_slot),
    .fill_data     (fill_data),
    .predict_enable(predict_enable),
    .predict_slot  (predict_slot),
    .predict_data  (predict_data),
    .tap_slot      (tap_slot),
    .tap_data      (tap_data),
    .drain_slot    (drain_slot),
    .drain_data    (drain_data)
  );

  vaa_output_packer output_packer (
    .clock         (core_clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .beat_reserve  (beat_reserve),
    .beat_credit   (beat_credit),
    .drain_valid   (drain_valid),
    .drain_position(drain_position),
    .drain_data    (drain_data),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .packer_idle   (packer_idle)
  );

endmodule
