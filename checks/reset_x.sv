`timescale 1ns/1ps

// Four-state reset testbench of fansipan_vaa, RTL or netlist: control outputs after each reset alone
module reset_x_tb;

  localparam int SIGNALS = 4;
  localparam int CFG_DOMAIN = 3;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int CFG_RESET_CYCLES = 10;
  localparam int RESET_ACTS_AFTER_EDGES = 3;

  // Ports
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        cfg_clk = 1'b0;
  logic        cfg_rst_n = 1'b1;
  logic [63:0] s_axis_tdata = '0;
  logic [6:0]  s_axis_tuser = '0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  wire         s_axis_tready;
  wire  [63:0] m_axis_tdata;
  wire         m_axis_tlast;
  wire         m_axis_tvalid;
  logic        m_axis_tready = 1'b1;
  logic        cfg_req = 1'b0;
  logic        cfg_write = 1'b0;
  logic [15:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  wire         cfg_ack;
  wire  [31:0] cfg_rdata;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  fansipan_vaa dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (cfg_rst_n),
    .s_axis_tdata (s_axis_tdata),
    .s_axis_tuser (s_axis_tuser),
    .s_axis_tlast (s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tlast (m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .cfg_req      (cfg_req),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Clocks at speed, cfg_clk on a phase of its own
  always #0.5 core_clk = ~core_clk;
  initial begin
    #1.37;
    forever #2.0 cfg_clk = ~cfg_clk;
  end

  // Control outputs, each sampled at the falling edge of its own clock
  wire [SIGNALS-1:0] control = {cfg_ack, m_axis_tlast, m_axis_tvalid, s_axis_tready};
  string phase = "";
  int samples [SIGNALS];
  int unknown [SIGNALS];
  logic last_value [SIGNALS];
  int checks = 0;

  function automatic string signal_name(int index);
    case (index)
      0: return "s_axis_tready";
      1: return "m_axis_tvalid";
      2: return "m_axis_tlast";
      default: return "cfg_ack";
    endcase
  endfunction

  task automatic sample(int index);
    if (phase != "") begin
      samples[index]++;
      last_value[index] = control[index];
      if ($isunknown(control[index])) begin
        unknown[index]++;
      end
    end
  endtask

  always @(negedge core_clk) begin
    for (int index = 0; index < CFG_DOMAIN; index++) begin
      sample(index);
    end
  end

  always @(negedge cfg_clk) begin
    sample(CFG_DOMAIN);
  end

  // One CHECK line for each output of a phase
  task automatic open_phase(string name);
    phase = name;
    for (int index = 0; index < SIGNALS; index++) begin
      samples[index] = 0;
      unknown[index] = 0;
      last_value[index] = 1'bx;
    end
  endtask

  task automatic close_phase();
    for (int index = 0; index < SIGNALS; index++) begin
      $display("CHECK %s %s samples %0d unknown %0d last %b", phase, signal_name(index), samples[index],
               unknown[index], last_value[index]);
      checks++;
    end
    phase = "";
  endtask

  // Power-up with both resets low together, released in the order given
  // The core side of the register handshake is reset by cfg_rst_n alone, so a
  // core reset before the first register-port reset leaves an access of
  // unknown state free to write CONTROL, and the netlist then shows an unknown
  // s_axis_tready. Power-up therefore holds both resets low together, as the
  // integration notes describe.
  task automatic power_up(bit core_released_first);
    @(negedge cfg_clk);
    for (int index = 0; index < SIGNALS; index++) begin
      $display("START %s %b", signal_name(index), control[index]);
    end
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (RESET_ACTS_AFTER_EDGES) @(posedge cfg_clk);
    open_phase("power_up_both_low");
    repeat (CFG_RESET_CYCLES - RESET_ACTS_AFTER_EDGES) @(negedge cfg_clk);
    if (core_released_first) begin
      core_rst_n = 1'b1;
    end else begin
      cfg_rst_n = 1'b1;
    end
    close_phase();
    open_phase(core_released_first ? "power_up_core_released" : "power_up_cfg_released");
    repeat (8) @(negedge cfg_clk);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    close_phase();
    open_phase("power_up_done");
    repeat (32) @(posedge cfg_clk);
    close_phase();
  endtask

  // Core reset alone, cfg_clk running
  task automatic core_reset();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (RESET_ACTS_AFTER_EDGES) @(posedge core_clk);
    open_phase("core_rst_n_low");
    repeat (CORE_RESET_CYCLES - RESET_ACTS_AFTER_EDGES) @(negedge core_clk);
    core_rst_n = 1'b1;
    close_phase();
    open_phase("after_core_rst_n");
    repeat (64) @(posedge core_clk);
    close_phase();
  endtask

  // Register-port reset alone, core_clk running
  task automatic cfg_reset();
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    repeat (RESET_ACTS_AFTER_EDGES) @(posedge cfg_clk);
    open_phase("cfg_rst_n_low");
    repeat (CFG_RESET_CYCLES - RESET_ACTS_AFTER_EDGES) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    close_phase();
    open_phase("after_cfg_rst_n");
    repeat (32) @(posedge cfg_clk);
    close_phase();
  endtask

  // Every flop starts unknown. After power-up each reset is applied alone in
  // the order given by +order (core_first or cfg_first).
  string order = "core_first";

  initial begin
    void'($value$plusargs("order=%s", order));
    $display("RESET order %s", order);
    repeat (10) @(posedge core_clk);
    power_up(order != "cfg_first");
    if (order == "cfg_first") begin
      cfg_reset();
      core_reset();
    end else begin
      core_reset();
      cfg_reset();
    end
    open_phase("both_running");
    repeat (256) @(posedge core_clk);
    close_phase();
    $display("RESET done checks %0d", checks);
    $finish;
  end

endmodule
