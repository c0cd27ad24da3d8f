// Ingress against a mutant copy, by default mutant 93, which toggles lane1_discard in every cycle without an accepted beat
module ingress_equivalence
  import vaa_pkg::*;
(
  input  logic                           clock,
  input  logic                           reset,
  input  logic                           scan_en,
  input  logic [63:0]                    s_axis_tdata,
  input  logic [DOPPLER_WIDTH-1:0]       s_axis_tuser,
  input  logic                           s_axis_tlast,
  input  logic                           s_axis_tvalid,
  input  logic                           input_enable,
  input  logic                           channel_ce,
  input  logic                           channel_we,
  input  logic [CHANNEL_INDEX_WIDTH-1:0] channel_addr,
  input  logic [CHANNEL_ENTRY_WIDTH-1:0] channel_wdata,
  input  logic                           cossin_ce,
  input  logic                           cossin_we,
  input  logic [COSSIN_INDEX_WIDTH-1:0]  cossin_addr,
  input  logic [SAMPLE_WIDTH-1:0]        cossin_wdata,
  input  logic                           bank_claim_ready,
  // Table read data, which the check script drives into both copies
  input  logic [CHANNEL_ENTRY_WIDTH-1:0] channel_table_data,
  input  logic [SAMPLE_WIDTH-1:0]        cossin_table_data
);

  typedef struct packed {
    logic                           s_axis_tready;
    logic [CHANNEL_ENTRY_WIDTH-1:0] channel_rdata;
    logic [SAMPLE_WIDTH-1:0]        cossin_rdata;
    logic                           bank_claim;
    logic                           write_valid;
    logic [POSITION_WIDTH-1:0]      write_position;
    logic [PLANE_WIDTH-1:0]         write_plane;
    logic [SAMPLE_WIDTH-1:0]        write_data;
    logic                           write_last;
    logic                           write_discard;
    logic                           short_cell_event;
    logic                           long_cell_event;
    logic                           fragment_event;
    logic                           ingress_idle;
  } outputs_t;

  outputs_t gold_out;
  outputs_t mutant_out;

  vaa_ingress gold (
    .clock, .reset, .scan_en, .s_axis_tdata, .s_axis_tuser, .s_axis_tlast, .s_axis_tvalid,
    .s_axis_tready(gold_out.s_axis_tready), .input_enable,
    .channel_ce, .channel_we, .channel_addr, .channel_wdata, .channel_rdata(gold_out.channel_rdata),
    .cossin_ce, .cossin_we, .cossin_addr, .cossin_wdata, .cossin_rdata(gold_out.cossin_rdata),
    .bank_claim(gold_out.bank_claim), .bank_claim_ready,
    .write_valid(gold_out.write_valid), .write_position(gold_out.write_position),
    .write_plane(gold_out.write_plane), .write_data(gold_out.write_data),
    .write_last(gold_out.write_last), .write_discard(gold_out.write_discard),
    .short_cell_event(gold_out.short_cell_event), .long_cell_event(gold_out.long_cell_event),
    .fragment_event(gold_out.fragment_event), .ingress_idle(gold_out.ingress_idle)
  );

  vaa_ingress_mutant mutant (
    .clock, .reset, .scan_en, .s_axis_tdata, .s_axis_tuser, .s_axis_tlast, .s_axis_tvalid,
    .s_axis_tready(mutant_out.s_axis_tready), .input_enable,
    .channel_ce, .channel_we, .channel_addr, .channel_wdata, .channel_rdata(mutant_out.channel_rdata),
    .cossin_ce, .cossin_we, .cossin_addr, .cossin_wdata, .cossin_rdata(mutant_out.cossin_rdata),
    .bank_claim(mutant_out.bank_claim), .bank_claim_ready,
    .write_valid(mutant_out.write_valid), .write_position(mutant_out.write_position),
    .write_plane(mutant_out.write_plane), .write_data(mutant_out.write_data),
    .write_last(mutant_out.write_last), .write_discard(mutant_out.write_discard),
    .short_cell_event(mutant_out.short_cell_event), .long_cell_event(mutant_out.long_cell_event),
    .fragment_event(mutant_out.fragment_event), .ingress_idle(mutant_out.ingress_idle)
  );

  // Ports and table pins
  always_comb begin
    assert (gold_out == mutant_out);
    assert (gold.channel_table.enable == mutant.channel_table.enable);
    assert (gold.channel_table.write == mutant.channel_table.write);
    assert (gold.channel_table.address == mutant.channel_table.address);
    assert (gold.channel_table.write_data == mutant.channel_table.write_data);
    assert (gold.cossin_table.enable == mutant.cossin_table.enable);
    assert (gold.cossin_table.write == mutant.cossin_table.write);
    assert (gold.cossin_table.address == mutant.cossin_table.address);
    assert (gold.cossin_table.write_data == mutant.cossin_table.write_data);
  end

  // Both copies start alike, in a reset cycle
  logic started = 1'b0;

  always_ff @(posedge clock)
    started <= 1'b1;

  always_comb
    if (!started) begin
      assume (reset);
      assume (mutant.lane1_discard == gold.lane1_discard);
    end

  // Zero filling with the two lane1_discard values apart, and a discarded fragment
  always_comb begin
    cover (started & gold.fill_pending & gold.issue_valid & gold.issue_index[0] & (mutant.lane1_discard != gold.lane1_discard));
    cover (started & gold_out.write_valid & gold_out.write_last & gold_out.write_discard);
  end

endmodule
