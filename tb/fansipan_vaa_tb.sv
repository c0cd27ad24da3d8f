`timescale 1ns/1ps

// Self-checking top-level testbench of fansipan_vaa
module fansipan_vaa_tb;

  // Register map
  localparam logic [15:0] CONTROL_ADDRESS = 16'h0000;
  localparam logic [15:0] STATUS_ADDRESS = 16'h0001;
  localparam logic [15:0] GAP_COUNT_ADDRESS = 16'h0002;
  localparam logic [15:0] CHANNEL_BASE = 16'h1000;
  localparam logic [15:0] GAP_BASE = 16'h2000;
  localparam logic [15:0] COSSIN_BASE = 16'h3000;

  localparam int STATUS_IDLE = 0;
  localparam int STATUS_CLEARING = 1;
  localparam int STATUS_RUNNING = 2;
  localparam int STATUS_STOPPING = 3;
  localparam int STATUS_SHORT_CELL = 8;
  localparam int STATUS_LONG_CELL = 9;
  localparam int STATUS_BUSY_ACCESS = 10;
  localparam int STATUS_FRAGMENT = 11;
  localparam int STATUS_SATURATED = 12;
  localparam logic [31:0] STICKY_MASK = 32'h0000_1F00;

  // Case files
  localparam int MAX_INPUT_BEATS = 4096;
  localparam int MAX_OUTPUT_BEATS = 4096;
  localparam int MAX_CELLS = 64;
  localparam int BEATS_PER_GRID = 128;
  localparam int KIND_NORMAL = 0;
  localparam int KIND_SHORT = 1;
  localparam int KIND_LONG = 2;
  localparam int KIND_CUT = 3;
  localparam int KIND_FRAGMENT = 4;

  // Clocks
  localparam real CFG_PERIOD_NS = 4.0;
  localparam real CFG_PHASE_NS = 1.37;
  localparam int ACK_TIMEOUT_CYCLES = 2000;

  real core_period_ns = 1.0;
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  // Ports
  logic [63:0] s_axis_tdata = '0;
  logic [6:0] s_axis_tuser = '0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic m_axis_tlast;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b1;
  logic cfg_req = 1'b0;
  logic cfg_write = 1'b0;
  logic [15:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  fansipan_vaa dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  initial begin
    if ($value$plusargs("period_ns=%f", core_period_ns) && core_period_ns <= 0.0) core_period_ns = 1.0;
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  // The register clock starts with an offset so that its edges never meet core_clk edges.
  // A run may stretch one low phase by cfg_stretch_ns to move it against core_clk.
  real cfg_stretch_ns = 0.0;

  initial begin
    #(CFG_PHASE_NS);
    forever begin
      #(CFG_PERIOD_NS / 2.0) cfg_clk = ~cfg_clk;
      if (!cfg_clk && cfg_stretch_ns > 0.0) begin
        #(cfg_stretch_ns);
        cfg_stretch_ns = 0.0;
      end
    end
  end

  // Errors and end of run
  int error_count = 0;

  function automatic void report_error(string message);
    error_count++;
    if (error_count <= 40) $display("ERROR %0.3f ns: %s", $realtime, message);
    if (error_count == 200) begin
      $display("BENCH FAIL: stopped after %0d errors", error_count);
      $error("fansipan_vaa_tb failed");
      $finish;
    end
  endfunction

  task automatic finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
      $error("fansipan_vaa_tb failed");
    end
    $finish;
  endtask

  task automatic abort_run(string message);
    report_error(message);
    finish_run();
  endtask

  // Case data
  logic [31:0] case_meta [0:7];
  logic [63:0] channel_table [0:255];
  logic [31:0] cossin_table [0:255];
  logic [127:0] gap_table [0:63];
  logic [79:0] input_beats [0:MAX_INPUT_BEATS-1];
  logic [63:0] cell_list [0:MAX_CELLS-1];
  logic [67:0] output_beats [0:MAX_OUTPUT_BEATS-1];
  logic [19:0] saturated_list [0:MAX_CELLS-1];
  string case_name = "";
  int input_beat_count = 0;
  int output_beat_count = 0;
  int cell_count = 0;
  int case_gap_count = 0;
  int grid_count = 0;

  task automatic read_case_file(string file_name);
    int handle;
    handle = $fopen({"tests/cases/", case_name, "/", file_name}, "r");
    if (handle == 0) abort_run($sformatf("case file tests/cases/%s/%s is missing", case_name, file_name));
    $fclose(handle);
  endtask

  task automatic load_case(string name);
    int beat_total;
    int grids_in_cells;
    case_name = name;
    foreach (case_meta[index]) case_meta[index] = '1;
    foreach (input_beats[index]) input_beats[index] = '1;
    foreach (output_beats[index]) output_beats[index] = '1;
    foreach (cell_list[index]) cell_list[index] = '1;
    read_case_file("meta.hex");
    read_case_file("chan.hex");
    read_case_file("cossin.hex");
    read_case_file("gap.hex");
    read_case_file("in.hex");
    read_case_file("cells.hex");
    read_case_file("out.hex");
    $readmemh({"tests/cases/", name, "/meta.hex"}, case_meta);
    $readmemh({"tests/cases/", name, "/chan.hex"}, channel_table);
    $readmemh({"tests/cases/", name, "/cossin.hex"}, cossin_table);
    $readmemh({"tests/cases/", name, "/gap.hex"}, gap_table);
    $readmemh({"tests/cases/", name, "/in.hex"}, input_beats);
    $readmemh({"tests/cases/", name, "/cells.hex"}, cell_list);
    $readmemh({"tests/cases/", name, "/out.hex"}, output_beats);
    input_beat_count = int'(case_meta[0]);
    output_beat_count = int'(case_meta[1]);
    cell_count = int'(case_meta[2]);
    case_gap_count = int'(case_meta[3]);
    grid_count = output_beat_count / BEATS_PER_GRID;

    // Case sanity
    if (input_beat_count <= 0 || input_beat_count > MAX_INPUT_BEATS || output_beat_count < 0
        || output_beat_count > MAX_OUTPUT_BEATS || output_beat_count % BEATS_PER_GRID != 0
        || cell_count <= 0 || cell_count > MAX_CELLS || case_meta[4] != 0 || case_meta[7] != 0)
      abort_run($sformatf("case %s: meta.hex is not valid", name));
    beat_total = 0;
    grids_in_cells = 0;
    for (int cell_index = 0; cell_index < cell_count; cell_index++) begin
      int first_beat = int'(cell_list[cell_index][15:0]);
      int beat_count = int'(cell_list[cell_index][31:16]);
      int kind = int'(cell_list[cell_index][35:32]);
      if (cell_list[cell_index][63:36] != 0 || kind > KIND_FRAGMENT || first_beat != beat_total || beat_count == 0)
        abort_run($sformatf("case %s: cells.hex line %0d is not valid", name, cell_index));
      for (int beat = 0; beat < beat_count; beat++) begin
        logic [79:0] line = input_beats[first_beat + beat];
        logic expected_last = (beat == beat_count - 1) && (kind != KIND_CUT);
        if (line[79:73] != 0 || line[71] != 0 || line[72] != expected_last)
          abort_run($sformatf("case %s: in.hex beat %0d does not fit cell %0d", name, first_beat + beat, cell_index));
      end
      beat_total += beat_count;
      if (kind <= KIND_LONG) grids_in_cells++;
    end
    if (beat_total != input_beat_count || grids_in_cells != grid_count)
      abort_run($sformatf("case %s: cells.hex does not match meta.hex", name));
    for (int beat = 0; beat < output_beat_count; beat++) begin
      if (output_beats[beat][67:65] != 0 || output_beats[beat][64] != (beat % BEATS_PER_GRID == BEATS_PER_GRID - 1))
        abort_run($sformatf("case %s: out.hex beat %0d is not valid", name, beat));
    end
    $display("case %s: %0d cells, %0d input beats, %0d grids, gap count %0d",
             name, cell_count, input_beat_count, grid_count, case_gap_count);
  endtask

  // Random numbers
  logic [31:0] gap_random_state = 32'h2545_F491;
  logic [31:0] ready_random_state = 32'h9E37_79B9;

  function automatic logic [31:0] xorshift(logic [31:0] value);
    logic [31:0] state = value;
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  // Core domain monitors and grid checker
  int core_cycle = 0;
  int core_low_edges = 0;
  int core_high_edges = 0;
  int core_last_low_edges = 0;
  bit core_reset_acted = 1'b0;
  bit core_released_once = 1'b0;
  bit previous_input_transfer = 1'b0;
  bit output_was_stalled = 1'b0;
  logic [63:0] stalled_tdata = '0;
  logic stalled_tlast = 1'b0;
  int input_transfer_count = 0;
  int output_transfer_count = 0;
  int expected_grids [$];
  int sink_beat = 0;
  int grids_received = 0;
  int grids_cut = 0;
  int grids_lost = 0;
  int grid_end_cycles [$];
  real grid_end_times [$];
  int zero_positions [$];
  int zero_from_grid = 0;
  int ready_low_cycles = 0;
  int monitored_cycles = 0;

  // Time of the edge that transfers one beat of a grid, for a measurement
  int timed_sink_beat = -1;
  real timed_beat_time = -1.0;

  function automatic void check_output_beat();
    int grid;
    int index;
    logic [63:0] expected_data;
    output_transfer_count++;
    if (expected_grids.size() == 0) begin
      report_error($sformatf("output beat %h arrived with no grid expected", m_axis_tdata));
      return;
    end
    grid = expected_grids[0];
    index = grid * BEATS_PER_GRID + sink_beat;
    expected_data = output_beats[index][63:0];
    foreach (zero_positions[index]) begin
      if (grid >= zero_from_grid && zero_positions[index] / 2 == sink_beat) begin
        if (zero_positions[index] % 2 == 1) expected_data[63:32] = '0;
        else expected_data[31:0] = '0;
      end
    end
    if (m_axis_tdata !== expected_data)
      report_error($sformatf("grid %0d beat %0d (positions %0d, %0d): m_axis_tdata %h, expected %h",
                             grid, sink_beat, 2 * sink_beat, 2 * sink_beat + 1, m_axis_tdata, expected_data));
    if (m_axis_tlast !== (sink_beat == BEATS_PER_GRID - 1))
      report_error($sformatf("grid %0d beat %0d: m_axis_tlast is %b", grid, sink_beat, m_axis_tlast));
    if (sink_beat == timed_sink_beat) timed_beat_time = $realtime;
    if (sink_beat == BEATS_PER_GRID - 1) begin
      void'(expected_grids.pop_front());
      grids_received++;
      grid_end_cycles.push_back(core_cycle);
      grid_end_times.push_back($realtime);
      sink_beat = 0;
    end else begin
      sink_beat++;
    end
  endfunction

  // A core reset loses every grid in flight, and a grid partly sent is cut short
  function automatic void flush_expected_grids();
    if (sink_beat != 0) begin
      $display("core reset at %0.3f ns cut grid %0d after %0d beats", $realtime, expected_grids[0], sink_beat);
      grids_cut++;
    end
    grids_lost += expected_grids.size();
    expected_grids.delete();
    sink_beat = 0;
  endfunction

  always @(posedge core_clk) begin
    bit gated;
    bit input_transfer;
    core_cycle++;

    // Reset pin edges
    if (!core_rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      if (core_high_edges == 0) core_last_low_edges = core_low_edges;
      core_low_edges = 0;
      core_high_edges++;
    end

    // Ports quiet from the 3rd edge after the pin falls to the 2nd edge after it rises
    gated = (!core_rst_n && core_low_edges >= 3) || (core_rst_n && core_high_edges <= 2 && core_last_low_edges >= 2);
    if (gated) core_reset_acted = 1'b1;
    if (gated) begin
      if (s_axis_tready !== 1'b0) report_error("s_axis_tready is not low while the core reset is applied");
      if (m_axis_tvalid !== 1'b0) report_error("m_axis_tvalid is not low while the core reset is applied");
    end
    if (core_rst_n && core_high_edges > 2) core_released_once = 1'b1;
    if (core_released_once && $isunknown({s_axis_tready, m_axis_tvalid, m_axis_tlast}))
      report_error("unknown value on a stream control output");

    // Input stream
    input_transfer = (s_axis_tvalid === 1'b1) && (s_axis_tready === 1'b1);
    if (input_transfer && previous_input_transfer)
      report_error("s_axis accepted beats in two consecutive cycles");
    previous_input_transfer = input_transfer;
    if (input_transfer) input_transfer_count++;

    // Output stream holds a stalled beat
    if (output_was_stalled && core_rst_n && core_high_edges > 3) begin
      if (m_axis_tvalid !== 1'b1)
        report_error("m_axis_tvalid fell before its beat was accepted");
      else if (m_axis_tdata !== stalled_tdata || m_axis_tlast !== stalled_tlast)
        report_error($sformatf("stalled output beat changed from %h to %h", stalled_tdata, m_axis_tdata));
    end
    output_was_stalled = (m_axis_tvalid === 1'b1) && (m_axis_tready !== 1'b1);
    stalled_tdata = m_axis_tdata;
    stalled_tlast = m_axis_tlast;

    // Grid checker
    if (core_reset_acted && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) check_output_beat();
    monitored_cycles++;
    if (m_axis_tready !== 1'b1) ready_low_cycles++;

    if (!core_rst_n && core_low_edges == 3) flush_expected_grids();
  end

  // Register port monitors
  int cfg_low_edges = 0;
  int cfg_high_edges = 0;
  int cfg_last_low_edges = 0;
  bit cfg_released_once = 1'b0;
  logic previous_ack = 1'b0;
  logic [31:0] previous_rdata = '0;
  int ack_count = 0;

  always @(posedge cfg_clk) begin
    bit gated;
    bit quiet;
    if (!cfg_rst_n) begin
      cfg_low_edges++;
      cfg_high_edges = 0;
    end else begin
      if (cfg_high_edges == 0) cfg_last_low_edges = cfg_low_edges;
      cfg_low_edges = 0;
      cfg_high_edges++;
    end

    gated = (!cfg_rst_n && cfg_low_edges >= 3) || (cfg_rst_n && cfg_high_edges <= 2 && cfg_last_low_edges >= 2);
    if (gated && cfg_ack !== 1'b0) report_error("cfg_ack is not low while the cfg reset is applied");
    if (cfg_rst_n && cfg_high_edges == 2 && cfg_rdata !== '0)
      report_error($sformatf("cfg_rdata is %h, not 0, after the cfg reset", cfg_rdata));
    if (cfg_rst_n && cfg_high_edges > 2) cfg_released_once = 1'b1;
    if (cfg_released_once && $isunknown(cfg_ack)) report_error("unknown value on cfg_ack");

    // Four-phase rules, outside the reset window
    quiet = !cfg_rst_n || cfg_high_edges <= 2;
    if (!quiet) begin
      if (cfg_ack === 1'b1 && previous_ack !== 1'b1 && cfg_req !== 1'b1)
        report_error("cfg_ack rose with no request");
      if (cfg_ack === 1'b0 && previous_ack === 1'b1 && cfg_req === 1'b1)
        report_error("cfg_ack fell while cfg_req was still high");
      if (cfg_rdata !== previous_rdata && !(cfg_ack === 1'b1 && previous_ack !== 1'b1))
        report_error($sformatf("cfg_rdata changed from %h to %h without a new acknowledge", previous_rdata, cfg_rdata));
    end
    if (cfg_ack === 1'b1 && previous_ack !== 1'b1) ack_count++;
    previous_ack = cfg_ack;
    previous_rdata = cfg_rdata;
  end

  // Output ready: held high, or random with long stalls now and then
  int ready_low_percent = 0;
  int ready_burst = 0;

  always @(negedge core_clk) begin
    if (ready_low_percent == 0) begin
      m_axis_tready <= 1'b1;
    end else begin
      ready_random_state = xorshift(ready_random_state);
      if (ready_burst > 0) begin
        ready_burst--;
        m_axis_tready <= 1'b0;
      end else if (ready_random_state[7:0] == 8'd0) begin
        ready_burst = 8 + int'(ready_random_state[15:8] % 64);
        m_axis_tready <= 1'b0;
      end else begin
        m_axis_tready <= (ready_random_state[31:16] % 100) >= 16'(ready_low_percent);
      end
    end
  end

  // Register port host. It drives at the falling edge of cfg_clk and samples at the rising edge.
  real last_request_time = 0.0;
  int last_ack_latency = 0;

  task automatic host_raise_now(logic write, logic [15:0] address, logic [31:0] data);
    if (cfg_ack !== 1'b0) abort_run("host: cfg_ack is high when a new request is raised");
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_req = 1'b1;
    last_request_time = $realtime;
  endtask

  task automatic host_raise(logic write, logic [15:0] address, logic [31:0] data);
    int waited = 0;
    @(negedge cfg_clk);
    while (cfg_ack !== 1'b0) begin
      waited++;
      if (waited > ACK_TIMEOUT_CYCLES) abort_run("host: cfg_ack stays high");
      @(negedge cfg_clk);
    end
    host_raise_now(write, address, data);
  endtask

  task automatic host_wait_ack(output logic [31:0] data);
    int cycles = 0;
    do begin
      @(posedge cfg_clk);
      cycles++;
      if (cycles > ACK_TIMEOUT_CYCLES) abort_run($sformatf("host: no cfg_ack for address %h", cfg_addr));
    end while (cfg_ack !== 1'b1);
    data = cfg_rdata;
    last_ack_latency = cycles;
    if (cfg_write && data !== '0) report_error($sformatf("cfg_rdata is %h after a write to %h, not 0", data, cfg_addr));
  endtask

  task automatic host_drop();
    @(negedge cfg_clk);
    cfg_req = 1'b0;
  endtask

  task automatic host_wait_ack_low();
    int cycles = 0;
    do begin
      @(posedge cfg_clk);
      cycles++;
      if (cycles > ACK_TIMEOUT_CYCLES) abort_run("host: cfg_ack does not fall");
    end while (cfg_ack !== 1'b0);
  endtask

  task automatic register_access(logic write, logic [15:0] address, logic [31:0] data, output logic [31:0] read_data);
    host_raise(write, address, data);
    host_wait_ack(read_data);
    host_drop();
    host_wait_ack_low();
  endtask

  task automatic register_write(logic [15:0] address, logic [31:0] data);
    logic [31:0] unused;
    register_access(1'b1, address, data, unused);
  endtask

  task automatic register_read(logic [15:0] address, output logic [31:0] data);
    register_access(1'b0, address, '0, data);
  endtask

  task automatic register_expect(logic [15:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    register_read(address, value);
    if (value !== expected)
      report_error($sformatf("%s: read %h at %h, expected %h", what, value, address, expected));
  endtask

  // STATUS reads check the state bits and note when the block was last seen not running
  real last_quiet_request_time = -1.0;
  bit clearing_seen = 1'b0;

  // STATUS.SATURATED as the model gives it, or either value while the bench
  // sweeps a clear over its event
  localparam int SATURATED_CLEAR = 0;
  localparam int SATURATED_SET = 1;
  localparam int SATURATED_OPEN = 2;
  int saturated_expected = SATURATED_CLEAR;

  function automatic void check_status_value(logic [31:0] value);
    if ($countones(value[3:0]) != 1 || value[7:4] != 0 || value[31:13] != 0)
      report_error($sformatf("STATUS reads %h: not exactly one state bit, or a reserved bit set", value));
    if (saturated_expected != SATURATED_OPEN && value[STATUS_SATURATED] !== 1'(saturated_expected))
      report_error($sformatf("STATUS reads %h: SATURATED is %b, expected %0d", value, value[STATUS_SATURATED], saturated_expected));
  endfunction

  task automatic status_read(output logic [31:0] value);
    register_read(STATUS_ADDRESS, value);
    check_status_value(value);
    if (value[STATUS_IDLE] || value[STATUS_CLEARING]) last_quiet_request_time = last_request_time;
    if (value[STATUS_CLEARING]) clearing_seen = 1'b1;
  endtask

  task automatic status_expect(logic [31:0] expected, string what);
    logic [31:0] value;
    status_read(value);
    if (value !== expected) report_error($sformatf("%s: STATUS reads %h, expected %h", what, value, expected));
  endtask

  task automatic wait_for_state(int state, real timeout_ns, string what);
    logic [31:0] value;
    real start = $realtime;
    forever begin
      status_read(value);
      if (value[state]) break;
      if ($realtime - start > timeout_ns) abort_run($sformatf("%s: STATUS stays at %h", what, value));
    end
  endtask

  // Stream source. It drives at the falling edge of core_clk and samples at the rising edge.
  int source_gap = 1;
  bit source_random_gaps = 1'b0;
  int source_cell = -1;
  int source_cell_beats = 0;
  int source_cells_started = 0;
  int source_cells_done = 0;
  bit source_finished = 1'b0;
  int hold_cell = -1;
  int hold_beat = -1;
  bit hold_release = 1'b0;
  bit source_holding = 1'b0;
  int next_grid_number = 0;
  real cell_first_transfer_time [0:MAX_CELLS-1];
  real cell_last_transfer_time [0:MAX_CELLS-1];

  function automatic int pick_gap();
    int roll;
    if (!source_random_gaps) return source_gap;
    gap_random_state = xorshift(gap_random_state);
    roll = int'(gap_random_state[15:0] % 100);
    if (roll < 15) return 0;
    if (roll < 65) return 1;
    if (roll < 90) return 2 + int'(gap_random_state[23:16] % 3);
    return 5 + int'(gap_random_state[23:16] % 36);
  endfunction

  task automatic source_idle(int cycles);
    if (cycles <= 0) return;
    @(negedge core_clk);
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tuser = '0;
    s_axis_tlast = 1'b0;
    repeat (cycles - 1) @(negedge core_clk);
  endtask

  task automatic source_offer(logic [79:0] beat);
    @(negedge core_clk);
    s_axis_tdata = beat[63:0];
    s_axis_tuser = beat[70:64];
    s_axis_tlast = beat[72];
    s_axis_tvalid = 1'b1;
    do @(posedge core_clk); while (s_axis_tready !== 1'b1);
  endtask

  task automatic source_send_cell(int cell_index);
    int first_beat = int'(cell_list[cell_index][15:0]);
    int beat_count = int'(cell_list[cell_index][31:16]);
    int kind = int'(cell_list[cell_index][35:32]);
    source_cell = cell_index;
    source_cell_beats = 0;
    for (int beat = 0; beat < beat_count; beat++) begin
      int gap = (cell_index == 0 && beat == 0) ? 0 : pick_gap();
      if (cell_index == hold_cell && beat == hold_beat) begin
        source_idle(gap > 0 ? gap : 1);
        source_holding = 1'b1;
        while (!hold_release) @(negedge core_clk);
        source_holding = 1'b0;
        hold_release = 1'b0;
      end else begin
        source_idle(gap);
      end
      source_offer(input_beats[first_beat + beat]);
      if (beat == 0) begin
        cell_first_transfer_time[cell_index] = $realtime;
        source_cells_started++;
      end
      source_cell_beats = beat + 1;
    end
    cell_last_transfer_time[cell_index] = $realtime;
    if (kind == KIND_NORMAL || kind == KIND_SHORT || kind == KIND_LONG) begin
      expected_grids.push_back(next_grid_number);
      next_grid_number++;
    end
    source_cells_done++;
  endtask

  task automatic source_send_cells(int first_cell, int last_cell);
    // Nothing is offered before the first reset has reached the logic
    while (!core_released_once) @(negedge core_clk);
    for (int cell_index = first_cell; cell_index <= last_cell; cell_index++) source_send_cell(cell_index);
    source_idle(1);
    source_finished = 1'b1;
  endtask

  task automatic source_send_all();
    source_send_cells(0, cell_count - 1);
  endtask

  // Waits on the source and the sink
  task automatic wait_core_cycles(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_source_beats(int cell_index, int beats, string what);
    int waited = 0;
    while (!(source_cell > cell_index || (source_cell == cell_index && source_cell_beats >= beats))) begin
      @(posedge core_clk);
      waited++;
      if (waited > 200000) abort_run($sformatf("%s: cell %0d never reached beat %0d", what, cell_index, beats));
    end
  endtask

  task automatic wait_source_cells_done(int cells, string what);
    int waited = 0;
    while (source_cells_done < cells) begin
      @(posedge core_clk);
      waited++;
      if (waited > 200000) abort_run($sformatf("%s: the source sent only %0d cells", what, source_cells_done));
    end
  endtask

  task automatic wait_source_holding(string what);
    int waited = 0;
    while (!source_holding) begin
      @(posedge core_clk);
      waited++;
      if (waited > 200000) abort_run($sformatf("%s: the source never reached its hold point", what));
    end
  endtask

  task automatic wait_grids(int grids, string what);
    int waited = 0;
    while (grids_received < grids) begin
      @(posedge core_clk);
      waited++;
      if (waited > 400000)
        abort_run($sformatf("%s: %0d of %0d grids received, %0d beats into the next", what, grids_received, grids, sink_beat));
    end
  endtask

  // A cell waiting at the input must not start before the block was last seen idle or clearing
  int quiet_check_cells [$];
  real quiet_check_times [$];

  task automatic wait_running_after_enable(int pending_cell, bit from_idle, string what);
    logic [31:0] value;
    real start = $realtime;
    forever begin
      status_read(value);
      if (value[STATUS_RUNNING]) break;
      if (from_idle && value[STATUS_STOPPING]) report_error($sformatf("%s: STATUS shows STOPPING after an enable", what));
      if ($realtime - start > 20000.0) abort_run($sformatf("%s: the block does not reach RUNNING, STATUS %h", what, value));
    end
    if (!clearing_seen) report_error($sformatf("%s: CLEARING was never seen between the enable and RUNNING", what));
    if (pending_cell < cell_count) begin
      quiet_check_cells.push_back(pending_cell);
      quiet_check_times.push_back(last_quiet_request_time);
    end
  endtask

  task automatic enable_block(string what);
    int pending_cell = source_cells_started;
    clearing_seen = 1'b0;
    register_write(CONTROL_ADDRESS, 32'h1);
    wait_running_after_enable(pending_cell, 1'b1, what);
  endtask

  task automatic check_quiet_starts();
    for (int index = 0; index < quiet_check_cells.size(); index++) begin
      int cell_index = quiet_check_cells[index];
      if (cell_first_transfer_time[cell_index] >= 0.0 && cell_first_transfer_time[cell_index] <= quiet_check_times[index])
        report_error($sformatf("cell %0d was accepted at %0.3f ns, while STATUS still showed IDLE or CLEARING at %0.3f ns",
                               cell_index, cell_first_transfer_time[cell_index], quiet_check_times[index]));
    end
  endtask

  // Reset, table load and start
  task automatic reset_both();
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (10) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    @(posedge core_clk);
    #(0.3 * core_period_ns);
    core_rst_n = 1'b1;
    repeat (2) @(negedge cfg_clk);
  endtask

  task automatic check_reset_values(string what);
    status_expect(32'h0000_0001, what);
    register_expect(CONTROL_ADDRESS, 32'h0, {what, ": CONTROL"});
    register_expect(GAP_COUNT_ADDRESS, 32'h0, {what, ": GAP_COUNT"});
  endtask

  task automatic load_tables();
    for (int index = 0; index < 256; index++) begin
      register_write(CHANNEL_BASE + 16'(2 * index), channel_table[index][31:0]);
      register_write(CHANNEL_BASE + 16'(2 * index + 1), channel_table[index][63:32]);
    end
    for (int index = 0; index < 64; index++) begin
      for (int word = 0; word < 4; word++) register_write(GAP_BASE + 16'(4 * index + word), gap_table[index][32 * word +: 32]);
    end
    for (int index = 0; index < 256; index++) register_write(COSSIN_BASE + 16'(index), cossin_table[index]);
  endtask

  task automatic start_block();
    reset_both();
    check_reset_values("after reset");
    load_tables();
    register_write(GAP_COUNT_ADDRESS, 32'(case_gap_count));
    enable_block("start");
  endtask

  // End of traffic: every grid out, nothing extra, sticky bits as expected, and back to IDLE
  task automatic finish_traffic(int grids, logic [31:0] sticky, string what);
    logic [31:0] value;
    wait_grids(grids, what);
    wait_core_cycles(600);
    if (!source_finished) report_error($sformatf("%s: the source still holds input", what));
    if (expected_grids.size() != 0 || sink_beat != 0) report_error($sformatf("%s: grids still expected", what));
    saturated_expected = sticky[STATUS_SATURATED] ? SATURATED_SET : SATURATED_CLEAR;
    status_read(value);
    if ((value & STICKY_MASK) !== sticky || !value[STATUS_RUNNING])
      report_error($sformatf("%s: STATUS reads %h at the end, expected RUNNING with sticky bits %h", what, value, sticky));
    register_write(CONTROL_ADDRESS, 32'h0);
    wait_for_state(STATUS_IDLE, 20000.0, {what, ": disable"});
    check_quiet_starts();
  endtask

  // Core reset pulse of a number of core cycles, both edges away from clock edges
  task automatic core_reset_pulse(int cycles);
    @(posedge core_clk);
    #(0.3 * core_period_ns);
    core_rst_n = 1'b0;
    repeat (cycles) @(posedge core_clk);
    #(0.3 * core_period_ns);
    core_rst_n = 1'b1;
    repeat (3) @(posedge core_clk);
  endtask

  // Cfg reset of exactly eight cfg_clk cycles; the host drops its request with it
  task automatic cfg_reset_fall();
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    cfg_req = 1'b0;
  endtask

  task automatic cfg_reset_rise_after(int cycles);
    repeat (cycles) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
  endtask

  // Runs with plain traffic
  task automatic run_traffic(string name, logic [31:0] sticky);
    load_case(name);
    fork
      source_send_all();
      begin
        start_block();
        finish_traffic(grid_count, sticky, name);
      end
    join
  endtask

  task automatic run_workload();
    int worst;
    int total;
    int intervals;
    run_traffic("workload", 32'h0);
    worst = 0;
    total = 0;
    intervals = 0;
    // Steady state: the intervals between completions of grids 2 onward
    for (int grid = 3; grid < grid_end_cycles.size(); grid++) begin
      int interval = grid_end_cycles[grid] - grid_end_cycles[grid - 1];
      if (interval > worst) worst = interval;
      total += interval;
      intervals++;
    end
    if (intervals < 5) report_error("workload: too few grids for a steady-state figure");
    $display("workload: %0d steady-state intervals, mean %0.2f cycles, worst %0d cycles",
             intervals, real'(total) / real'(intervals > 0 ? intervals : 1), worst);
    $display("FIGURE cycles_per_cell %0d", worst);
    // Steady-state window for the power run
    if (grid_end_times.size() >= 4) begin
      $display("FIGURE workload_from_ns %0d", int'(grid_end_times[2]));
      $display("FIGURE workload_to_ns %0d", int'(grid_end_times[grid_end_times.size() - 1]));
    end
    if (worst > 256) report_error($sformatf("workload: %0d cycles per cell, above 256", worst));
  endtask

  task automatic run_backpressure(int seed);
    string name = (seed % 2 == 1) ? "gaps" : "workload";
    void'($value$plusargs("case=%s", name));
    ready_low_percent = 30;
    source_random_gaps = 1'b1;
    run_traffic(name, 32'h0);
    $display("backpressure: m_axis_tready low in %0d of %0d cycles", ready_low_cycles, monitored_cycles);
  endtask

  // Malformed cells and their status bits
  task automatic run_malformed();
    int short_cell = -1;
    int long_cell = -1;
    load_case("malformed");
    for (int cell_index = cell_count - 1; cell_index >= 0; cell_index--) begin
      if (int'(cell_list[cell_index][35:32]) == KIND_SHORT) short_cell = cell_index;
      if (int'(cell_list[cell_index][35:32]) == KIND_LONG) long_cell = cell_index;
    end
    if (short_cell < 0 || long_cell <= short_cell || long_cell + 1 >= cell_count)
      abort_run("malformed: the case needs a short cell, then a long cell, then another cell");
    hold_cell = short_cell + 1;
    hold_beat = 0;
    fork
      source_send_all();
      begin
        start_block();
        status_expect(32'h0000_0004, "malformed: before the short cell");

        wait_source_holding("malformed");
        wait_core_cycles(400);
        status_expect(32'h0000_0104, "malformed: after the short cell");
        register_write(STATUS_ADDRESS, 32'h1 << STATUS_LONG_CELL);
        status_expect(32'h0000_0104, "malformed: clearing LONG_CELL leaves SHORT_CELL");
        register_write(STATUS_ADDRESS, 32'h1 << STATUS_SHORT_CELL);
        status_expect(32'h0000_0004, "malformed: SHORT_CELL cleared");
        hold_cell = long_cell + 1;
        hold_beat = 0;
        hold_release = 1'b1;

        wait_source_cells_done(long_cell + 1, "malformed");
        wait_source_holding("malformed");
        wait_core_cycles(400);
        status_expect(32'h0000_0204, "malformed: after the long cell");
        register_write(STATUS_ADDRESS, 32'h1 << STATUS_LONG_CELL);
        status_expect(32'h0000_0004, "malformed: LONG_CELL cleared");
        hold_release = 1'b1;

        finish_traffic(grid_count, 32'h0, "malformed");
      end
    join
  endtask

  // Core reset in mid-traffic, then the register port around core resets
  task automatic run_core_reset();
    int cut_cell = -1;
    int fragment_cell = -1;
    int waited;
    logic [31:0] value;
    load_case("reset");
    for (int cell_index = cell_count - 1; cell_index >= 0; cell_index--) begin
      if (int'(cell_list[cell_index][35:32]) == KIND_CUT) cut_cell = cell_index;
      if (int'(cell_list[cell_index][35:32]) == KIND_FRAGMENT) fragment_cell = cell_index;
    end
    if (cut_cell < 1 || fragment_cell != cut_cell + 1)
      abort_run("core_reset: the case needs a normal cell, a cut cell and its fragment");
    ready_low_percent = 20;
    hold_cell = fragment_cell;
    hold_beat = 0;
    fork
      source_send_all();
      begin
        start_block();

        // Reset while a grid leaves and the fragment's first beat waits at the input
        wait_source_holding("core_reset");
        waited = 0;
        while (!(expected_grids.size() > 0 && sink_beat >= 4)) begin
          @(posedge core_clk);
          waited++;
          if (waited > 20000) abort_run("core_reset: the first grid never started");
        end
        if (grids_received != 0) abort_run("core_reset: the first grid left before the cut cell ended");
        @(posedge core_clk);
        #(0.3 * core_period_ns);
        core_rst_n = 1'b0;
        repeat (2) @(posedge core_clk);
        hold_release = 1'b1;
        repeat (6) @(posedge core_clk);
        if (!s_axis_tvalid) report_error("core_reset: bench did not hold the fragment's beat through the reset");

        // Release at a cfg_clk falling edge and read STATUS in the first cfg_clk cycle
        @(negedge cfg_clk);
        core_rst_n = 1'b1;
        host_raise_now(1'b0, STATUS_ADDRESS, '0);
        host_wait_ack(value);
        host_drop();
        host_wait_ack_low();
        check_status_value(value);
        if (value !== 32'h0000_0001) report_error($sformatf("core_reset: STATUS reads %h in the first cycle after the reset", value));
        if (grids_cut != 1 || grids_received != 0)
          report_error($sformatf("core_reset: %0d grids cut and %0d received at the reset", grids_cut, grids_received));
        register_expect(CONTROL_ADDRESS, 32'h0, "core_reset: CONTROL after the reset");
        register_expect(GAP_COUNT_ADDRESS, 32'h0, "core_reset: GAP_COUNT after the reset");
        if (source_cells_started != fragment_cell)
          report_error("core_reset: the fragment started before the block was enabled again");

        // Program again; the tables are kept
        register_write(GAP_COUNT_ADDRESS, 32'(case_gap_count));
        enable_block("core_reset: enable after the reset");
        wait_grids(grid_count - 1, "core_reset");
        if (next_grid_number != grid_count) report_error("core_reset: grid count does not match the case");
        finish_traffic(grid_count - 1, 32'h0000_0800, "core_reset");
        register_write(STATUS_ADDRESS, 32'h1 << STATUS_FRAGMENT);
        status_expect(32'h0000_0001, "core_reset: FRAGMENT cleared");

        core_reset_register_cases();
      end
    join
  endtask

  task automatic core_reset_register_cases();
    logic [31:0] value;
    int latency;

    // Write of ENABLE raised while the core is in reset: it waits, then takes effect
    @(negedge cfg_clk);
    core_rst_n = 1'b0;
    @(negedge cfg_clk);
    host_raise(1'b1, CONTROL_ADDRESS, 32'h1);
    repeat (4) begin
      @(posedge cfg_clk);
      if (cfg_ack !== 1'b0) report_error("core_reset: cfg_ack rose while the core was in reset");
    end
    @(negedge cfg_clk);
    core_rst_n = 1'b1;
    host_wait_ack(value);
    host_drop();
    host_wait_ack_low();
    register_expect(CONTROL_ADDRESS, 32'h1, "core_reset: write of ENABLE during reset");
    status_read(value);
    if (!(value[STATUS_CLEARING] || value[STATUS_RUNNING]))
      report_error($sformatf("core_reset: STATUS %h after a write of ENABLE that waited through a reset", value));
    wait_for_state(STATUS_RUNNING, 20000.0, "core_reset");

    // Read of STATUS raised while the core is in reset returns the reset value
    @(negedge cfg_clk);
    core_rst_n = 1'b0;
    @(negedge cfg_clk);
    host_raise(1'b0, STATUS_ADDRESS, '0);
    repeat (3) @(negedge cfg_clk);
    core_rst_n = 1'b1;
    host_wait_ack(value);
    host_drop();
    host_wait_ack_low();
    if (value !== 32'h0000_0001) report_error($sformatf("core_reset: read of STATUS during reset returned %h", value));

    // Read of a table word raised during reset
    @(negedge cfg_clk);
    core_rst_n = 1'b0;
    @(negedge cfg_clk);
    host_raise(1'b0, COSSIN_BASE + 16'd9, '0);
    repeat (3) @(negedge cfg_clk);
    core_rst_n = 1'b1;
    host_wait_ack(value);
    host_drop();
    host_wait_ack_low();
    if (value !== cossin_table[9]) report_error($sformatf("core_reset: table read during reset returned %h", value));

    // Write of ENABLE, reset after the core acknowledged and before cfg_ack is seen
    register_write(CONTROL_ADDRESS, 32'h0);
    latency = last_ack_latency;
    $display("core_reset: a write of CONTROL takes %0d cfg_clk cycles to cfg_ack", latency);
    if (latency < 3) abort_run($sformatf("core_reset: access latency of %0d cfg_clk cycles is too short", latency));
    host_raise(1'b1, CONTROL_ADDRESS, 32'h1);
    repeat (latency - 1) begin
      @(posedge cfg_clk);
      if (cfg_ack === 1'b1) $display("note: cfg_ack came earlier than measured");
    end
    fork
      begin
        @(negedge cfg_clk);
        core_rst_n = 1'b0;
        repeat (3) @(negedge cfg_clk);
        core_rst_n = 1'b1;
      end
      begin
        host_wait_ack(value);
        host_drop();
        host_wait_ack_low();
      end
    join
    wait_core_cycles(4);
    register_expect(CONTROL_ADDRESS, 32'h0, "core_reset: acknowledged write of ENABLE repeated after a reset before cfg_ack");
    status_expect(32'h0000_0001, "core_reset: reset before cfg_ack");

    // Read of a table word, same timing: the held read data survives
    register_read(COSSIN_BASE + 16'd5, value);
    latency = last_ack_latency;
    host_raise(1'b0, COSSIN_BASE + 16'd5, '0);
    repeat (latency - 1) @(posedge cfg_clk);
    fork
      begin
        @(negedge cfg_clk);
        core_rst_n = 1'b0;
        repeat (3) @(negedge cfg_clk);
        core_rst_n = 1'b1;
      end
      begin
        host_wait_ack(value);
        host_drop();
        host_wait_ack_low();
      end
    join
    if (value !== cossin_table[5]) report_error($sformatf("core_reset: read with a reset before cfg_ack returned %h", value));

    // Write of ENABLE, reset while cfg_ack and cfg_req are both high
    host_raise(1'b1, CONTROL_ADDRESS, 32'h1);
    host_wait_ack(value);
    core_reset_pulse(6);
    repeat (3) @(posedge cfg_clk);
    if (cfg_ack !== 1'b1) report_error("core_reset: cfg_ack fell during a core reset while cfg_req was high");
    host_drop();
    host_wait_ack_low();
    register_expect(CONTROL_ADDRESS, 32'h0, "core_reset: write of ENABLE repeated after a reset with cfg_ack high");
    status_expect(32'h0000_0001, "core_reset: reset with cfg_ack high");

    // Read, reset while cfg_ack and cfg_req are both high
    host_raise(1'b0, COSSIN_BASE + 16'd6, '0);
    host_wait_ack(value);
    core_reset_pulse(6);
    host_drop();
    host_wait_ack_low();
    if (value !== cossin_table[6] || cfg_rdata !== cossin_table[6])
      report_error($sformatf("core_reset: read data %h / cfg_rdata %h after a reset with cfg_ack high", value, cfg_rdata));

    // Write of ENABLE, reset after cfg_req fell and before cfg_ack falls
    host_raise(1'b1, CONTROL_ADDRESS, 32'h1);
    host_wait_ack(value);
    host_drop();
    #(0.3 * core_period_ns);
    core_rst_n = 1'b0;
    fork
      begin
        repeat (6) @(posedge core_clk);
        #(0.3 * core_period_ns);
        core_rst_n = 1'b1;
      end
      host_wait_ack_low();
    join
    wait_core_cycles(4);
    register_expect(CONTROL_ADDRESS, 32'h0, "core_reset: write of ENABLE repeated after a reset with cfg_req low");
    status_expect(32'h0000_0001, "core_reset: reset with cfg_req low");

    // Access in the first cfg_clk cycle after the pin rises, at four phases of core_clk
    for (int phase = 0; phase < 4; phase++) begin
      real advance_ns = (phase + 0.5) * core_period_ns;
      core_rst_n = 1'b0;
      repeat (6) @(posedge core_clk);
      @(negedge cfg_clk);
      if (advance_ns < CFG_PERIOD_NS) #(CFG_PERIOD_NS - advance_ns);
      core_rst_n = 1'b1;
      @(negedge cfg_clk);
      if (phase % 2 == 0) begin
        host_raise_now(1'b1, GAP_COUNT_ADDRESS, 32'h20 + 32'(phase));
        host_wait_ack(value);
        host_drop();
        host_wait_ack_low();
        register_expect(GAP_COUNT_ADDRESS, 32'h20 + 32'(phase), "core_reset: write in the first cycle after the reset");
      end else begin
        host_raise_now(1'b0, COSSIN_BASE + 16'(phase), '0);
        host_wait_ack(value);
        host_drop();
        host_wait_ack_low();
        if (value !== cossin_table[phase])
          report_error($sformatf("core_reset: read in the first cycle after the reset returned %h", value));
      end
    end
    status_expect(32'h0000_0001, "core_reset: end");
  endtask

  // Cfg reset in mid-traffic and around accesses
  task automatic run_cfg_reset();
    int short_cell = -1;
    logic [31:0] value;
    real fall_time;
    real release_time;
    load_case("malformed");
    for (int cell_index = cell_count - 1; cell_index >= 0; cell_index--) begin
      if (int'(cell_list[cell_index][35:32]) == KIND_SHORT) short_cell = cell_index;
    end
    if (short_cell < 1) abort_run("cfg_reset: the case needs a short cell after a normal one");
    hold_cell = short_cell;
    hold_beat = int'(cell_list[short_cell][31:16]) - 1;
    fork
      source_send_all();
      begin
        start_block();

        // Minimum reset in mid-traffic, then a read in the first cycle after it
        wait_source_beats(0, 20, "cfg_reset");
        cfg_reset_fall();
        cfg_reset_rise_after(8);
        host_raise(1'b0, STATUS_ADDRESS, '0);
        host_wait_ack(value);
        host_drop();
        host_wait_ack_low();
        if (value !== 32'h0000_0004) report_error($sformatf("cfg_reset: STATUS reads %h in the first cycle after the reset", value));

        // Reset before the acknowledge; the access is dropped
        host_raise(1'b0, CONTROL_ADDRESS, '0);
        @(posedge cfg_clk);
        cfg_reset_fall();
        cfg_reset_rise_after(8);
        repeat (8) @(posedge cfg_clk);
        register_expect(CONTROL_ADDRESS, 32'h1, "cfg_reset: CONTROL after a reset before cfg_ack");

        // Reset with cfg_ack high, then a read in the first cycle after it
        host_raise(1'b0, STATUS_ADDRESS, '0);
        host_wait_ack(value);
        check_status_value(value);
        cfg_reset_fall();
        cfg_reset_rise_after(8);
        register_expect(CONTROL_ADDRESS, 32'h1, "cfg_reset: CONTROL in the first cycle after a reset with cfg_ack high");

        // Reset after cfg_req fell, while cfg_ack is still high
        host_raise(1'b0, STATUS_ADDRESS, '0);
        host_wait_ack(value);
        check_status_value(value);
        host_drop();
        cfg_reset_fall();
        if (cfg_ack !== 1'b1) $display("note: cfg_ack fell before the cfg reset");
        cfg_reset_rise_after(8);
        register_expect(CONTROL_ADDRESS, 32'h1, "cfg_reset: CONTROL after a reset with cfg_req low and cfg_ack high");

        // Write 1 to clear SHORT_CELL, reset right after its acknowledge while the short cell ends
        wait_source_holding("cfg_reset");
        host_raise(1'b1, STATUS_ADDRESS, 32'h1 << STATUS_SHORT_CELL);
        host_wait_ack(value);
        cfg_reset_fall();
        fall_time = $realtime;
        hold_release = 1'b1;
        cfg_reset_rise_after(8);
        release_time = $realtime;
        if (cell_last_transfer_time[short_cell] <= fall_time || cell_last_transfer_time[short_cell] >= release_time)
          report_error("cfg_reset: bench did not complete the short cell during the reset");
        wait_core_cycles(400);
        status_expect(32'h0000_0104, "cfg_reset: SHORT_CELL after a reset that followed its clear");
        register_write(STATUS_ADDRESS, 32'h1 << STATUS_SHORT_CELL);
        status_expect(32'h0000_0004, "cfg_reset: SHORT_CELL cleared");

        // Another minimum reset while grids leave
        wait_source_cells_done(short_cell + 2, "cfg_reset");
        cfg_reset_fall();
        cfg_reset_rise_after(8);
        register_expect(CONTROL_ADDRESS, 32'h1, "cfg_reset: CONTROL after the last reset");

        wait_grids(grid_count, "cfg_reset");
        register_write(STATUS_ADDRESS, STICKY_MASK);
        finish_traffic(grid_count, 32'h0, "cfg_reset");
      end
    join
  endtask

  // Read in flight when cfg_rst_n falls
  localparam logic [15:0] SWEPT_READ_ADDRESS = COSSIN_BASE + 16'd7;
  localparam logic [31:0] SWEPT_READ_VALUE = 32'h5A5A_1234;
  localparam logic [31:0] EARLIER_READ_VALUE = 32'h0000_0035;
  localparam int FALL_PHASES = 4;
  localparam int FALL_POINTS = 88;

  // The lead of 15/16 ns puts every fall 1/16 ns off the 1/8 ns grid, so that
  // no fall meets an edge of either clock at any of the phases.
  localparam real FALL_STEP_NS = 0.125;
  localparam real FALL_LEAD_NS = 0.9375;
  localparam real FALL_LOW_NS = 33.0;
  localparam int ACKNOWLEDGED_BEFORE = 0;
  localparam int ACKNOWLEDGED_FIRST = 1;
  localparam int NOT_ACKNOWLEDGED = 2;
  localparam int ACKNOWLEDGED_LATE = 3;

  string fall_fault = "";
  int fall_fault_count = 0;

  function automatic void note_fall_fault(string message);
    if (fall_fault_count == 0) fall_fault = message;
    fall_fault_count++;
  endfunction

  function automatic string fall_edge_name(int set_edge);
    return (set_edge <= 0) ? "before the fall" : $sformatf("at edge %0d after the fall", set_edge);
  endfunction

  task automatic cfg_clock_shift(real shift_ns);
    @(posedge cfg_clk);
    cfg_stretch_ns = shift_ns;
    @(posedge cfg_clk);
  endtask

  // The host samples at each rising edge what the block set at the edge
  // before, so its sample at edge k after the fall shows edge k - 1, and
  // edge 0 stands for the last edge before the fall. Each point reports its
  // first fault only, so that a whole sweep fits under the error limit.
  task automatic read_across_cfg_reset(real fall_ns, string what, output int outcome, output bit failed);
    real request_time;
    int low_edges = 0;
    int set_edge = -1;
    logic previous_ack = 1'b0;
    logic [31:0] value;
    outcome = NOT_ACKNOWLEDGED;
    fall_fault_count = 0;

    register_expect(GAP_COUNT_ADDRESS, EARLIER_READ_VALUE, {what, ": GAP_COUNT before the read"});
    host_raise(1'b0, SWEPT_READ_ADDRESS, '0);
    request_time = $realtime;
    fork
      begin
        #(request_time + CFG_PERIOD_NS / 2.0 + fall_ns - $realtime);
        cfg_rst_n = 1'b0;
        #(FALL_LOW_NS);
        @(negedge cfg_clk);
        if (cfg_req !== 1'b0) abort_run({what, ": the host still holds cfg_req as the reset ends"});
        cfg_rst_n = 1'b1;
      end

      // Host and checks at every edge up to the first one after the release
      do begin
        logic ack;
        logic [31:0] data;
        bit rose;
        @(posedge cfg_clk);
        if (!cfg_rst_n) low_edges++;
        set_edge = low_edges - 1;
        ack = cfg_ack;
        data = cfg_rdata;
        rose = ack === 1'b1 && previous_ack !== 1'b1;
        if ($isunknown({ack, data}))
          note_fall_fault($sformatf("cfg_ack %b, cfg_rdata %h %s", ack, data, fall_edge_name(set_edge)));

        if (rose && outcome == NOT_ACKNOWLEDGED) begin
          outcome = (set_edge <= 0) ? ACKNOWLEDGED_BEFORE : (set_edge == 1) ? ACKNOWLEDGED_FIRST : ACKNOWLEDGED_LATE;
          if (set_edge >= 2) note_fall_fault($sformatf("cfg_ack rose %s", fall_edge_name(set_edge)));
        end else if (rose) begin
          note_fall_fault($sformatf("a second cfg_ack %s", fall_edge_name(set_edge)));
        end else if (set_edge >= 2 && ack !== 1'b0) begin
          note_fall_fault($sformatf("cfg_ack is high %s", fall_edge_name(set_edge)));
        end

        // Old value, or the read's own where no acknowledge decides, until the clear at edge 3
        if (set_edge >= 3) begin
          if (data !== '0)
            note_fall_fault($sformatf("cfg_rdata is %h %s, expected 0", data, fall_edge_name(set_edge)));
        end else if (outcome != NOT_ACKNOWLEDGED) begin
          if (data !== SWEPT_READ_VALUE)
            note_fall_fault($sformatf("cfg_rdata is %h %s%s, expected %h", data, fall_edge_name(set_edge),
                                      rose ? " as cfg_ack rises" : " after cfg_ack", SWEPT_READ_VALUE));
        end else if (set_edge <= 0) begin
          if (data !== EARLIER_READ_VALUE)
            note_fall_fault($sformatf("cfg_rdata is %h %s, expected %h", data, fall_edge_name(set_edge), EARLIER_READ_VALUE));
        end else if (data !== EARLIER_READ_VALUE && data !== SWEPT_READ_VALUE) begin
          note_fall_fault($sformatf("cfg_rdata is %h %s, expected %h or %h", data, fall_edge_name(set_edge),
                                    EARLIER_READ_VALUE, SWEPT_READ_VALUE));
        end
        previous_ack = ack;

        // The request falls after the acknowledge, or once none can come
        if (cfg_req === 1'b1 && (outcome != NOT_ACKNOWLEDGED || set_edge >= 2)) host_drop();
      end while (!cfg_rst_n || low_edges == 0);
    join

    // Read in the first cycle after the reset
    host_raise(1'b0, SWEPT_READ_ADDRESS, '0);
    host_wait_ack(value);
    host_drop();
    host_wait_ack_low();
    if (value !== SWEPT_READ_VALUE)
      note_fall_fault($sformatf("read in the first cycle after the reset returned %h", value));

    failed = fall_fault_count > 0;
    if (failed)
      report_error($sformatf("%s: %s%s", what, fall_fault,
                             fall_fault_count > 1 ? $sformatf(", and %0d more faults", fall_fault_count - 1) : ""));
  endtask

  // Fall of cfg_rst_n swept over the cycles before the read's acknowledge, at
  // several phases of cfg_clk against core_clk
  task automatic run_cfg_reset_read();
    int totals [4] = '{0, 0, 0, 0};
    int failed_total = 0;
    reset_both();
    check_reset_values("cfg_reset_read: reset values");
    register_write(SWEPT_READ_ADDRESS, SWEPT_READ_VALUE);
    register_write(GAP_COUNT_ADDRESS, EARLIER_READ_VALUE);

    for (int phase = 0; phase < FALL_PHASES; phase++) begin
      int counts [4] = '{0, 0, 0, 0};
      int failed_points = 0;
      real core_edge_time;
      real offset_ns;
      real first_fall_ns;
      int latency;
      if (phase > 0) cfg_clock_shift(core_period_ns / FALL_PHASES);
      @(posedge core_clk);
      core_edge_time = $realtime;
      @(posedge cfg_clk);
      offset_ns = $realtime - core_edge_time;
      offset_ns -= core_period_ns * $floor(offset_ns / core_period_ns);

      // The sweep runs from about a quarter cycle before the edge two ahead
      // of the acknowledge to half a cycle after it. The host counts the edge
      // that samples cfg_req as 1 and sees cfg_ack one edge after it rises.
      register_expect(SWEPT_READ_ADDRESS, SWEPT_READ_VALUE, "cfg_reset_read: read without a reset");
      latency = last_ack_latency;
      if (latency < 4) abort_run($sformatf("cfg_reset_read: access latency of %0d cfg_clk cycles is too short", latency));
      first_fall_ns = (latency - 4) * CFG_PERIOD_NS - FALL_LEAD_NS;

      for (int point = 0; point < FALL_POINTS; point++) begin
        real fall_ns = first_fall_ns + point * FALL_STEP_NS;
        int outcome;
        bit failed;
        read_across_cfg_reset(fall_ns, $sformatf("cfg_reset_read: phase %0d, fall %0.4f ns after the edge that samples cfg_req",
                                                 phase, fall_ns), outcome, failed);
        counts[outcome]++;
        totals[outcome]++;
        if (failed) failed_points++;
      end
      failed_total += failed_points;
      $display("%s, %s", $sformatf("cfg_reset_read: phase %0d, cfg_clk %0.3f ns after core_clk, cfg_ack %0d edges after the request's",
                                   phase, offset_ns, latency - 2),
               $sformatf("%0d acknowledged before the fall, %0d at its 1st edge, %0d not acknowledged, %0d points failed",
                         counts[ACKNOWLEDGED_BEFORE], counts[ACKNOWLEDGED_FIRST], counts[NOT_ACKNOWLEDGED], failed_points));
    end

    $display("cfg_reset_read: of %0d points, cfg_ack rose at the 1st edge after the fall at %0d and not at all at %0d; %0d failed",
             FALL_PHASES * FALL_POINTS, totals[ACKNOWLEDGED_FIRST], totals[NOT_ACKNOWLEDGED], failed_total);
    if (totals[ACKNOWLEDGED_FIRST] == 0 || totals[NOT_ACKNOWLEDGED] == 0)
      report_error("cfg_reset_read: the sweep needs points with and without an acknowledge after the fall");
    register_expect(GAP_COUNT_ADDRESS, EARLIER_READ_VALUE, "cfg_reset_read: GAP_COUNT after the sweep");
    status_expect(32'h0000_0001, "cfg_reset_read: STATUS after the sweep");
  endtask

  // Register map, tables and table access while busy
  function automatic logic [31:0] pattern_word(int index);
    logic [31:0] word = 32'h0101_0101 * 32'(index + 1);
    return index[0] ? ~word : word;
  endfunction

  task automatic read_back_tables(string what);
    for (int index = 0; index < 256; index++) begin
      register_expect(CHANNEL_BASE + 16'(2 * index), channel_table[index][31:0], what);
      register_expect(CHANNEL_BASE + 16'(2 * index + 1), channel_table[index][63:32], what);
    end
    for (int index = 0; index < 64; index++) begin
      for (int word = 0; word < 4; word++)
        register_expect(GAP_BASE + 16'(4 * index + word), gap_table[index][32 * word +: 32], what);
    end
    for (int index = 0; index < 256; index++) register_expect(COSSIN_BASE + 16'(index), cossin_table[index], what);
  endtask

  task automatic expect_channel_entry(int index, logic [63:0] entry, string what);
    register_expect(CHANNEL_BASE + 16'(2 * index), entry[31:0], what);
    register_expect(CHANNEL_BASE + 16'(2 * index + 1), entry[63:32], what);
  endtask

  task automatic expect_gap_entry(int index, logic [127:0] entry, string what);
    for (int word = 0; word < 4; word++) register_expect(GAP_BASE + 16'(4 * index + word), entry[32 * word +: 32], what);
  endtask

  task automatic run_registers();
    logic [31:0] value;
    logic [15:0] unmapped [0:13];
    logic [31:0] expected_words [0:15];
    logic [15:0] read_addresses [0:15];

    load_case("workload");
    hold_cell = 0;
    hold_beat = 0;
    fork
      source_send_cells(0, 0);
      begin
        reset_both();
        check_reset_values("registers: reset values");
        register_write(STATUS_ADDRESS, 32'hFFFF_FFFF);
        status_expect(32'h0000_0001, "registers: STATUS state bits are read only");
        register_write(CONTROL_ADDRESS, 32'hFFFF_FFFE);
        register_expect(CONTROL_ADDRESS, 32'h0, "registers: CONTROL bits 31:1");
        status_expect(32'h0000_0001, "registers: CONTROL bits 31:1 do not enable");

        // Every table word reads back
        load_tables();
        read_back_tables("registers: table read back");
        register_write(GAP_COUNT_ADDRESS, 32'(case_gap_count));

        // Staging contents before the block runs
        register_write(CHANNEL_BASE + 16'(2 * 77), 32'hC0DE_0077);
        register_write(GAP_BASE + 16'(4 * 33 + 0), 32'h6A00_0000);
        register_write(GAP_BASE + 16'(4 * 33 + 1), 32'h6A00_0001);
        register_write(GAP_BASE + 16'(4 * 33 + 2), 32'h6A00_0002);

        // Table access during CLEARING is refused
        register_write(CONTROL_ADDRESS, 32'h1);
        register_expect(COSSIN_BASE + 16'd3, 32'h0, "registers: table read during CLEARING");
        status_read(value);
        if (!value[STATUS_BUSY_ACCESS] || !(value[STATUS_CLEARING] || value[STATUS_RUNNING]))
          report_error($sformatf("registers: STATUS %h after a table read during CLEARING", value));
        register_write(STATUS_ADDRESS, 32'h1 << STATUS_BUSY_ACCESS);
        status_read(value);
        if (value[STATUS_BUSY_ACCESS]) report_error("registers: BUSY_ACCESS does not clear");
        wait_for_state(STATUS_RUNNING, 20000.0, "registers");

        // Register and unmapped accesses while running are not refused
        register_expect(CONTROL_ADDRESS, 32'h1, "registers: CONTROL while running");
        register_expect(16'h4000, 32'h0, "registers: unmapped read while running");
        register_write(16'h0003, 32'hFFFF_FFFF);
        status_expect(32'h0000_0004, "registers: no BUSY_ACCESS for registers and unmapped addresses");

        // Table and GAP_COUNT access while running: acknowledged, nothing written, zero read
        register_write(COSSIN_BASE + 16'd3, ~cossin_table[3]);
        register_write(GAP_COUNT_ADDRESS, 32'd20);
        register_write(CHANNEL_BASE + 16'(2 * 9), 32'hBAD0_0000);
        register_write(CHANNEL_BASE + 16'(2 * 15 + 1), 32'hBAD1_0000);
        register_write(GAP_BASE + 16'(4 * 1 + 0), 32'hBAD2_0000);
        register_write(GAP_BASE + 16'(4 * 2 + 3), 32'hBAD3_0000);
        register_expect(COSSIN_BASE + 16'd3, 32'h0, "registers: cos/sin read while running");
        register_expect(CHANNEL_BASE + 16'(2 * 15), 32'h0, "registers: channel read while running");
        register_expect(GAP_BASE + 16'(4 * 2 + 3), 32'h0, "registers: gap read while running");
        register_expect(GAP_COUNT_ADDRESS, 32'h0, "registers: GAP_COUNT read while running");
        status_expect(32'h0000_0404, "registers: BUSY_ACCESS after refused accesses");
        register_write(STATUS_ADDRESS, 32'h1 << STATUS_BUSY_ACCESS);
        status_expect(32'h0000_0004, "registers: BUSY_ACCESS cleared");

        // Refused access while STOPPING with a cell in flight
        hold_release = 1'b1;
        wait_source_beats(0, 41, "registers");
        register_write(CONTROL_ADDRESS, 32'h0);
        status_expect(32'h0000_0008, "registers: STOPPING after a disable in mid-cell");
        register_expect(COSSIN_BASE + 16'd4, 32'h0, "registers: table read while STOPPING");
        status_read(value);
        if (!value[STATUS_BUSY_ACCESS]) report_error("registers: no BUSY_ACCESS after a table read while STOPPING");
        wait_source_cells_done(1, "registers");
        wait_for_state(STATUS_IDLE, 20000.0, "registers: stop");
        if (grids_received != 1) report_error("registers: the grid of the stopped cell did not leave before IDLE");
        register_write(STATUS_ADDRESS, 32'h1 << STATUS_BUSY_ACCESS);

        // Nothing was written by the refused accesses
        register_expect(COSSIN_BASE + 16'd3, cossin_table[3], "registers: cos/sin word after a refused write");
        register_expect(GAP_COUNT_ADDRESS, 32'(case_gap_count), "registers: GAP_COUNT after a refused write");
        expect_channel_entry(15, channel_table[15], "registers: channel entry after a refused commit");
        expect_gap_entry(2, gap_table[2], "registers: gap entry after a refused commit");
        register_write(CHANNEL_BASE + 16'(2 * 78 + 1), 32'h0000_7878);
        expect_channel_entry(78, {32'h0000_7878, 32'hC0DE_0077}, "registers: channel staging after refused writes");
        register_write(GAP_BASE + 16'(4 * 34 + 3), 32'h6A00_0003);
        expect_gap_entry(34, {32'h6A00_0003, 32'h6A00_0002, 32'h6A00_0001, 32'h6A00_0000},
                         "registers: gap staging after refused writes");

        // Staging writes interleaved with commits to other indexes
        register_write(CHANNEL_BASE + 16'(2 * 10), 32'hA000_0010);
        register_write(CHANNEL_BASE + 16'(2 * 11), 32'hB000_0011);
        register_write(CHANNEL_BASE + 16'(2 * 12 + 1), 32'hC000_0012);
        register_write(CHANNEL_BASE + 16'(2 * 13 + 1), 32'hD000_0013);
        register_write(CHANNEL_BASE + 16'(2 * 200), 32'hE000_0200);
        register_write(CHANNEL_BASE + 16'(2 * 10 + 1), 32'hF000_0010);
        expect_channel_entry(10, {32'hF000_0010, 32'hE000_0200}, "registers: channel commit after interleaved staging");
        expect_channel_entry(11, channel_table[11], "registers: channel word 0 write does not commit");
        expect_channel_entry(12, {32'hC000_0012, 32'hB000_0011}, "registers: channel commit uses current staging");
        expect_channel_entry(13, {32'hD000_0013, 32'hB000_0011}, "registers: channel staging kept after a commit");
        expect_channel_entry(200, channel_table[200], "registers: channel word 0 write does not commit");
        register_write(GAP_BASE + 16'(4 * 5 + 0), 32'h5000_0000);
        register_write(GAP_BASE + 16'(4 * 6 + 1), 32'h6000_0001);
        register_write(GAP_BASE + 16'(4 * 7 + 2), 32'h7000_0002);
        register_write(GAP_BASE + 16'(4 * 8 + 3), 32'h8000_0003);
        register_write(GAP_BASE + 16'(4 * 9 + 1), 32'h9000_0001);
        register_write(GAP_BASE + 16'(4 * 9 + 3), 32'h9000_0003);
        expect_gap_entry(5, gap_table[5], "registers: gap staging write does not commit");
        expect_gap_entry(6, gap_table[6], "registers: gap staging write does not commit");
        expect_gap_entry(7, gap_table[7], "registers: gap staging write does not commit");
        expect_gap_entry(8, {32'h8000_0003, 32'h7000_0002, 32'h6000_0001, 32'h5000_0000},
                         "registers: gap commit after interleaved staging");
        expect_gap_entry(9, {32'h9000_0003, 32'h7000_0002, 32'h9000_0001, 32'h5000_0000},
                         "registers: gap staging kept after a commit");

        // Ignored address bits
        register_expect(CHANNEL_BASE | 16'h0E00 | 16'(2 * 12 + 1), 32'hC000_0012, "registers: channel address bits 11:9 ignored");
        register_expect(GAP_BASE | 16'h0F00 | 16'(4 * 8 + 1), 32'h6000_0001, "registers: gap address bits 11:8 ignored");
        register_expect(COSSIN_BASE | 16'h0A00 | 16'd7, cossin_table[7], "registers: cos/sin address bits 11:8 ignored");
        register_write(COSSIN_BASE | 16'h0500 | 16'd8, 32'h1234_8765);
        register_expect(COSSIN_BASE + 16'd8, 32'h1234_8765, "registers: cos/sin write with address bits 11:8 set");

        // Back-to-back reads whose values differ in every bit
        for (int index = 0; index < 16; index++) register_write(COSSIN_BASE + 16'(16 + index), pattern_word(index));
        for (int index = 0; index < 16; index++)
          register_expect(COSSIN_BASE + 16'(16 + index), pattern_word(index), "registers: back-to-back read");
        register_write(COSSIN_BASE + 16'd40, 32'hFFFF_FFFF);
        register_write(COSSIN_BASE + 16'd41, 32'h0000_0000);
        for (int index = 0; index < 16; index++) begin
          read_addresses[index] = index[0] ? COSSIN_BASE + 16'd41 : COSSIN_BASE + 16'd40;
          expected_words[index] = index[0] ? 32'h0000_0000 : 32'hFFFF_FFFF;
        end
        read_addresses[5] = STATUS_ADDRESS;
        expected_words[5] = 32'h0000_0001;
        read_addresses[8] = GAP_COUNT_ADDRESS;
        expected_words[8] = 32'(case_gap_count);
        read_addresses[13] = CHANNEL_BASE + 16'(2 * 10 + 1);
        expected_words[13] = 32'hF000_0010;
        for (int index = 0; index < 16; index++)
          register_expect(read_addresses[index], expected_words[index], "registers: alternating back-to-back read");

        // A core reset clears staging and registers and keeps the tables
        core_reset_pulse(5);
        check_reset_values("registers: after a core reset");
        register_expect(COSSIN_BASE + 16'd16, pattern_word(0), "registers: cos/sin table kept through a core reset");
        expect_channel_entry(10, {32'hF000_0010, 32'hE000_0200}, "registers: channel table kept through a core reset");
        register_write(CHANNEL_BASE + 16'(2 * 14 + 1), 32'h0000_1414);
        expect_channel_entry(14, {32'h0000_1414, 32'h0000_0000}, "registers: channel staging cleared by a core reset");
        register_write(GAP_BASE + 16'(4 * 10 + 3), 32'h0000_1010);
        expect_gap_entry(10, {32'h0000_1010, 96'h0}, "registers: gap staging cleared by a core reset");

        // GAP_COUNT compares the whole word and stores values above 64 as 64
        register_write(GAP_COUNT_ADDRESS, 32'd100);
        register_expect(GAP_COUNT_ADDRESS, 32'd64, "registers: GAP_COUNT 100");
        register_write(GAP_COUNT_ADDRESS, 32'd63);
        register_expect(GAP_COUNT_ADDRESS, 32'd63, "registers: GAP_COUNT 63");
        register_write(GAP_COUNT_ADDRESS, 32'd65);
        register_expect(GAP_COUNT_ADDRESS, 32'd64, "registers: GAP_COUNT 65");
        register_write(GAP_COUNT_ADDRESS, 32'd0);
        register_expect(GAP_COUNT_ADDRESS, 32'd0, "registers: GAP_COUNT 0");
        register_write(GAP_COUNT_ADDRESS, 32'd64);
        register_expect(GAP_COUNT_ADDRESS, 32'd64, "registers: GAP_COUNT 64");
        register_write(GAP_COUNT_ADDRESS, 32'd127);
        register_expect(GAP_COUNT_ADDRESS, 32'd64, "registers: GAP_COUNT 127");
        register_write(GAP_COUNT_ADDRESS, 32'h0000_0100);
        register_expect(GAP_COUNT_ADDRESS, 32'd64, "registers: GAP_COUNT compares the whole word");
        register_write(GAP_COUNT_ADDRESS, 32'd5);
        register_expect(GAP_COUNT_ADDRESS, 32'd5, "registers: GAP_COUNT 5");

        // Unused register addresses and unmapped regions
        unmapped = '{16'h0003, 16'h0004, 16'h0005, 16'h0006, 16'h0010, 16'h0100, 16'h0FFF,
                     16'h4000, 16'h4001, 16'h5002, 16'h7FFF, 16'h8000, 16'hC003, 16'hFFFF};
        foreach (unmapped[index]) register_expect(unmapped[index], 32'h0, "registers: unmapped read");
        foreach (unmapped[index]) register_write(unmapped[index], 32'hFFFF_FFFF);
        foreach (unmapped[index]) register_expect(unmapped[index], 32'h0, "registers: unmapped read after a write");
        status_expect(32'h0000_0001, "registers: unmapped writes");
        register_expect(CONTROL_ADDRESS, 32'h0, "registers: CONTROL after unmapped writes");
        register_expect(GAP_COUNT_ADDRESS, 32'd5, "registers: GAP_COUNT after unmapped writes");
        register_expect(COSSIN_BASE + 16'd16, pattern_word(0), "registers: cos/sin after unmapped writes");
        register_expect(CHANNEL_BASE + 16'(2 * 10), 32'hE000_0200, "registers: channel after unmapped writes");
        register_expect(GAP_BASE + 16'(4 * 8 + 3), 32'h8000_0003, "registers: gap after unmapped writes");

        // CONTROL reads back
        register_write(CONTROL_ADDRESS, 32'h1);
        register_expect(CONTROL_ADDRESS, 32'h1, "registers: CONTROL 1");
        register_write(CONTROL_ADDRESS, 32'h0);
        register_expect(CONTROL_ADDRESS, 32'h0, "registers: CONTROL 0");
        wait_for_state(STATUS_IDLE, 20000.0, "registers: end");
        if (next_grid_number != 1 || grids_received != 1) report_error("registers: one grid expected");

        // Reset bypass in test mode
        // With test_mode high each synchronized reset follows its pin. The
        // pins stay low for one clock edge only and test_mode stays high
        // until the synchronizers have recovered, so only the bypass can
        // reset the logic here.
        register_write(GAP_COUNT_ADDRESS, 32'd5);
        register_expect(GAP_COUNT_ADDRESS, 32'd5, "registers: GAP_COUNT before the test-mode reset");
        if (cfg_rdata !== 32'd5) report_error("registers: cfg_rdata before the test-mode reset");
        @(negedge core_clk);
        test_mode = 1'b1;
        @(negedge core_clk);
        core_rst_n = 1'b0;
        @(negedge core_clk);
        core_rst_n = 1'b1;
        @(negedge cfg_clk);
        cfg_rst_n = 1'b0;
        @(negedge cfg_clk);
        cfg_rst_n = 1'b1;
        repeat (4) @(negedge cfg_clk);
        if (cfg_rdata !== 32'd0) report_error("registers: cfg_rdata not cleared by a cfg reset in test mode");
        test_mode = 1'b0;
        repeat (2) @(negedge cfg_clk);
        register_expect(GAP_COUNT_ADDRESS, 32'd0, "registers: GAP_COUNT after a core reset in test mode");
      end
    join
  endtask

  // Enable, disable and re-enable
  function automatic int find_isolated_channel(int lane);
    int users [0:255];
    bit is_gap [0:255];
    bit is_tap [0:255];
    int pointer = 0;
    for (int position = 0; position < 256; position++) begin
      users[position] = 0;
      is_gap[position] = 1'b0;
      is_tap[position] = 1'b0;
    end
    for (int channel = 0; channel < 192; channel++) begin
      if (channel_table[channel][57:56] != 2'd3) users[channel_table[channel][55:48]]++;
    end
    for (int position = 0; position < 256; position++) begin
      if (pointer < case_gap_count && pointer < 64 && int'(gap_table[pointer][123:116]) == position) begin
        is_gap[position] = 1'b1;
        for (int tap = 0; tap < 4; tap++) begin
          int distance = int'(gap_table[pointer][29 * tap + 22 +: 7]);
          if (distance >= 1 && distance <= 126 && position - distance >= 0) is_tap[position - distance] = 1'b1;
        end
        pointer++;
      end
    end
    for (int channel = 8 + lane; channel < 192; channel += 2) begin
      int position = int'(channel_table[channel][55:48]);
      bit nonzero = 1'b1;
      if (channel_table[channel][57:56] == 2'd3 || users[position] != 1 || is_gap[position] || is_tap[position]) continue;
      for (int grid = 0; grid < grid_count; grid++) begin
        logic [67:0] beat = output_beats[grid * BEATS_PER_GRID + position / 2];
        if ((position % 2 == 1 ? beat[63:32] : beat[31:0]) == 32'h0) nonzero = 1'b0;
      end
      if (nonzero) return channel;
    end
    return -1;
  endfunction

  task automatic run_enable();
    int channels [0:1];
    logic [63:0] entry;
    logic [31:0] value;
    load_case("workload");
    if (grid_count < 8) abort_run("enable: the case needs eight cells or more");
    for (int lane = 0; lane < 2; lane++) begin
      channels[lane] = find_isolated_channel(lane);
      if (channels[lane] < 0) abort_run($sformatf("enable: no lane %0d channel alone at a position that no gap uses", lane));
    end
    fork
      source_send_all();
      begin
        start_block();

        // Disable after beat 40: the cell ends, its grid leaves, then IDLE
        wait_source_beats(2, 41, "enable");
        register_write(CONTROL_ADDRESS, 32'h0);
        status_expect(32'h0000_0008, "enable: STOPPING after a disable in mid-cell");
        wait_source_cells_done(3, "enable: cell in progress at the disable");
        forever begin
          status_read(value);
          if (value[STATUS_IDLE]) break;
          if (!value[STATUS_STOPPING]) report_error($sformatf("enable: STATUS %h while stopping", value));
        end
        if (grids_received != 3 || sink_beat != 0)
          report_error($sformatf("enable: IDLE with %0d of 3 grids out", grids_received));
        if (source_cells_started != 3) report_error("enable: a new cell started after the disable");
        register_expect(CONTROL_ADDRESS, 32'h0, "enable: CONTROL after the disable");

        // Two channels, one in each lane, now write nowhere; only the clear at the next enable empties their positions
        zero_from_grid = 3;
        foreach (channels[lane]) begin
          entry = channel_table[channels[lane]];
          entry[57:56] = 2'd3;
          register_write(CHANNEL_BASE + 16'(2 * channels[lane]), entry[31:0]);
          register_write(CHANNEL_BASE + 16'(2 * channels[lane] + 1), entry[63:32]);
          zero_positions.push_back(int'(entry[55:48]));
          $display("enable: channel %0d at position %0d is turned off", channels[lane], entry[55:48]);
        end

        // CONTROL written 1 then 0 during CLEARING ends in IDLE
        register_write(CONTROL_ADDRESS, 32'h1);
        status_expect(32'h0000_0002, "enable: CLEARING after an enable");
        register_write(CONTROL_ADDRESS, 32'h0);
        forever begin
          status_read(value);
          if (!value[STATUS_CLEARING]) break;
        end
        if (value !== 32'h0000_0001) report_error($sformatf("enable: STATUS %h after a disable during CLEARING", value));
        if (source_cells_started != 3) report_error("enable: a cell started during CLEARING");

        // CONTROL written 1, 0, 1 during CLEARING ends in RUNNING
        clearing_seen = 1'b0;
        register_write(CONTROL_ADDRESS, 32'h1);
        status_expect(32'h0000_0002, "enable: CLEARING after an enable");
        register_write(CONTROL_ADDRESS, 32'h0);
        register_write(CONTROL_ADDRESS, 32'h1);
        wait_running_after_enable(3, 1'b1, "enable: 1, 0, 1 during CLEARING");

        // Re-enable during STOPPING: the stop runs to IDLE, then CLEARING and RUNNING
        wait_source_beats(4, 41, "enable");
        register_write(CONTROL_ADDRESS, 32'h0);
        status_expect(32'h0000_0008, "enable: STOPPING after the second disable");
        register_write(CONTROL_ADDRESS, 32'h1);
        status_expect(32'h0000_0008, "enable: still STOPPING after a re-enable");
        clearing_seen = 1'b0;
        forever begin
          status_read(value);
          if (!value[STATUS_STOPPING]) break;
        end
        if (grids_received != 5 || sink_beat != 0)
          report_error($sformatf("enable: STATUS %h with %0d of 5 grids out", value, grids_received));
        wait_running_after_enable(5, 1'b0, "enable: re-enable during STOPPING");

        finish_traffic(grid_count, 32'h0, "enable");
      end
    join
  endtask

  // STATUS.SATURATED after each cell of its cases, around resets, and with a
  // write 1 to clear against its event
  localparam int SATURATED_SETTLE_CYCLES = 100;
  localparam int SWEEP_OFFSETS = 16;
  localparam int SWEEP_CLEAR_CFG_CYCLES = 4;
  localparam int REPORT_CYCLE = 12;
  localparam int ACCESS_EDGE = 3;

  function automatic string saturated_sites(logic [3:0] sites);
    string names [4] = '{"rotation", "gain", "plane sum", "prediction"};
    string text = "";
    for (int site = 0; site < 4; site++) begin
      if (sites[site]) text = (text == "") ? names[site] : {text, ", ", names[site]};
    end
    return (text == "") ? "none" : text;
  endfunction

  function automatic int grid_of_cell(int cell_index);
    int grid = 0;
    for (int index = 0; index < cell_index; index++) begin
      if (int'(cell_list[index][35:32]) <= KIND_LONG) grid++;
    end
    return grid;
  endfunction

  // Case with saturated.hex: bit 0 is the bit after the cell, bits 7:4 the
  // sites that count, bits 11:8 the sites whose clips are dropped, and bits
  // 18:12 the output beat after which a read returns the bit as 1
  task automatic load_saturated_case(string name);
    load_case(name);
    foreach (saturated_list[index]) saturated_list[index] = '1;
    read_case_file("saturated.hex");
    $readmemh({"tests/cases/", name, "/saturated.hex"}, saturated_list);
    for (int cell_index = 0; cell_index < cell_count; cell_index++) begin
      logic [19:0] word = saturated_list[cell_index];
      if ($isunknown(word) || word[19] || word[3:1] != 0 || word[0] != (word[7:4] != 0))
        abort_run($sformatf("case %s: saturated.hex line %0d is not valid", name, cell_index));
    end

    // Cell numbers restart with the case
    next_grid_number = 0;
    source_cells_started = 0;
    source_cells_done = 0;
    quiet_check_cells.delete();
    quiet_check_times.delete();
    for (int cell_index = 0; cell_index < MAX_CELLS; cell_index++) begin
      cell_first_transfer_time[cell_index] = -1.0;
      cell_last_transfer_time[cell_index] = -1.0;
    end
  endtask

  task automatic wait_grids_out(string what);
    int waited = 0;
    while (expected_grids.size() != 0) begin
      @(posedge core_clk);
      waited++;
      if (waited > 100000) abort_run($sformatf("%s: %0d grids still expected", what, expected_grids.size()));
    end
  endtask

  // Sends one cell, reads STATUS as soon as the model's beat has left, and
  // again once everything that the cell started is done
  task automatic saturated_cell(int cell_index, bit clear);
    logic [19:0] word = saturated_list[cell_index];
    int first_beat = output_transfer_count + int'(word[18:12]);
    int waited = 0;
    logic [31:0] value;
    int kind = int'(cell_list[cell_index][35:32]);
    logic [31:0] sticky = '0;
    logic [31:0] saturated = 32'(word[0]) << STATUS_SATURATED;
    string what = $sformatf("saturated: %s cell %0d (counted %s, dropped %s)", case_name, cell_index,
                            saturated_sites(word[7:4]), saturated_sites(word[11:8]));
    if (kind == KIND_SHORT) sticky[STATUS_SHORT_CELL] = 1'b1;
    if (kind == KIND_LONG) sticky[STATUS_LONG_CELL] = 1'b1;
    if (kind == KIND_FRAGMENT) sticky[STATUS_FRAGMENT] = 1'b1;

    source_send_cell(cell_index);
    source_idle(1);
    if (word[0]) begin
      while (output_transfer_count <= first_beat) begin
        @(posedge core_clk);
        waited++;
        if (waited > 100000) abort_run($sformatf("%s: output beat %0d never left", what, word[18:12]));
      end
      saturated_expected = SATURATED_SET;
      status_read(value);
      if (value[STATUS_SATURATED] !== 1'b1)
        report_error($sformatf("%s: SATURATED reads 0 after output beat %0d left", what, word[18:12]));
    end
    wait_grids_out(what);
    wait_core_cycles(SATURATED_SETTLE_CYCLES);
    saturated_expected = word[0] ? SATURATED_SET : SATURATED_CLEAR;
    status_expect(32'h4 | sticky | saturated, what);
    if (!clear) return;

    // Each write 1 to clear leaves the other sticky bits
    if (sticky != 0 && saturated != 0) begin
      register_write(STATUS_ADDRESS, sticky);
      status_expect(32'h4 | saturated, {what, ": other sticky bits cleared"});
      sticky = '0;
    end
    register_write(STATUS_ADDRESS, 32'h1 << STATUS_SATURATED);
    saturated_expected = SATURATED_CLEAR;
    status_expect(32'h4 | sticky, {what, ": SATURATED cleared"});
    if (sticky != 0) begin
      register_write(STATUS_ADDRESS, sticky);
      status_expect(32'h4, {what, ": other sticky bits cleared"});
    end
  endtask

  task automatic saturated_core_reset(string what);
    core_reset_pulse(6);
    saturated_expected = SATURATED_CLEAR;
    status_expect(32'h0000_0001, {what, ": core reset"});
    register_write(GAP_COUNT_ADDRESS, 32'(case_gap_count));
    enable_block(what);
  endtask

  // A core reset against a clipped prediction. The predictor reports a clipped
  // prediction in cycle A + 4, and the beat that carries the position appears on
  // m_axis no earlier than cycle A + 6 (specification, Saturation flag), so the
  // report lies a few edges before the transfer of that beat. The bench takes
  // the count of edges from the accepting edge of the cell's last beat to that
  // transfer from a pass without reset, and then lets the synchronized reset act
  // (at the 3rd edge after the pin falls) from 1 to PREDICT_RESET_EDGES edges
  // before the transfer, which spans the report cycle and the cycles around it.
  // A core reset clears the bit and a clip in a cell that it cuts is lost
  // (interface, Saturation flag), so after every pass STATUS must read IDLE
  // with the bit clear. A pass without reset at the end must give the same
  // count, or the reset passes may have missed the report cycle.
  localparam int PREDICT_RESET_EDGES = 12;

  // Sends one cell with an idle cycle before each beat; returns at the falling
  // edge after the accepting edge of its last beat, whose time it gives
  task automatic saturated_send_timed(int cell_index, output real accept_time);
    int first_beat = int'(cell_list[cell_index][15:0]);
    int beat_count = int'(cell_list[cell_index][31:16]);
    for (int beat = 0; beat < beat_count; beat++) begin
      source_idle(1);
      source_offer(input_beats[first_beat + beat]);
    end
    accept_time = $realtime;
    expected_grids.push_back(grid_of_cell(cell_index));
    source_idle(1);
  endtask

  // A pass without reset: the edges from the last beat's accepting edge to the
  // transfer of the given output beat, and the bit set by the cell
  task automatic saturated_timing_pass(int cell_index, int beat, string what, output int edges);
    real accept_time;
    timed_sink_beat = beat;
    timed_beat_time = -1.0;
    saturated_send_timed(cell_index, accept_time);
    wait_grids_out(what);
    timed_sink_beat = -1;
    if (timed_beat_time < 0.0) abort_run($sformatf("%s: output beat %0d was never transferred", what, beat));
    edges = $rtoi((timed_beat_time - accept_time) / core_period_ns + 0.5);
    wait_core_cycles(SATURATED_SETTLE_CYCLES);
    saturated_expected = SATURATED_SET;
    status_expect(32'h0000_1004, {what, ": the prediction sets SATURATED"});
  endtask

  task automatic saturated_prediction_resets();
    int cell_index = -1;
    int beat;
    int edges;
    int edges_after;
    real accept_time;
    for (int index = 0; index < cell_count; index++) begin
      if (cell_index < 0 && int'(cell_list[index][35:32]) == KIND_NORMAL && saturated_list[index][7:4] == 4'b1000)
        cell_index = index;
    end
    if (cell_index < 0) abort_run("saturated: the case needs a normal cell whose only counted clip is a prediction");
    beat = int'(saturated_list[cell_index][18:12]);

    saturated_core_reset("saturated: reset before the timing pass");
    saturated_timing_pass(cell_index, beat, "saturated: timing pass", edges);
    if (edges - PREDICT_RESET_EDGES - 4 < 0)
      abort_run($sformatf("saturated: output beat %0d left %0d edges after the last beat, too early for the reset passes",
                          beat, edges));

    // Each pass starts, as the timing pass did, right after a reset and an enable
    saturated_core_reset("saturated: reset after the timing pass");
    for (int lead = 1; lead <= PREDICT_RESET_EDGES; lead++) begin
      saturated_send_timed(cell_index, accept_time);
      repeat (edges - lead - 4) @(posedge core_clk);
      saturated_core_reset($sformatf("saturated: reset acting %0d edges before output beat %0d, which left %0d edges after the last beat",
                                     lead, beat, edges));
    end
    saturated_timing_pass(cell_index, beat, "saturated: timing pass after the resets", edges_after);
    if (edges_after != edges)
      report_error($sformatf("saturated: output beat %0d left %0d edges after the last beat, then %0d: the reset passes may have missed the report cycle",
                             beat, edges, edges_after));
    $display("saturated: core reset acting 1 to %0d edges before output beat %0d (position %0d), which leaves %0d edges after the cell's last beat",
             PREDICT_RESET_EDGES, beat, 2 * beat, edges);
    core_reset_pulse(6);
    saturated_expected = SATURATED_CLEAR;
    status_expect(32'h0000_0001, "saturated: STATUS after the prediction resets");
  endtask

  task automatic run_saturated();
    logic [31:0] value;
    int sweep_cell = -1;
    int sweep_first;
    int sweep_count;
    int kept_from;
    int same_cycle;

    // One site at a time, clips that are dropped, and a short cell
    load_saturated_case("saturated_sites");
    start_block();
    for (int cell_index = 0; cell_index < cell_count - 1; cell_index++) saturated_cell(cell_index, 1'b1);

    // The last cell clips everywhere; only a write 1 to bit 12 or a core reset clears it
    saturated_cell(cell_count - 1, 1'b0);
    register_write(STATUS_ADDRESS, ~(32'h1 << STATUS_SATURATED));
    status_expect(32'h0000_1004, "saturated: write 1 to every other bit");
    for (int index = 0; index < 4; index++) begin
      status_expect(32'h0000_1004, "saturated: STATUS read between CONTROL reads");
      register_expect(CONTROL_ADDRESS, 32'h1, "saturated: CONTROL read between STATUS reads");
    end
    cfg_reset_fall();
    cfg_reset_rise_after(8);
    status_expect(32'h0000_1004, "saturated: STATUS after a cfg reset alone");
    core_reset_pulse(6);
    saturated_expected = SATURATED_CLEAR;
    status_expect(32'h0000_0001, "saturated: STATUS after a core reset");
    check_quiet_starts();

    // Core resets at and around the report of a clipped prediction
    saturated_prediction_resets();
    check_quiet_starts();

    // A cut cell and its fragment with a clip on beat 0 of each, then the same
    // clip in a full first cell after another reset
    load_saturated_case("saturated_reset");
    load_tables();
    register_write(GAP_COUNT_ADDRESS, 32'(case_gap_count));
    enable_block("saturated: enable for the reset case");
    for (int cell_index = 0; cell_index < cell_count; cell_index++) begin
      int kind = int'(cell_list[cell_index][35:32]);
      saturated_cell(cell_index, 1'b1);
      if (kind == KIND_CUT) saturated_core_reset($sformatf("saturated: cut cell %0d", cell_index));
      if (kind == KIND_NORMAL && saturated_list[cell_index][0]) sweep_cell = cell_index;
    end
    if (sweep_cell < 0) abort_run("saturated: the reset case needs a normal cell that sets SATURATED");

    // Write 1 to clear against the cell's event, one core cycle later each
    // time. A full cell reports in cycle 12 after the edge that accepts its
    // last beat, and a write 1 to clear acts in the cycle that begins at the
    // 3rd core_clk edge after the cfg_clk edge that samples cfg_req. A report
    // in that cycle leaves the bit set. The synchronizer never resolves late
    // in simulation, so the bench can place the two in one cycle.
    sweep_first = int'(cell_list[sweep_cell][15:0]);
    sweep_count = int'(cell_list[sweep_cell][31:16]);
    same_cycle = 0;
    kept_from = -1;
    for (int offset = 0; offset < SWEEP_OFFSETS; offset++) begin
      real accept_time;
      real access_time;
      real report_time;
      bit expected_kept;
      for (int beat = 0; beat < sweep_count - 1; beat++) begin
        source_idle(1);
        source_offer(input_beats[sweep_first + beat]);
      end
      source_idle(2);
      @(negedge cfg_clk);
      fork
        begin
          repeat (offset) @(negedge core_clk);
          source_offer(input_beats[sweep_first + sweep_count - 1]);
          accept_time = $realtime;
          expected_grids.push_back(grid_of_cell(sweep_cell));
          source_idle(1);
        end
        begin
          repeat (SWEEP_CLEAR_CFG_CYCLES) @(negedge cfg_clk);
          host_raise_now(1'b1, STATUS_ADDRESS, 32'h1 << STATUS_SATURATED);
          @(posedge cfg_clk);
          repeat (ACCESS_EDGE) @(posedge core_clk);
          access_time = $realtime;
          host_wait_ack(value);
          host_drop();
          host_wait_ack_low();
        end
      join
      wait_grids_out("saturated: sweep");
      wait_core_cycles(SATURATED_SETTLE_CYCLES);

      // Cycles are compared by the times of the edges that begin them
      report_time = accept_time + (REPORT_CYCLE - 1) * core_period_ns;
      expected_kept = report_time > access_time - 0.5 * core_period_ns;
      if (report_time > access_time - 0.5 * core_period_ns && report_time < access_time + 0.5 * core_period_ns) same_cycle++;
      saturated_expected = expected_kept ? SATURATED_SET : SATURATED_CLEAR;
      status_read(value);
      if (value[STATUS_SATURATED] && kept_from < 0) kept_from = offset;
      if (value[STATUS_SATURATED] !== expected_kept)
        report_error($sformatf("saturated: sweep offset %0d, report %0d cycles after the clear's access cycle: SATURATED reads %b",
                               offset, int'((report_time - access_time) / core_period_ns), value[STATUS_SATURATED]));
      register_write(STATUS_ADDRESS, 32'h1 << STATUS_SATURATED);
      saturated_expected = SATURATED_CLEAR;
      status_expect(32'h0000_0004, $sformatf("saturated: sweep offset %0d cleared", offset));
    end
    if (same_cycle != 1 || kept_from <= 0)
      report_error($sformatf("saturated: the sweep placed %0d reports in the clear's access cycle, kept from offset %0d",
                             same_cycle, kept_from));
    $display("saturated: write 1 to clear swept over %0d core cycles, the event is kept from offset %0d", SWEEP_OFFSETS, kept_from);

    register_write(CONTROL_ADDRESS, 32'h0);
    wait_for_state(STATUS_IDLE, 20000.0, "saturated: disable");
    check_quiet_starts();
  endtask

  // Run selection
  string test_name = "workload";
  int seed = 1;
  real watchdog_ns = 0.0;

  initial begin
    for (int cell_index = 0; cell_index < MAX_CELLS; cell_index++) begin
      cell_first_transfer_time[cell_index] = -1.0;
      cell_last_transfer_time[cell_index] = -1.0;
    end
    if ($value$plusargs("period_ns=%f", core_period_ns) && core_period_ns <= 0.0) core_period_ns = 1.0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    gap_random_state = xorshift(32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9));
    ready_random_state = xorshift(32'h6C8E_9CF5 ^ (32'(seed) * 32'h85EB_CA6B));
    if (gap_random_state == 0) gap_random_state = 32'h1;
    if (ready_random_state == 0) ready_random_state = 32'h1;
    $display("fansipan_vaa_tb: test %s, seed %0d, core_clk period %0.3f ns", test_name, seed, core_period_ns);

    // About three times a run's simulated time; the register load runs on cfg_clk, the traffic on core_clk
    watchdog_ns = (test_name == "registers" || test_name == "saturated" ? 300000.0 : 150000.0) * (core_period_ns > 1.0 ? core_period_ns : 1.0);
    fork
      begin
        #(watchdog_ns);
        abort_run($sformatf("watchdog: test %s did not finish in %0.0f ns", test_name, watchdog_ns));
      end
    join_none

    case (test_name)
      "workload": run_workload();
      "backpressure": run_backpressure(seed);
      "doppler": run_traffic("doppler", 32'h0);
      "gaps": run_traffic("gaps", 32'h0);
      "gaps64": run_traffic("gaps64", 32'h0);
      "saturation": run_traffic("saturation", 32'h1 << STATUS_SATURATED);
      "saturated": run_saturated();
      "malformed": run_malformed();
      "core_reset": run_core_reset();
      "cfg_reset": begin
        run_cfg_reset();
        run_cfg_reset_read();
      end
      "registers": run_registers();
      "enable": run_enable();
      default: abort_run($sformatf("unknown test %s", test_name));
    endcase
    $display("test %s: %0d input beats, %0d output beats, %0d grids, %0d acknowledges, %0.1f us simulated",
             test_name, input_transfer_count, output_transfer_count, grids_received, ack_count, $realtime / 1000.0);
    finish_run();
  end

endmodule
