// Unit testbench of the register port, with cfg_clk at 250 MHz and core_clk at 1 GHz
`timescale 1ns/1ps

module register_port_tb;
  import vaa_pkg::*;

  // Clocks; +cfg_offset_ps moves the cfg_clk edges against the core_clk edges
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  real  cfg_offset_ns = 0.3;

  always #0.5 core_clk = ~core_clk;

  initial begin
    int offset_ps;
    if ($value$plusargs("cfg_offset_ps=%d", offset_ps))
      cfg_offset_ns = offset_ps / 1000.0;
    #(cfg_offset_ns);
    forever #2.0 cfg_clk = ~cfg_clk;
  end

  logic        core_rst_n;
  logic        cfg_rst_n;
  logic        reset;
  logic        cfg_reset;
  logic        handshake_reset;

  vaa_reset_sync core_reset_sync (.clock(core_clk), .reset_n_pin(core_rst_n), .test_mode(1'b0), .reset(reset));
  vaa_reset_sync cfg_reset_sync (.clock(cfg_clk), .reset_n_pin(cfg_rst_n), .test_mode(1'b0), .reset(cfg_reset));
  vaa_reset_sync handshake_reset_sync (.clock(core_clk), .reset_n_pin(cfg_rst_n), .test_mode(1'b0), .reset(handshake_reset));

  logic         cfg_req;
  logic         cfg_write;
  logic [15:0]  cfg_addr;
  logic [31:0]  cfg_wdata;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic         input_enable;
  logic         clear_request;
  logic         clear_done;
  logic [6:0]   gap_count;
  logic         ingress_idle;
  logic         writer_idle;
  logic         reader_idle;
  logic         predictor_idle;
  logic         packer_idle;
  logic         short_cell_event;
  logic         long_cell_event;
  logic         fragment_event;
  logic         saturation_event;
  logic         channel_ce;
  logic         channel_we;
  logic [7:0]   channel_addr;
  logic [63:0]  channel_wdata;
  logic [63:0]  channel_rdata;
  logic         cossin_ce;
  logic         cossin_we;
  logic [7:0]   cossin_addr;
  logic [31:0]  cossin_wdata;
  logic [31:0]  cossin_rdata;
  logic         gap_ce;
  logic         gap_we;
  logic [5:0]   gap_addr;
  logic [127:0] gap_wdata;
  logic [127:0] gap_rdata;

  vaa_register_port dut (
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
    .scan_en         (1'b0),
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

  // Tables behind the buses
  vaa_sram_256x64 channel_table (
    .clock     (core_clk),
    .enable    (channel_ce),
    .write     (channel_we),
    .address   (channel_addr),
    .write_data(channel_wdata),
    .read_data (channel_rdata)
  );

  vaa_sram_256x32 cossin_table (
    .clock     (core_clk),
    .enable    (cossin_ce),
    .write     (cossin_we),
    .address   (cossin_addr),
    .write_data(cossin_wdata),
    .read_data (cossin_rdata)
  );

  logic [127:0] gap_memory [64];

  always @(posedge core_clk) begin
    if (gap_ce) begin
      if (gap_we)
        gap_memory[gap_addr] <= gap_wdata;
      gap_rdata <= gap_memory[gap_addr];
    end
  end

  int errors = 0;

  task automatic fail(input string message);
    $display("FAIL %0t: %s", $time, message);
    errors++;
  endtask

  // Grid writer stand-in: clear_done 257 cycles after clear_request rises
  int clear_cycles = 0;

  always @(posedge core_clk) begin
    clear_done <= 1'b0;
    if (!clear_request || reset)
      clear_cycles <= 0;
    else begin
      clear_cycles <= clear_cycles + 1;
      if (clear_cycles == 256)
        clear_done <= 1'b1;
    end
  end

  // Core-side monitors
  int  core_cycle = 0;
  int  reset_low_cycle = -1;
  int  first_perform_after_reset = -1;
  int  table_accesses_outside_idle = 0;
  bit  reset_seen = 1'b0;

  always @(posedge core_clk) begin
    core_cycle++;
    if (reset) begin
      reset_seen = 1'b1;
      if (channel_ce || cossin_ce || gap_ce)
        fail("table access while the core is in reset");
      if (dut.perform)
        fail("access performed in core reset");
    end
    else if (reset_seen) begin
      reset_seen = 1'b0;
      reset_low_cycle = core_cycle;
    end
    if (!reset && dut.perform && first_perform_after_reset < 0 && reset_low_cycle > 0)
      first_perform_after_reset = core_cycle - reset_low_cycle;
    if ((channel_ce || cossin_ce || gap_ce) && dut.control_state != 2'd0)
      table_accesses_outside_idle++;
    if (input_enable && dut.control_state != 2'd2)
      fail("input_enable outside RUNNING");
    if (clear_request != (dut.control_state == 2'd1))
      fail("clear_request does not follow CLEARING");
  end

  // cfg-side monitor: cfg_rdata holds while cfg_ack is high
  logic [31:0] acked_rdata;
  logic        previous_ack = 1'b0;

  always @(posedge cfg_clk) begin
    if (previous_ack && cfg_ack && cfg_rdata !== acked_rdata)
      fail("cfg_rdata changed while cfg_ack was high");
    previous_ack = cfg_ack;
    acked_rdata = cfg_rdata;
  end

  // Host bus functional model. Requests change 1.5 ns after a cfg_clk edge
  // and cfg_ack is looked at just after each edge. hold_cycles keeps the
  // request high after the acknowledge, for resets in that phase.
  int last_ack_latency = 0;
  int last_access_cycles = 0;
  int hold_cycles = 0;
  bit host_abort = 1'b0;

  task automatic host_access(input bit write, input logic [15:0] address, input logic [31:0] data, output logic [31:0] read_data);
    int cycles;
    @(posedge cfg_clk);
    #1.5;
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    cycles = 0;
    do begin
      @(posedge cfg_clk);
      #0.1;
      cycles++;
    end while (!cfg_ack && cycles < 2000 && !host_abort);
    last_ack_latency = cycles - 1;
    if (host_abort) begin
      cfg_req = 1'b0;
      read_data = 32'bx;
      return;
    end
    if (!cfg_ack)
      fail($sformatf("no acknowledge for %s %h", write ? "write" : "read", address));
    read_data = cfg_rdata;
    if (write && cfg_rdata !== 32'd0)
      fail($sformatf("write %h acknowledged with cfg_rdata %h", address, cfg_rdata));
    repeat (hold_cycles) @(posedge cfg_clk);
    #1.4;
    cfg_req = 1'b0;
    cfg_write = $urandom;
    cfg_addr = $urandom;
    cfg_wdata = $urandom;
    do begin
      @(posedge cfg_clk);
      #0.1;
      cycles++;
    end while (cfg_ack && cycles < 4000);
    if (cfg_ack)
      fail("acknowledge did not fall");
    last_access_cycles = cycles;
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    host_access(1'b1, address, data, ignored);
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    host_access(1'b0, address, 32'd0, value);
    if (value !== expected)
      fail($sformatf("%s: read %h at %h, expected %h", name, value, address, expected));
  endtask

  task automatic wait_status(input logic [31:0] state_bit);
    logic [31:0] value;
    int tries;
    tries = 0;
    do begin
      host_access(1'b0, 16'h0001, 32'd0, value);
      tries++;
    end while ((value & 32'h0f) != state_bit && tries < 200);
    if ((value & 32'h0f) != state_bit)
      fail($sformatf("state %h not reached, STATUS %h", state_bit, value));
  endtask

  task automatic pulse_core_reset(input int cycles);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (cycles) @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  // Raises an event in the cycle in which a STATUS write is performed
  bit event_on_status_write = 1'b0;

  initial begin
    short_cell_event = 1'b0;
    long_cell_event = 1'b0;
    fragment_event = 1'b0;
    forever begin
      @(negedge core_clk);
      short_cell_event = 1'b0;
      if (event_on_status_write && dut.handshake_state == 2'd1 && !reset && dut.access_write && dut.access_address == 16'h0001) begin
        short_cell_event = 1'b1;
        event_on_status_write = 1'b0;
      end
    end
  end

  // SATURATED events: a plain pulse, or one placed a number of cycles from the
  // cycle that performs the next STATUS write (0 is that cycle). The write is
  // performed at the second rising edge after access_start is seen.
  logic saturation_pulse = 1'b0;
  logic saturation_placed = 1'b0;
  bit   saturation_armed = 1'b0;
  int   saturation_offset = 0;
  int   saturation_same_cycle = 0;

  assign saturation_event = saturation_pulse | saturation_placed;

  initial begin
    forever begin
      @(negedge core_clk);
      saturation_placed = 1'b0;
      if (saturation_armed && !reset && dut.access_start && dut.held_write && dut.held_address == 16'h0001) begin
        saturation_armed = 1'b0;
        repeat (saturation_offset + 1) @(negedge core_clk);
        saturation_placed = 1'b1;
      end
    end
  end

  always @(posedge core_clk) begin
    if (saturation_placed && saturation_offset == 0) begin
      if (dut.perform && dut.access_write && dut.access_address == 16'h0001)
        saturation_same_cycle++;
      else
        fail("SATURATED event not placed in the cycle of its STATUS write");
    end
  end

  task automatic pulse_saturation();
    @(negedge core_clk);
    saturation_pulse = 1'b1;
    @(negedge core_clk);
    saturation_pulse = 1'b0;
  endtask

  task automatic pulse_event(input int which);
    @(negedge core_clk);
    long_cell_event = (which == 1);
    fragment_event = (which == 2);
    @(negedge core_clk);
    long_cell_event = 1'b0;
    fragment_event = 1'b0;
  endtask

  initial begin
    logic [31:0] value;
    logic [31:0] held;
    int          perform_offset;

    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    ingress_idle = 1'b1;
    writer_idle = 1'b1;
    reader_idle = 1'b1;
    predictor_idle = 1'b1;
    packer_idle = 1'b1;
    #50;
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    #20;

    // Reset values and latency
    expect_read(16'h0000, 32'h0000_0000, "CONTROL after reset");
    $display("register read: acknowledge %0d cfg_clk cycles after the request is sampled, %0d cycles for the whole handshake", last_ack_latency, last_access_cycles);
    expect_read(16'h0001, 32'h0000_0001, "STATUS after reset");
    expect_read(16'h0002, 32'h0000_0000, "GAP_COUNT after reset");
    write_register(16'h0002, 32'd17);
    $display("register write: acknowledge %0d cfg_clk cycles after the request is sampled, %0d cycles for the whole handshake", last_ack_latency, last_access_cycles);
    expect_read(16'h0002, 32'd17, "GAP_COUNT");

    // GAP_COUNT limit
    write_register(16'h0002, 32'd100);
    expect_read(16'h0002, 32'd64, "GAP_COUNT of 100");
    write_register(16'h0002, 32'd63);
    expect_read(16'h0002, 32'd63, "GAP_COUNT of 63");
    write_register(16'h0002, 32'hffff_ffc0);
    expect_read(16'h0002, 32'd64, "GAP_COUNT of ffffffc0");
    write_register(16'h0002, 32'd64);
    expect_read(16'h0002, 32'd64, "GAP_COUNT of 64");

    // Unmapped addresses read zero and take no writes
    expect_read(16'h0003, 32'd0, "region 0 address 3");
    expect_read(16'h0100, 32'd0, "region 0 address 0x100");
    write_register(16'h3000, 32'h1234_5678);
    write_register(16'h5000, 32'hdead_beef);
    write_register(16'h0003, 32'hffff_ffff);
    expect_read(16'h3000, 32'h1234_5678, "cos/sin 0 after unmapped writes");
    expect_read(16'h4000, 32'd0, "region 4");
    expect_read(16'hf123, 32'd0, "region 15");
    expect_read(16'h0001, 32'h0000_0001, "STATUS after unmapped accesses");
    expect_read(16'h0000, 32'h0000_0000, "CONTROL after unmapped writes");

    // Channel table through its staging register
    write_register(16'h1000 + 16'd2 * 16'd5, 32'haaaa_0005);
    write_register(16'h1000 + 16'd2 * 16'd5 + 16'd1, 32'hbbbb_0005);
    write_register(16'h1000 + 16'd2 * 16'd6 + 16'd1, 32'hcccc_0006);
    write_register(16'h1000 + 16'd2 * 16'd9, 32'h1111_0009);
    write_register(16'h1000 + 16'd2 * 16'd200 + 16'd1, 32'h2222_00c8);
    write_register(16'h1000 + 16'd2 * 16'd7 + 16'd1, 32'h3333_0007);
    expect_read(16'h1000 + 16'd10, 32'haaaa_0005, "channel 5 word 0");
    expect_read(16'h1000 + 16'd11, 32'hbbbb_0005, "channel 5 word 1");
    expect_read(16'h1000 + 16'd12, 32'haaaa_0005, "channel 6 word 0, staging kept");
    expect_read(16'h1000 + 16'd13, 32'hcccc_0006, "channel 6 word 1");
    expect_read(16'h1000 + 16'd400, 32'h1111_0009, "channel 200 word 0, staging reloaded");
    expect_read(16'h1e00 + 16'd401, 32'h2222_00c8, "channel 200 word 1 through address bits 11:9");
    expect_read(16'h1000 + 16'd14, 32'h1111_0009, "channel 7 word 0");

    // Gap table through its three staging registers
    write_register(16'h2000 + 16'd4 * 16'd5 + 16'd0, 32'h0000_5000);
    write_register(16'h2000 + 16'd4 * 16'd5 + 16'd1, 32'h0000_5001);
    write_register(16'h2000 + 16'd4 * 16'd5 + 16'd2, 32'h0000_5002);
    write_register(16'h2000 + 16'd4 * 16'd5 + 16'd3, 32'h0000_5003);
    write_register(16'h2000 + 16'd4 * 16'd6 + 16'd3, 32'h0000_6003);
    write_register(16'h2000 + 16'd4 * 16'd63 + 16'd1, 32'h0000_7001);
    write_register(16'h2000 + 16'd4 * 16'd7 + 16'd3, 32'h0000_7003);
    for (int word = 0; word < 4; word++)
      expect_read(16'h2000 + 16'd20 + 16'(word), 32'h0000_5000 + 32'(word), $sformatf("gap 5 word %0d", word));
    expect_read(16'h2000 + 16'd24, 32'h0000_5000, "gap 6 word 0");
    expect_read(16'h2000 + 16'd26, 32'h0000_5002, "gap 6 word 2");
    expect_read(16'h2000 + 16'd27, 32'h0000_6003, "gap 6 word 3");
    expect_read(16'h2f00 + 16'd29, 32'h0000_7001, "gap 7 word 1 through address bits 11:8");
    expect_read(16'h2000 + 16'd31, 32'h0000_7003, "gap 7 word 3");

    // Back-to-back reads of different words
    for (int index = 0; index < 8; index++)
      write_register(16'h3000 + 16'(index), 32'h5a00_0000 + 32'(index * 32'h0101_0101));
    for (int index = 7; index >= 0; index--)
      expect_read(16'h3000 + 16'(index), 32'h5a00_0000 + 32'(index * 32'h0101_0101), $sformatf("cos/sin %0d", index));
    expect_read(16'h3f07, 32'h5a00_0000 + 32'(7 * 32'h0101_0101), "cos/sin 7 through address bits 11:8");

    // Enable: CLEARING, then RUNNING
    write_register(16'h0000, 32'h0000_0001);
    expect_read(16'h0000, 32'h0000_0001, "CONTROL enabled");
    wait_status(32'h4);

    // Busy accesses: acknowledged, no effect, read zero, BUSY_ACCESS set
    write_register(16'h1000 + 16'd10, 32'hdead_0000);
    write_register(16'h1000 + 16'd11, 32'hdead_0001);
    write_register(16'h2000 + 16'd20, 32'hdead_0002);
    write_register(16'h2000 + 16'd23, 32'hdead_0003);
    write_register(16'h3000, 32'hdead_0004);
    write_register(16'h0002, 32'd3);
    expect_read(16'h1000 + 16'd10, 32'd0, "channel read while running");
    expect_read(16'h2000 + 16'd21, 32'd0, "gap read while running");
    expect_read(16'h3001, 32'd0, "cos/sin read while running");
    expect_read(16'h0002, 32'd0, "GAP_COUNT read while running");
    if (gap_count != 7'd64)
      fail("GAP_COUNT written while running");
    expect_read(16'h0001, 32'h0000_0404, "STATUS with BUSY_ACCESS");
    write_register(16'h0001, 32'h0000_0400);
    expect_read(16'h0001, 32'h0000_0004, "STATUS after clearing BUSY_ACCESS");

    // Sticky events and write-one-to-clear
    pulse_event(1);
    pulse_event(2);
    expect_read(16'h0001, 32'h0000_0a04, "STATUS with LONG_CELL and FRAGMENT");
    write_register(16'h0001, 32'h0000_0200);
    expect_read(16'h0001, 32'h0000_0804, "STATUS after clearing LONG_CELL");
    event_on_status_write = 1'b1;
    write_register(16'h0001, 32'h0000_0f00);
    if (event_on_status_write)
      fail("event was not raised with the STATUS write");
    expect_read(16'h0001, 32'h0000_0104, "STATUS with SHORT_CELL raised while it was cleared");
    write_register(16'h0001, 32'h0000_0100);

    // SATURATED: set by its event, cleared only by a write 1 to bit 12
    pulse_saturation();
    expect_read(16'h0001, 32'h0000_1004, "STATUS with SATURATED");
    write_register(16'h0001, 32'hffff_efff);
    expect_read(16'h0001, 32'h0000_1004, "SATURATED after a write 1 to every other bit");
    pulse_event(1);
    write_register(16'h0001, 32'h0000_1000);
    expect_read(16'h0001, 32'h0000_0204, "SATURATED cleared, LONG_CELL kept");
    write_register(16'h0001, 32'h0000_0200);

    // Event one cycle before, in, and after the cycle of its write 1 to clear
    for (int offset = -1; offset <= 2; offset++) begin
      saturation_offset = offset;
      saturation_armed = 1'b1;
      write_register(16'h0001, 32'h0000_1000);
      if (saturation_armed)
        fail("SATURATED event was not raised with the STATUS write");
      expect_read(16'h0001, (offset >= 0) ? 32'h0000_1004 : 32'h0000_0004,
                  $sformatf("SATURATED with its event %0d cycles from its clear", offset));
      write_register(16'h0001, 32'h0000_1000);
      expect_read(16'h0001, 32'h0000_0004, "SATURATED cleared after the sweep step");
    end
    if (saturation_same_cycle != 1)
      fail($sformatf("%0d SATURATED events in the cycle of their clear, expected 1", saturation_same_cycle));

    // Event in the cycle of a write 1 to another bit
    saturation_offset = 0;
    saturation_armed = 1'b1;
    write_register(16'h0001, 32'h0000_0f00);
    expect_read(16'h0001, 32'h0000_1004, "SATURATED set in the cycle of a clear of bits 11:8");
    write_register(16'h0001, 32'h0000_1000);

    // Disable: STOPPING until everything is idle; re-enabling waits for IDLE
    reader_idle = 1'b0;
    write_register(16'h0000, 32'h0000_0000);
    expect_read(16'h0001, 32'h0000_0008, "STATUS while stopping");
    write_register(16'h3000, 32'hdead_0005);
    expect_read(16'h0001, 32'h0000_0408, "STATUS after a busy access while stopping");
    write_register(16'h0001, 32'h0000_0400);
    write_register(16'h0000, 32'h0000_0001);
    repeat (100) @(posedge core_clk);
    expect_read(16'h0001, 32'h0000_0008, "STATUS while stopping and re-enabled");
    reader_idle = 1'b1;
    wait_status(32'h4);
    write_register(16'h0000, 32'h0000_0000);
    wait_status(32'h1);
    if (table_accesses_outside_idle != 0)
      fail($sformatf("%0d table accesses outside IDLE", table_accesses_outside_idle));

    // Nothing of the busy accesses reached the tables or the staging registers
    expect_read(16'h1000 + 16'd10, 32'haaaa_0005, "channel 5 word 0 after busy writes");
    expect_read(16'h1000 + 16'd11, 32'hbbbb_0005, "channel 5 word 1 after busy writes");
    expect_read(16'h2000 + 16'd20, 32'h0000_5000, "gap 5 word 0 after busy writes");
    expect_read(16'h2000 + 16'd23, 32'h0000_5003, "gap 5 word 3 after busy writes");
    expect_read(16'h3000, 32'h5a00_0000, "cos/sin 0 after busy writes");
    write_register(16'h1000 + 16'd2 * 16'd8 + 16'd1, 32'h4444_0008);
    expect_read(16'h1000 + 16'd16, 32'h1111_0009, "channel staging after busy writes");
    write_register(16'h2000 + 16'd4 * 16'd8 + 16'd3, 32'h0000_8003);
    expect_read(16'h2000 + 16'd32, 32'h0000_5000, "gap staging 0 after busy writes");
    expect_read(16'h2000 + 16'd33, 32'h0000_7001, "gap staging 1 after busy writes");

    // SATURATED is cleared by the core reset below
    pulse_saturation();
    expect_read(16'h0001, 32'h0000_1001, "SATURATED set in IDLE");

    // Core reset while an acknowledged commit still holds its request: the
    // commit is not repeated, so word 0 keeps the staging value from before
    write_register(16'h1000 + 16'd2 * 16'd9, 32'h5555_0009);
    hold_cycles = 12;
    fork
      write_register(16'h1000 + 16'd2 * 16'd9 + 16'd1, 32'h6666_0009);
      begin
        wait (cfg_ack);
        held = cfg_rdata;
        pulse_core_reset(6);
        repeat (6) @(posedge cfg_clk);
        if (!cfg_ack || cfg_rdata !== held)
          fail("core reset changed the acknowledge or the read data");
      end
    join
    hold_cycles = 0;
    expect_read(16'h1000 + 16'd18, 32'h5555_0009, "channel 9 word 0 after core reset");
    expect_read(16'h1000 + 16'd19, 32'h6666_0009, "channel 9 word 1 after core reset");
    expect_read(16'h0002, 32'd0, "GAP_COUNT after core reset");
    expect_read(16'h0001, 32'h0000_0001, "SATURATED after core reset");
    write_register(16'h1000 + 16'd2 * 16'd10 + 16'd1, 32'h7777_000a);
    expect_read(16'h1000 + 16'd20, 32'd0, "channel staging cleared by core reset");

    // The same for a register write: GAP_COUNT keeps its reset value
    hold_cycles = 12;
    fork
      write_register(16'h0002, 32'd5);
      begin
        wait (cfg_ack);
        pulse_core_reset(5);
      end
    join
    hold_cycles = 0;
    expect_read(16'h0002, 32'd0, "GAP_COUNT write not repeated after core reset");

    // A request that arrives in core reset waits, and is performed in the
    // first cycle after the reset ends
    core_rst_n = 1'b0;
    reset_low_cycle = -1;
    first_perform_after_reset = -1;
    fork
      write_register(16'h0002, 32'd12);
      begin
        repeat (60) @(posedge core_clk);
        if (cfg_ack)
          fail("access acknowledged in core reset");
        core_rst_n = 1'b1;
      end
    join
    if (first_perform_after_reset != 0)
      fail($sformatf("waiting access performed %0d cycles after core reset ended", first_perform_after_reset));
    expect_read(16'h0002, 32'd12, "GAP_COUNT written right after core reset");
    core_rst_n = 1'b0;
    fork
      expect_read(16'h0001, 32'h0000_0001, "STATUS read right after core reset");
      begin
        repeat (40) @(posedge core_clk);
        core_rst_n = 1'b1;
      end
    join

    // cfg reset: an access in flight is dropped, cfg_ack and cfg_rdata clear,
    // and the core registers keep their values, SATURATED among them
    pulse_saturation();
    write_register(16'h0002, 32'd12);
    expect_read(16'h3003, 32'h5a00_0000 + 32'(3 * 32'h0101_0101), "cos/sin 3 before cfg reset");
    hold_cycles = 40;
    fork
      expect_read(16'h3002, 32'h5a00_0000 + 32'(2 * 32'h0101_0101), "cos/sin 2 before cfg reset");
      begin
        wait (cfg_ack);
        @(negedge cfg_clk);
        cfg_rst_n = 1'b0;
        @(posedge cfg_clk);
        #0.1;
        if (!cfg_ack)
          fail("cfg_ack fell at the first edge of cfg reset");
        @(posedge cfg_clk);
        #0.1;
        if (cfg_ack)
          fail("cfg_ack not cleared at the second edge of cfg reset");
        @(posedge cfg_clk);
        #0.1;
        if (cfg_rdata !== 32'd0)
          fail("cfg_rdata not cleared at the third edge of cfg reset");
        repeat (8) @(posedge cfg_clk);
        cfg_req = 1'b0;
        cfg_rst_n = 1'b1;
      end
    join
    hold_cycles = 0;
    repeat (4) @(posedge cfg_clk);
    fork
      write_register(16'h0002, 32'd33);
      begin
        repeat (2) @(posedge cfg_clk);
        cfg_rst_n = 1'b0;
        host_abort = 1'b1;
        repeat (10) @(posedge cfg_clk);
        cfg_rst_n = 1'b1;
      end
    join
    host_abort = 1'b0;
    if (cfg_ack || cfg_rdata !== 32'd0)
      fail("cfg_ack or cfg_rdata set after cfg reset");
    expect_read(16'h0003, 32'd0, "first read after cfg reset");
    host_access(1'b0, 16'h0002, 32'd0, value);
    if (value != 32'd12 && value != 32'd33)
      fail($sformatf("GAP_COUNT %0d after a write cut by cfg reset", value));
    expect_read(16'h0001, 32'h0000_1001, "SATURATED after cfg resets");

    $display("register port: %0d table accesses outside IDLE", table_accesses_outside_idle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #400000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
