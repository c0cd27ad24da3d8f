// Grid writer and its planes against a mutant copy, by default mutant 18, whose plane 3 takes the clear addresses in another order
module writer_equivalence
  import vaa_pkg::*;
(
  input logic                      clock,
  input logic                      reset,
  input logic                      bank_claim,
  input logic                      write_valid,
  input logic [POSITION_WIDTH-1:0] write_position,
  input logic [PLANE_WIDTH-1:0]    write_plane,
  input logic [SAMPLE_WIDTH-1:0]   write_data,
  input logic                      write_last,
  input logic                      write_discard,
  input logic                      clear_request,
  input logic                      read_valid,
  input logic                      read_bank,
  input logic [POSITION_WIDTH-1:0] read_address,
  input logic                      bank_release
);

  typedef struct packed {
    logic             bank_claim_ready;
    logic             clear_done;
    logic [BANKS-1:0] bank_full;
    logic             writer_idle;
  } outputs_t;

  outputs_t gold_out;
  outputs_t mutant_out;

  vaa_grid_writer gold (
    .clock, .reset, .bank_claim, .bank_claim_ready(gold_out.bank_claim_ready),
    .write_valid, .write_position, .write_plane, .write_data, .write_last, .write_discard,
    .clear_request, .clear_done(gold_out.clear_done), .bank_full(gold_out.bank_full),
    .read_valid, .read_bank, .read_address, .bank_release, .plane_rdata(),
    .writer_idle(gold_out.writer_idle)
  );

  vaa_grid_writer_mutant mutant (
    .clock, .reset, .bank_claim, .bank_claim_ready(mutant_out.bank_claim_ready),
    .write_valid, .write_position, .write_plane, .write_data, .write_last, .write_discard,
    .clear_request, .clear_done(mutant_out.clear_done), .bank_full(mutant_out.bank_full),
    .read_valid, .read_bank, .read_address, .bank_release, .plane_rdata(),
    .writer_idle(mutant_out.writer_idle)
  );

  // Power-up: one reset cycle, then the rule on the writer's inputs
  logic started = 1'b0;

  always_ff @(posedge clock)
    started <= 1'b1;

  writer_quiet_rule #(.ASSUME(1'b1)) quiet_rule (
    .clock, .active(started), .reset, .clear_request, .clear_done(gold_out.clear_done),
    .writer_idle(gold_out.writer_idle), .bank_claim, .write_valid, .read_valid, .bank_release
  );

  // One word of plane 3 in each copy, at an address that the solver picks
  logic [POSITION_WIDTH-1:0] tracked_address;
  logic [SAMPLE_WIDTH-1:0]   gold_word;
  logic [SAMPLE_WIDTH-1:0]   mutant_word;

  always_ff @(posedge clock) begin
    tracked_address <= tracked_address;
    if (gold.planes[3].plane_sram.enable & gold.planes[3].plane_sram.write & (gold.planes[3].plane_sram.address == tracked_address))
      gold_word <= gold.planes[3].plane_sram.write_data;
    if (mutant.planes[3].plane_sram.enable & mutant.planes[3].plane_sram.write & (mutant.planes[3].plane_sram.address == tracked_address))
      mutant_word <= mutant.planes[3].plane_sram.write_data;
  end

  always_comb
    if (!started) begin
      assume (reset);
      assume (gold_word == mutant_word);
    end

  // Ports, and the pins of every plane
  always_comb begin
    assert (gold_out == mutant_out);
    assert (gold.planes[0].plane_sram.enable == mutant.planes[0].plane_sram.enable);
    assert (gold.planes[0].plane_sram.write == mutant.planes[0].plane_sram.write);
    assert (gold.planes[0].plane_sram.address == mutant.planes[0].plane_sram.address);
    assert (gold.planes[0].plane_sram.write_data == mutant.planes[0].plane_sram.write_data);
    assert (gold.planes[1].plane_sram.enable == mutant.planes[1].plane_sram.enable);
    assert (gold.planes[1].plane_sram.write == mutant.planes[1].plane_sram.write);
    assert (gold.planes[1].plane_sram.address == mutant.planes[1].plane_sram.address);
    assert (gold.planes[1].plane_sram.write_data == mutant.planes[1].plane_sram.write_data);
    assert (gold.planes[2].plane_sram.enable == mutant.planes[2].plane_sram.enable);
    assert (gold.planes[2].plane_sram.write == mutant.planes[2].plane_sram.write);
    assert (gold.planes[2].plane_sram.address == mutant.planes[2].plane_sram.address);
    assert (gold.planes[2].plane_sram.write_data == mutant.planes[2].plane_sram.write_data);
    assert (gold.planes[4].plane_sram.enable == mutant.planes[4].plane_sram.enable);
    assert (gold.planes[4].plane_sram.write == mutant.planes[4].plane_sram.write);
    assert (gold.planes[4].plane_sram.address == mutant.planes[4].plane_sram.address);
    assert (gold.planes[4].plane_sram.write_data == mutant.planes[4].plane_sram.write_data);
    assert (gold.planes[5].plane_sram.enable == mutant.planes[5].plane_sram.enable);
    assert (gold.planes[5].plane_sram.write == mutant.planes[5].plane_sram.write);
    assert (gold.planes[5].plane_sram.address == mutant.planes[5].plane_sram.address);
    assert (gold.planes[5].plane_sram.write_data == mutant.planes[5].plane_sram.write_data);
    assert (gold.planes[3].plane_sram.enable == mutant.planes[3].plane_sram.enable);
    assert (gold.planes[3].plane_sram.write == mutant.planes[3].plane_sram.write);
    assert (gold.planes[3].plane_sram.write_data == mutant.planes[3].plane_sram.write_data);
  end

  // Plane 3: the same address outside the clear and at every read, and every
  // read finds the same word
  logic plane_read;
  logic tracked_read;

  assign plane_read = gold.planes[3].plane_sram.enable & ~gold.planes[3].plane_sram.write;
  assign tracked_read = plane_read & (gold.planes[3].plane_sram.address == tracked_address);

  always_comb begin
    if (~gold.clear_active)
      assert (gold.planes[3].plane_sram.address == mutant.planes[3].plane_sram.address);
    if (plane_read)
      assert (gold.planes[3].plane_sram.address == mutant.planes[3].plane_sram.address);
    if (tracked_read)
      assert (gold_word == mutant_word);
  end

  // The clear starts at address 0 with both banks free, and runs over every
  // address in both copies, only in another order
  always_comb begin
    if (started) begin
      if (~gold.clear_active)
        assert (gold.clear_address == '0);
      if (gold.clear_active) begin
        assert (gold_out.writer_idle);
        assert (~quiet_rule.settled);
        if (tracked_address < gold.clear_address)
          assert (gold_word == '0);
        if ((tracked_address ^ 8'h80) < gold.clear_address)
          assert (mutant_word == '0);
      end
      if (gold_out.clear_done)
        assert ((gold_word == '0) && (mutant_word == '0));
      if (quiet_rule.settled)
        assert (gold_word == mutant_word);
    end
  end

  // Reached states: a clear cut by a reset leaves the copies apart, a clear
  // ends, and after the copies were apart plane 3 returns a written word
  logic clear_seen = 1'b0;
  logic apart_seen = 1'b0;

  always_ff @(posedge clock) begin
    if (started & gold.clear_active)
      clear_seen <= 1'b1;
    if (started & (gold_word != mutant_word))
      apart_seen <= 1'b1;
  end

  always_comb begin
    cover (clear_seen & ~gold.clear_active & (gold_word != mutant_word));
    cover (started & gold_out.clear_done);
    cover (apart_seen & tracked_read & (gold_word != '0));
  end

endmodule
