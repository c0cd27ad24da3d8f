// The block keeps the grid writer's quiet rule, and its reader takes plane 3's word only after a read
module writer_quiet_check #(
  parameter bit GUIDED = 1'b0
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic [63:0] s_axis_tdata,
  input  logic [6:0]  s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  input  logic        m_axis_tready,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in
);

  fansipan_vaa dut (
    .core_clk, .core_rst_n, .cfg_clk, .cfg_rst_n,
    .s_axis_tdata, .s_axis_tuser, .s_axis_tlast, .s_axis_tvalid, .s_axis_tready(),
    .m_axis_tdata(), .m_axis_tlast(), .m_axis_tvalid(), .m_axis_tready,
    .cfg_req, .cfg_write, .cfg_addr, .cfg_wdata, .cfg_ack(), .cfg_rdata(),
    .scan_en, .test_mode, .scan_in, .scan_out()
  );

  // Time starts in the first cycle in which the core reset has reached the logic
  logic started = 1'b0;

  always_ff @(posedge core_clk)
    started <= 1'b1;

  always_comb
    if (!started)
      assume (dut.reset);

  writer_quiet_rule #(.ASSUME(1'b0)) quiet_rule (
    .clock        (core_clk),
    .active       (started),
    .reset        (dut.grid_writer.reset),
    .clear_request(dut.grid_writer.clear_request),
    .clear_done   (dut.grid_writer.clear_done),
    .writer_idle  (dut.grid_writer.writer_idle),
    .bank_claim   (dut.grid_writer.bank_claim),
    .write_valid  (dut.grid_writer.write_valid),
    .read_valid   (dut.grid_writer.read_valid),
    .bank_release (dut.grid_writer.bank_release)
  );

  // Reader sampling of bank 1
  // The plane gate opens in every cycle while scan_en is high, so this holds
  // in functional operation only, with scan_en low.
  logic plane_read;
  logic bank_sampled;

  always_ff @(posedge core_clk)
    plane_read <= dut.grid_writer.planes[3].plane_sram.enable & ~dut.grid_writer.planes[3].plane_sram.write;

  assign bank_sampled = ~dut.scan_en & dut.grid_reader.plane_gate.enable & dut.grid_reader.read_pending_bank;

  always_comb
    if (started & bank_sampled)
      assert (plane_read);

  // Reached states: a plane write after a clear, and the reader taking bank 1
  // Both are kept once seen, so that one cover step at the end of the run
  // finds them.
  logic settled_write_seen = 1'b0;
  logic bank_sampled_seen = 1'b0;

  always_ff @(posedge core_clk) begin
    if (started & quiet_rule.settled & dut.grid_writer.write_valid)
      settled_write_seen <= 1'b1;
    if (started & bank_sampled)
      bank_sampled_seen <= 1'b1;
  end

  always_comb begin
    cover (settled_write_seen);
    cover (bank_sampled_seen);
  end

  // Guided stimulus of the cover run
  // Bank 1 is first read about 725 cycles after reset, too deep for a free
  // search, so the cover run fixes the inputs to one enable write, back-to-back
  // cells of 96 beats and a ready output. This only narrows the inputs, so a
  // state that it reaches is also reachable in the proof run.
  if (GUIDED) begin : guide
    always_comb
      if (started) begin
        assume (~scan_en & ~test_mode & core_rst_n & cfg_rst_n);
        assume (s_axis_tvalid & m_axis_tready);
        assume (s_axis_tlast == dut.ingress.final_beat);
        assume (dut.register_port.request_level & dut.register_port.held_write);
        assume (dut.register_port.held_address == 16'd0);
        assume (dut.register_port.held_data == 32'd1);
      end
  end

endmodule
