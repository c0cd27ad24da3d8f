// Channel ingress. Each accepted beat is split into its two channels, which
// run one a cycle through the channel table, the phase, the cosine/sine table,
// the rotation and the gain, every multiply in a stage of its own, and end as a
// write to the grid writer. The framing logic completes a short cell with zero
// samples, drops the beats of a long cell after its 96th, and discards a
// fragment cut by a core reset.
module vaa_ingress
  import vaa_pkg::*;
(
  input  logic                           clock,
  input  logic                           reset,
  input  logic                           scan_en,

  input  logic [63:0]                    s_axis_tdata,
  input  logic [DOPPLER_WIDTH-1:0]       s_axis_tuser,
  input  logic                           s_axis_tlast,
  input  logic                           s_axis_tvalid,
  output logic                           s_axis_tready,

  input  logic                           input_enable,

  input  logic                           channel_ce,
  input  logic                           channel_we,
  input  logic [CHANNEL_INDEX_WIDTH-1:0] channel_addr,
  input  logic [CHANNEL_ENTRY_WIDTH-1:0] channel_wdata,
  output logic [CHANNEL_ENTRY_WIDTH-1:0] channel_rdata,
  input  logic                           cossin_ce,
  input  logic                           cossin_we,
  input  logic [COSSIN_INDEX_WIDTH-1:0]  cossin_addr,
  input  logic [SAMPLE_WIDTH-1:0]        cossin_wdata,
  output logic [SAMPLE_WIDTH-1:0]        cossin_rdata,

  output logic                           bank_claim,
  input  logic                           bank_claim_ready,
  output logic                           write_valid,
  output logic [POSITION_WIDTH-1:0]      write_position,
  output logic [PLANE_WIDTH-1:0]         write_plane,
  output logic [SAMPLE_WIDTH-1:0]        write_data,
  output logic                           write_last,
  output logic                           write_discard,

  output logic                           short_cell_event,
  output logic                           long_cell_event,
  output logic                           fragment_event,
  output logic                           saturation_event,
  output logic                           ingress_idle
);

  localparam int LAST_BEAT = BEATS_PER_CELL - 1;
  localparam int LAST_CHANNEL = CHANNELS_PER_CELL - 1;

  // Round half up at bit 15 and saturate to 16 bits
  function automatic logic [COMPONENT_WIDTH-1:0] round_saturate(input logic [32:0] value);
    logic [17:0] shifted;
    logic        overflow;
    shifted = 18'((value + 33'd16384) >> 15);
    overflow = (shifted[17:15] != {3{shifted[15]}});
    if (overflow)
      return {shifted[17], {15{~shifted[17]}}};
    return shifted[15:0];
  endfunction

  function automatic logic round_overflow(input logic [32:0] value);
    logic [17:0] shifted;
    shifted = 18'((value + 33'd16384) >> 15);
    return shifted[17:15] != {3{shifted[15]}};
  endfunction

  // Stream handshake
  logic ready;
  logic transfer;

  assign s_axis_tready = ready & ~reset;
  assign transfer = s_axis_tvalid & s_axis_tready;

  // Framing state
  logic                           cell_active;
  logic                           first_cell;
  logic                           dropping;
  logic                           fill_pending;
  logic                           lane1_discard;
  logic [6:0]                     beat_count;
  logic                           final_beat;
  logic                           keep_beat;
  logic                           early_last;

  // Channel issue
  logic                           issue_valid;
  logic [CHANNEL_INDEX_WIDTH-1:0] issue_index;
  logic                           issue_zero;
  logic                           issue_last;
  logic                           issue_discard;
  logic                           issue_step;
  logic                           fill_end;

  assign final_beat = (beat_count == 7'(LAST_BEAT));
  assign keep_beat = transfer & ~dropping;
  assign early_last = keep_beat & s_axis_tlast & ~final_beat;
  assign issue_step = issue_valid & ~issue_last & (~issue_index[0] | fill_pending);
  assign fill_end = issue_step & fill_pending & (issue_index == 8'(LAST_CHANNEL - 1));

  always_ff @(posedge clock) begin
    if (reset) begin
      ready <= 1'b0;
      bank_claim <= 1'b0;
    end
    else begin
      ready <= ~transfer & (cell_active ? ~fill_pending : input_enable & bank_claim_ready & ~bank_claim);
      bank_claim <= transfer & ~cell_active;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      cell_active <= 1'b0;
      first_cell <= 1'b1;
      dropping <= 1'b0;
      fill_pending <= 1'b0;
      beat_count <= '0;
    end
    else if (transfer & dropping) begin
      if (s_axis_tlast) begin
        cell_active <= 1'b0;
        dropping <= 1'b0;
      end
    end
    else if (transfer) begin
      if (final_beat) begin
        beat_count <= '0;
        first_cell <= 1'b0;
        cell_active <= ~s_axis_tlast;
        dropping <= ~s_axis_tlast;
      end
      else if (s_axis_tlast) begin
        beat_count <= '0;
        first_cell <= 1'b0;
        cell_active <= ~first_cell;
        fill_pending <= ~first_cell;
      end
      else begin
        beat_count <= beat_count + 7'd1;
        cell_active <= 1'b1;
      end
    end
    else if (fill_end) begin
      cell_active <= 1'b0;
      fill_pending <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      short_cell_event <= 1'b0;
      long_cell_event <= 1'b0;
      fragment_event <= 1'b0;
    end
    else begin
      short_cell_event <= early_last & ~first_cell;
      long_cell_event <= keep_beat & final_beat & ~s_axis_tlast;
      fragment_event <= early_last & first_cell;
    end
  end

  // A beat issues lane 0 in the cycle after it is accepted and lane 1 in the
  // cycle after that. Zero filling continues from lane 1 of an early last beat.
  always_ff @(posedge clock) begin
    if (reset)
      issue_valid <= 1'b0;
    else
      issue_valid <= keep_beat | issue_step;
  end

  always_ff @(posedge clock) begin
    if (keep_beat) begin
      issue_index <= {beat_count, 1'b0};
      issue_zero <= 1'b0;
      issue_last <= 1'b0;
      issue_discard <= 1'b0;
      lane1_discard <= early_last & first_cell;
    end
    else if (issue_step) begin
      issue_index <= issue_index + 8'd1;
      issue_zero <= issue_zero | issue_index[0];
      issue_last <= (issue_index == 8'(LAST_CHANNEL - 1)) | (~issue_index[0] & lane1_discard);
      issue_discard <= ~issue_index[0] & lane1_discard;
    end
  end

  // Stage valids
  logic stage1_valid;
  logic stage2_valid;
  logic stage3_valid;
  logic stage4_valid;
  logic stage5_valid;
  logic stage6_valid;
  logic stage7_valid;
  logic stage8_valid;

  always_ff @(posedge clock) begin
    if (reset) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
      stage5_valid <= 1'b0;
      stage6_valid <= 1'b0;
      stage7_valid <= 1'b0;
      stage8_valid <= 1'b0;
      write_valid <= 1'b0;
    end
    else begin
      stage1_valid <= issue_valid;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      stage4_valid <= stage3_valid;
      stage5_valid <= stage4_valid;
      stage6_valid <= stage5_valid;
      stage7_valid <= stage6_valid;
      stage8_valid <= stage7_valid;
      write_valid <= stage8_valid;
    end
  end

  assign ingress_idle = ~(ready | cell_active | issue_valid | stage1_valid | stage2_valid | stage3_valid | stage4_valid | stage5_valid | stage6_valid | stage7_valid | stage8_valid | write_valid);

  // Clock gates of the data registers
  logic beat_clock;
  logic stage1_clock;
  logic stage2_clock;
  logic stage3_clock;
  logic stage4_clock;
  logic stage5_clock;
  logic stage6_clock;
  logic stage7_clock;
  logic stage8_clock;
  logic stage9_clock;

  vaa_clock_gate beat_gate   (.clock(clock), .enable(transfer),     .test_enable(scan_en), .gated_clock(beat_clock));
  vaa_clock_gate stage1_gate (.clock(clock), .enable(issue_valid),  .test_enable(scan_en), .gated_clock(stage1_clock));
  vaa_clock_gate stage2_gate (.clock(clock), .enable(stage1_valid), .test_enable(scan_en), .gated_clock(stage2_clock));
  vaa_clock_gate stage3_gate (.clock(clock), .enable(stage2_valid), .test_enable(scan_en), .gated_clock(stage3_clock));
  vaa_clock_gate stage4_gate (.clock(clock), .enable(stage3_valid), .test_enable(scan_en), .gated_clock(stage4_clock));
  vaa_clock_gate stage5_gate (.clock(clock), .enable(stage4_valid), .test_enable(scan_en), .gated_clock(stage5_clock));
  vaa_clock_gate stage6_gate (.clock(clock), .enable(stage5_valid), .test_enable(scan_en), .gated_clock(stage6_clock));
  vaa_clock_gate stage7_gate (.clock(clock), .enable(stage6_valid), .test_enable(scan_en), .gated_clock(stage7_clock));
  vaa_clock_gate stage8_gate (.clock(clock), .enable(stage7_valid), .test_enable(scan_en), .gated_clock(stage8_clock));
  vaa_clock_gate stage9_gate (.clock(clock), .enable(stage8_valid), .test_enable(scan_en), .gated_clock(stage9_clock));

  // Beat register
  logic [63:0]              beat_data;
  logic [DOPPLER_WIDTH-1:0] beat_user;

  always_ff @(posedge beat_clock) begin
    beat_data <= s_axis_tdata;
    beat_user <= s_axis_tuser;
  end

  // Stage 1: channel table read
  logic [CHANNEL_ENTRY_WIDTH-1:0] channel_read_data;
  logic [SAMPLE_WIDTH-1:0]        stage1_sample;
  logic [DOPPLER_WIDTH-1:0]       stage1_bin;
  logic                           stage1_last;
  logic                           stage1_discard;

  vaa_sram_256x64 channel_table (
    .clock     (clock),
    .enable    (channel_ce | issue_valid),
    .write     (channel_ce & channel_we),
    .address   (channel_ce ? channel_addr : issue_index),
    .write_data(channel_wdata),
    .read_data (channel_read_data)
  );

  assign channel_rdata = channel_read_data;

  always_ff @(posedge stage1_clock) begin
    stage1_sample <= issue_zero ? '0 : (issue_index[0] ? beat_data[63:32] : beat_data[31:0]);
    stage1_bin <= beat_user;
    stage1_last <= issue_last;
    stage1_discard <= issue_discard;
  end

  // Stage 2: table entry registered
  logic [15:0]               stage2_step;
  logic [15:0]               stage2_calibration;
  logic [15:0]               stage2_gain;
  logic [POSITION_WIDTH-1:0] stage2_position;
  logic [PLANE_WIDTH-1:0]    stage2_plane;
  logic [SAMPLE_WIDTH-1:0]   stage2_sample;
  logic [DOPPLER_WIDTH-1:0]  stage2_bin;
  logic                      stage2_last;
  logic                      stage2_discard;

  always_ff @(posedge stage2_clock) begin
    stage2_step <= channel_read_data[15:0];
    stage2_calibration <= channel_read_data[31:16];
    stage2_gain <= channel_read_data[47:32];
    stage2_position <= channel_read_data[55:48];
    stage2_plane <= channel_read_data[57:56];
    stage2_sample <= stage1_sample;
    stage2_bin <= stage1_bin;
    stage2_last <= stage1_last;
    stage2_discard <= stage1_discard;
  end

  // Stage 3: phase = signed bin x step + calibration, modulo one turn
  logic [15:0]                   doppler_phase;
  logic [COSSIN_INDEX_WIDTH-1:0] phase_index;
  logic [COSSIN_INDEX_WIDTH-1:0] stage3_phase_index;
  logic [15:0]                   stage3_gain;
  logic [POSITION_WIDTH-1:0]     stage3_position;
  logic [PLANE_WIDTH-1:0]        stage3_plane;
  logic [SAMPLE_WIDTH-1:0]       stage3_sample;
  logic                          stage3_last;
  logic                          stage3_discard;

  assign doppler_phase = 16'($signed(stage2_bin) * $signed({1'b0, stage2_step}));
  assign phase_index = 8'((doppler_phase + stage2_calibration) >> 8);

  always_ff @(posedge stage3_clock) begin
    stage3_phase_index <= phase_index;
    stage3_gain <= stage2_gain;
    stage3_position <= stage2_position;
    stage3_plane <= stage2_plane;
    stage3_sample <= stage2_sample;
    stage3_last <= stage2_last;
    stage3_discard <= stage2_discard;
  end

  // Stage 4: cosine and sine read
  logic [SAMPLE_WIDTH-1:0]   cossin_read_data;
  logic [15:0]               stage4_gain;
  logic [POSITION_WIDTH-1:0] stage4_position;
  logic [PLANE_WIDTH-1:0]    stage4_plane;
  logic [SAMPLE_WIDTH-1:0]   stage4_sample;
  logic                      stage4_last;
  logic                      stage4_discard;

  vaa_sram_256x32 cossin_table (
    .clock     (clock),
    .enable    (cossin_ce | stage3_valid),
    .write     (cossin_ce & cossin_we),
    .address   (cossin_ce ? cossin_addr : stage3_phase_index),
    .write_data(cossin_wdata),
    .read_data (cossin_read_data)
  );

  assign cossin_rdata = cossin_read_data;

  always_ff @(posedge stage4_clock) begin
    stage4_gain <= stage3_gain;
    stage4_position <= stage3_position;
    stage4_plane <= stage3_plane;
    stage4_sample <= stage3_sample;
    stage4_last <= stage3_last;
    stage4_discard <= stage3_discard;
  end

  // Stage 5: cosine and sine registered
  logic [15:0]               stage5_cos;
  logic [15:0]               stage5_sin;
  logic [15:0]               stage5_gain;
  logic [POSITION_WIDTH-1:0] stage5_position;
  logic [PLANE_WIDTH-1:0]    stage5_plane;
  logic [SAMPLE_WIDTH-1:0]   stage5_sample;
  logic                      stage5_last;
  logic                      stage5_discard;

  always_ff @(posedge stage5_clock) begin
    stage5_cos <= cossin_read_data[15:0];
    stage5_sin <= cossin_read_data[31:16];
    stage5_gain <= stage4_gain;
    stage5_position <= stage4_position;
    stage5_plane <= stage4_plane;
    stage5_sample <= stage4_sample;
    stage5_last <= stage4_last;
    stage5_discard <= stage4_discard;
  end

  // Stage 6: rotation products
  logic [31:0]               stage6_real_cos;
  logic [31:0]               stage6_imag_sin;
  logic [31:0]               stage6_real_sin;
  logic [31:0]               stage6_imag_cos;
  logic [15:0]               stage6_gain;
  logic [POSITION_WIDTH-1:0] stage6_position;
  logic [PLANE_WIDTH-1:0]    stage6_plane;
  logic                      stage6_last;
  logic                      stage6_discard;

  always_ff @(posedge stage6_clock) begin
    stage6_real_cos <= 32'($signed(stage5_sample[15:0]) * $signed(stage5_cos));
    stage6_imag_sin <= 32'($signed(stage5_sample[31:16]) * $signed(stage5_sin));
    stage6_real_sin <= 32'($signed(stage5_sample[15:0]) * $signed(stage5_sin));
    stage6_imag_cos <= 32'($signed(stage5_sample[31:16]) * $signed(stage5_cos));
    stage6_gain <= stage5_gain;
    stage6_position <= stage5_position;
    stage6_plane <= stage5_plane;
    stage6_last <= stage5_last;
    stage6_discard <= stage5_discard;
  end

  // Stage 7: rotation sums, rounded and saturated
  logic [32:0]               rotated_real_sum;
  logic [32:0]               rotated_imag_sum;
  logic [15:0]               stage7_real;
  logic [15:0]               stage7_imag;
  logic [15:0]               stage7_gain;
  logic [POSITION_WIDTH-1:0] stage7_position;
  logic [PLANE_WIDTH-1:0]    stage7_plane;
  logic                      stage7_last;
  logic                      stage7_discard;
  logic                      stage7_clip;

  assign rotated_real_sum = 33'($signed(stage6_real_cos)) - 33'($signed(stage6_imag_sin));
  assign rotated_imag_sum = 33'($signed(stage6_real_sin)) + 33'($signed(stage6_imag_cos));

  always_ff @(posedge stage7_clock) begin
    stage7_real <= round_saturate(rotated_real_sum);
    stage7_imag <= round_saturate(rotated_imag_sum);
    stage7_clip <= round_overflow(rotated_real_sum) | round_overflow(rotated_imag_sum);
    stage7_gain <= stage6_gain;
    stage7_position <= stage6_position;
    stage7_plane <= stage6_plane;
    stage7_last <= stage6_last;
    stage7_discard <= stage6_discard;
  end

  // Stage 8: gain products
  logic [31:0]               stage8_real_product;
  logic [31:0]               stage8_imag_product;
  logic [POSITION_WIDTH-1:0] stage8_position;
  logic [PLANE_WIDTH-1:0]    stage8_plane;
  logic                      stage8_last;
  logic                      stage8_discard;
  logic                      stage8_clip;

  always_ff @(posedge stage8_clock) begin
    stage8_real_product <= 32'($signed(stage7_real) * $signed(stage7_gain));
    stage8_imag_product <= 32'($signed(stage7_imag) * $signed(stage7_gain));
    stage8_position <= stage7_position;
    stage8_plane <= stage7_plane;
    stage8_last <= stage7_last;
    stage8_discard <= stage7_discard;
    stage8_clip <= stage7_clip;
  end

  // Stage 9: gain rounded and saturated, write to the grid writer
  logic write_clip;

  always_ff @(posedge stage9_clock) begin
    write_data <= {round_saturate(33'($signed(stage8_imag_product))), round_saturate(33'($signed(stage8_real_product)))};
    write_position <= stage8_position;
    write_plane <= stage8_plane;
    write_last <= stage8_last;
    write_discard <= stage8_discard;
    write_clip <= stage8_clip | round_overflow(33'($signed(stage8_imag_product))) | round_overflow(33'($signed(stage8_real_product)));
  end

  // Saturation of a cell
  // A clip counts only once its cell is handed on, because a first cell cut
  // short is discarded at its last write. Channels on plane 3 are not stored.
  logic cell_clip;
  logic channel_clip;

  assign channel_clip = write_clip & (write_plane != 2'd3);

  always_ff @(posedge clock) begin
    if (reset) begin
      cell_clip <= 1'b0;
      saturation_event <= 1'b0;
    end
    else begin
      saturation_event <= write_valid & write_last & ~write_discard & (cell_clip | channel_clip);
      if (write_valid)
        cell_clip <= ~write_last & (cell_clip | channel_clip);
    end
  end

endmodule
