// Grid reader. It reads the full bank one position a cycle, 256 reads a cell
// with no gap, and takes the other bank in the cycle after the last read of the
// previous one. A read that starts a beat (an even position) waits for a beat
// credit from the packer, so nothing downstream ever has to stall. The three
// plane words are registered and then summed with saturation.
module vaa_grid_reader
  import vaa_pkg::*;
(
  input  logic                                                 clock,
  input  logic                                                 reset,
  input  logic                                                 scan_en,

  input  logic [BANKS-1:0]                                     bank_full,
  output logic                                                 read_valid,
  output logic                                                 read_bank,
  output logic [POSITION_WIDTH-1:0]                            read_address,
  output logic                                                 bank_release,
  input  logic [BANKS*PLANES_PER_BANK-1:0][SAMPLE_WIDTH-1:0]   plane_rdata,

  input  logic                                                 predictor_ready,
  input  logic                                                 beat_credit,
  output logic                                                 beat_reserve,

  output logic                                                 sum_valid,
  output logic [SAMPLE_WIDTH-1:0]                              sum_data,
  output logic                                                 sum_clip,

  output logic                                                 reader_idle
);

  // Read issue; banks are taken strictly in turn, bank 0 first after reset
  logic                      active;
  logic                      bank;
  logic [POSITION_WIDTH-1:0] address;
  logic                      last_read;

  assign read_valid = active ? (address[0] | beat_credit) : (bank_full[bank] & predictor_ready & beat_credit);
  assign read_bank = bank;
  assign read_address = address;
  assign last_read = read_valid & (&address);
  assign bank_release = last_read;
  assign beat_reserve = read_valid & ~address[0];

  always_ff @(posedge clock) begin
    if (reset) begin
      active <= 1'b0;
      bank <= 1'b0;
      address <= '0;
    end
    else if (read_valid) begin
      active <= ~last_read;
      address <= address + 1'b1;
      if (last_read)
        bank <= ~bank;
    end
  end

  // Plane words of the bank that was read
  logic                                        read_pending;
  logic                                        read_pending_bank;
  logic                                        plane_valid;
  logic                                        plane_clock;
  logic [PLANES_PER_BANK-1:0][SAMPLE_WIDTH-1:0] plane_sample;

  always_ff @(posedge clock) begin
    if (reset) begin
      read_pending <= 1'b0;
      plane_valid <= 1'b0;
      sum_valid <= 1'b0;
    end
    else begin
      read_pending <= read_valid;
      plane_valid <= read_pending;
      sum_valid <= plane_valid;
    end
  end

  always_ff @(posedge clock)
    read_pending_bank <= bank;

  vaa_clock_gate plane_gate (
    .clock      (clock),
    .enable     (read_pending),
    .test_enable(scan_en),
    .gated_clock(plane_clock)
  );

  always_ff @(posedge plane_clock)
    plane_sample <= read_pending_bank ? plane_rdata[5:3] : plane_rdata[2:0];

  // Plane sum, saturated once
  function automatic logic [COMPONENT_WIDTH-1:0] sum_saturate(input logic [COMPONENT_WIDTH-1:0] first,
                                                                input logic [COMPONENT_WIDTH-1:0] second,
                                                                input logic [COMPONENT_WIDTH-1:0] third);
    logic [COMPONENT_WIDTH+1:0] total;
    total = (COMPONENT_WIDTH + 2)'($signed(first)) + (COMPONENT_WIDTH + 2)'($signed(second)) + (COMPONENT_WIDTH + 2)'($signed(third));
    if (total[COMPONENT_WIDTH+1:COMPONENT_WIDTH-1] == '0)
      return total[COMPONENT_WIDTH-1:0];
    else if (total[COMPONENT_WIDTH+1:COMPONENT_WIDTH-1] == '1)
      return total[COMPONENT_WIDTH-1:0];
    else if (total[COMPONENT_WIDTH+1])
      return {1'b1, {(COMPONENT_WIDTH - 1){1'b0}}};
    else
      return {1'b0, {(COMPONENT_WIDTH - 1){1'b1}}};
  endfunction

  function automatic logic sum_overflow(input logic [COMPONENT_WIDTH-1:0] first,
                                        input logic [COMPONENT_WIDTH-1:0] second,
                                        input logic [COMPONENT_WIDTH-1:0] third);
    logic [COMPONENT_WIDTH+1:0] total;
    total = (COMPONENT_WIDTH + 2)'($signed(first)) + (COMPONENT_WIDTH + 2)'($signed(second)) + (COMPONENT_WIDTH + 2)'($signed(third));
    return (total[COMPONENT_WIDTH+1:COMPONENT_WIDTH-1] != '0) & (total[COMPONENT_WIDTH+1:COMPONENT_WIDTH-1] != '1);
  endfunction

  logic sum_clock;

  vaa_clock_gate sum_gate (
    .clock      (clock),
    .enable     (plane_valid),
    .test_enable(scan_en),
    .gated_clock(sum_clock)
  );

  always_ff @(posedge sum_clock) begin
    sum_data[15:0] <= sum_saturate(plane_sample[0][15:0], plane_sample[1][15:0], plane_sample[2][15:0]);
    sum_data[31:16] <= sum_saturate(plane_sample[0][31:16], plane_sample[1][31:16], plane_sample[2][31:16]);
    sum_clip <= sum_overflow(plane_sample[0][15:0], plane_sample[1][15:0], plane_sample[2][15:0])
              | sum_overflow(plane_sample[0][31:16], plane_sample[1][31:16], plane_sample[2][31:16]);
  end

  assign reader_idle = ~(active | read_pending | plane_valid | sum_valid);

endmodule
