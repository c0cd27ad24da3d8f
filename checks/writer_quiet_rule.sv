// From a core reset until the next plane clear has ended, and while a clear is
// requested, the write side and the read side leave the planes alone, and a
// clear starts only with both banks free. The writer equivalence check assumes
// this of its inputs and the block check proves it.
module writer_quiet_rule #(
  parameter bit ASSUME = 1'b0
) (
  input logic clock,
  input logic active,
  input logic reset,
  input logic clear_request,
  input logic clear_done,
  input logic writer_idle,
  input logic bank_claim,
  input logic write_valid,
  input logic read_valid,
  input logic bank_release
);

  // Planes cleared since the last reset
  logic settled = 1'b0;

  always_ff @(posedge clock) begin
    if (reset)
      settled <= 1'b0;
    else if (clear_done)
      settled <= 1'b1;
    else if (clear_request)
      settled <= 1'b0;
  end

  logic quiet;
  logic idle_at_clear;

  assign quiet = (settled & ~clear_request) | ~(bank_claim | write_valid | read_valid | bank_release);
  assign idle_at_clear = ~clear_request | writer_idle;

  always_comb begin
    if (active) begin
      if (ASSUME) begin
        assume (quiet);
        assume (idle_at_clear);
      end
      else begin
        assert (quiet);
        assert (idle_at_clear);
      end
    end
  end

endmodule
