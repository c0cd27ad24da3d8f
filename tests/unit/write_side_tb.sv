// Unit testbench of the ingress and the grid writer
`timescale 1ns/1ps

module write_side_tb;
  import vaa_pkg::*;

  logic clock = 1'b0;
  always #0.5 clock = ~clock;

  logic        reset;
  logic [63:0] s_axis_tdata;
  logic [6:0]  s_axis_tuser;
  logic        s_axis_tlast;
  logic        s_axis_tvalid;
  logic        s_axis_tready;
  logic        input_enable;

  logic        channel_ce;
  logic        channel_we;
  logic [7:0]  channel_addr;
  logic [63:0] channel_wdata;
  logic [63:0] channel_rdata;
  logic        cossin_ce;
  logic        cossin_we;
  logic [7:0]  cossin_addr;
  logic [31:0] cossin_wdata;
  logic [31:0] cossin_rdata;

  logic        bank_claim;
  logic        bank_claim_ready;
  logic        write_valid;
  logic [7:0]  write_position;
  logic [1:0]  write_plane;
  logic [31:0] write_data;
  logic        write_last;
  logic        write_discard;
  logic        short_cell_event;
  logic        long_cell_event;
  logic        fragment_event;
  logic        saturation_event;
  logic        ingress_idle;

  logic        clear_request;
  logic        clear_done;
  logic [1:0]  bank_full;
  logic        read_valid;
  logic        read_bank;
  logic [7:0]  read_address;
  logic        bank_release;
  logic [5:0][31:0] plane_rdata;
  logic        writer_idle;

  vaa_ingress ingress (
    .clock           (clock),
    .reset           (reset),
    .scan_en         (1'b0),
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
    .saturation_event(saturation_event),
    .ingress_idle    (ingress_idle)
  );

  vaa_grid_writer writer (
    .clock           (clock),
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

  int errors = 0;

  task automatic fail(input string message);
    $display("FAIL %0t: %s", $time, message);
    errors++;
  endtask

  // Reference arithmetic, written from the formulas of the specification
  logic [63:0] channel_entry [256];
  logic [31:0] cossin_entry [256];

  function automatic longint round_sat(input longint value);
    longint shifted;
    shifted = (value + 64'sd16384) >>> 15;
    if (shifted > 32767)
      return 32767;
    if (shifted < -32768)
      return -32768;
    return shifted;
  endfunction

  function automatic logic [31:0] reference_channel(input logic [31:0] sample, input logic [6:0] bin, input logic [63:0] entry);
    longint signed_bin;
    longint phase;
    longint xr;
    longint xi;
    longint cosine;
    longint sine;
    longint gain;
    longint rotated_real;
    longint rotated_imag;
    longint result_real;
    longint result_imag;
    logic [31:0] table_word;
    signed_bin = (bin >= 64) ? longint'(bin) - 128 : longint'(bin);
    phase = (signed_bin * longint'(entry[15:0]) + longint'(entry[31:16])) & 64'hffff;
    table_word = cossin_entry[phase[15:8]];
    xr = longint'($signed(sample[15:0]));
    xi = longint'($signed(sample[31:16]));
    cosine = longint'($signed(table_word[15:0]));
    sine = longint'($signed(table_word[31:16]));
    gain = longint'($signed(entry[47:32]));
    rotated_real = round_sat(xr * cosine - xi * sine);
    rotated_imag = round_sat(xr * sine + xi * cosine);
    result_real = round_sat(rotated_real * gain);
    result_imag = round_sat(rotated_imag * gain);
    return {result_imag[15:0], result_real[15:0]};
  endfunction

  // A rotation or gain result outside 16 bits before it is clamped
  function automatic bit rounds_out(input longint value);
    longint shifted;
    shifted = (value + 64'sd16384) >>> 15;
    return (shifted > 32767) || (shifted < -32768);
  endfunction

  function automatic bit reference_clip(input logic [31:0] sample, input logic [6:0] bin, input logic [63:0] entry);
    longint signed_bin;
    longint phase;
    longint xr;
    longint xi;
    longint cosine;
    longint sine;
    longint gain;
    longint real_sum;
    longint imag_sum;
    logic [31:0] table_word;
    signed_bin = (bin >= 64) ? longint'(bin) - 128 : longint'(bin);
    phase = (signed_bin * longint'(entry[15:0]) + longint'(entry[31:16])) & 64'hffff;
    table_word = cossin_entry[phase[15:8]];
    xr = longint'($signed(sample[15:0]));
    xi = longint'($signed(sample[31:16]));
    cosine = longint'($signed(table_word[15:0]));
    sine = longint'($signed(table_word[31:16]));
    gain = longint'($signed(entry[47:32]));
    real_sum = xr * cosine - xi * sine;
    imag_sum = xr * sine + xi * cosine;
    return rounds_out(real_sum) || rounds_out(imag_sum)
        || rounds_out(round_sat(real_sum) * gain) || rounds_out(round_sat(imag_sum) * gain);
  endfunction

  // Whether each cell handed on clipped in a stored channel, in cell order
  bit expected_clip [$];
  int clip_cells = 0;

  // Plane model and the expected grids, in the order the reader takes them
  logic [31:0] model_plane [2][3][256];
  logic [31:0] expected_grid [32][3][256];
  int          expected_bank [32];
  int          grids_expected = 0;
  int          grids_checked = 0;
  int          model_bank = 0;

  task automatic model_write_cell(input logic [31:0] samples [192], input logic [6:0] beat_bins [96], input bit discard);
    bit clip;
    clip = 1'b0;
    for (int channel = 0; channel < 192; channel++) begin
      logic [63:0] entry;
      entry = channel_entry[channel];
      if (entry[57:56] != 2'd3) begin
        model_plane[model_bank][entry[57:56]][entry[55:48]] = reference_channel(samples[channel], beat_bins[channel / 2], entry);
        clip |= reference_clip(samples[channel], beat_bins[channel / 2], entry);
      end
    end
    if (!discard) begin
      expected_clip.push_back(clip);
      if (clip)
        clip_cells++;
      expected_grid[grids_expected] = model_plane[model_bank];
      expected_bank[grids_expected] = model_bank;
      grids_expected++;
      model_bank = 1 - model_bank;
    end
  endtask

  // Stream driver, called at a falling edge
  task automatic send_beat(input logic [63:0] data, input logic [6:0] user, input logic last);
    s_axis_tdata = data;
    s_axis_tuser = user;
    s_axis_tlast = last;
    s_axis_tvalid = 1'b1;
    while (!s_axis_tready)
      @(negedge clock);
    @(negedge clock);
    s_axis_tvalid = 1'b0;
  endtask

  // Sends a cell of beat_total beats, tlast on beat last_beat (1-based, 0 for none),
  // and updates the model as the specification says the block must.
  logic [31:0] stimulus_sample [192];

  // Samples of at most 4000 a component, which no rotation or gain can clip
  task automatic quiet_stimulus();
    for (int channel = 0; channel < 192; channel++)
      stimulus_sample[channel] = {16'(int'($urandom_range(8000)) - 4000), 16'(int'($urandom_range(8000)) - 4000)};
  endtask

  task automatic send_cell(input int beat_total, input int last_beat, input logic [6:0] bin, input int idle_chance, input bit fragment);
    logic [31:0] samples [192];
    logic [6:0]  beat_bins [96];
    int          content_beats;
    for (int channel = 0; channel < 192; channel++)
      samples[channel] = 32'd0;
    for (int beat = 0; beat < 96; beat++)
      beat_bins[beat] = bin;
    content_beats = (last_beat != 0 && last_beat < 96) ? last_beat : 96;
    for (int beat = 0; beat < beat_total; beat++) begin
      logic [63:0] data;
      data = {$urandom, $urandom};
      if (beat < 96 && stimulus_sample[2 * beat] !== 32'bx)
        data[31:0] = stimulus_sample[2 * beat];
      if (beat < 96 && stimulus_sample[2 * beat + 1] !== 32'bx)
        data[63:32] = stimulus_sample[2 * beat + 1];
      if (beat < content_beats) begin
        samples[2 * beat] = data[31:0];
        samples[2 * beat + 1] = data[63:32];
      end
      while ((idle_chance > 0) && (($urandom % 100) < idle_chance))
        @(negedge clock);
      send_beat(data, bin, (beat + 1) == last_beat);
      if (beat + 1 == content_beats)
        model_write_cell(samples, beat_bins, fragment);
    end
    for (int channel = 0; channel < 192; channel++)
      stimulus_sample[channel] = 32'bx;
  endtask

  // Reader emulation: banks in turn, 256 reads each with occasional stalls
  int reader_bank = 0;
  bit reader_stall = 1'b1;

  initial begin
    read_valid = 1'b0;
    read_bank = 1'b0;
    read_address = '0;
    bank_release = 1'b0;
    forever begin
      @(negedge clock);
      if (!reset && bank_full[reader_bank]) begin
        int grid;
        grid = grids_checked;
        if (grid >= grids_expected)
          fail("a bank became full that no cell filled");
        else if (expected_bank[grid] != reader_bank)
          fail($sformatf("grid %0d came in bank %0d, expected bank %0d", grid, reader_bank, expected_bank[grid]));
        for (int address = 0; address <= 256; address++) begin
          if (address > 0) begin
            for (int plane = 0; plane < 3; plane++) begin
              if (plane_rdata[3 * reader_bank + plane] !== expected_grid[grid][plane][address - 1])
                fail($sformatf("grid %0d plane %0d position %0d: %h, expected %h", grid, plane, address - 1,
                               plane_rdata[3 * reader_bank + plane], expected_grid[grid][plane][address - 1]));
            end
          end
          while (reader_stall && address < 256 && ($urandom % 16) == 0) begin
            read_valid = 1'b0;
            bank_release = 1'b0;
            @(negedge clock);
          end
          read_valid = (address < 256);
          read_bank = 1'(reader_bank);
          read_address = 8'(address);
          bank_release = (address == 255);
          if (address < 256)
            @(negedge clock);
        end
        read_valid = 1'b0;
        bank_release = 1'b0;
        grids_checked++;
        reader_bank = 1 - reader_bank;
      end
    end
  end

  // Monitors
  int cycle = 0;
  int transfer_count = 0;
  int last_transfer_cycle = -10;
  int short_events = 0;
  int long_events = 0;
  int fragment_events = 0;
  int discard_writes = 0;
  int complete_cycle = -10;
  int complete_bank = 0;
  int saturation_events = 0;
  bit handoff = 1'b0;
  bit handoff_clip = 1'b0;
  int latency_probe_cycle = -1;
  int measured_latency = -1;
  bit probe_armed = 1'b0;

  always @(posedge clock) begin
    cycle++;
    if (s_axis_tvalid && s_axis_tready) begin
      if (last_transfer_cycle == cycle - 1)
        fail("beats accepted in consecutive cycles");
      last_transfer_cycle = cycle;
      transfer_count++;
      if (probe_armed && latency_probe_cycle < 0)
        latency_probe_cycle = cycle;
    end
    if (reset && s_axis_tready)
      fail("s_axis_tready high during reset");
    if (!reset && short_cell_event)
      short_events++;
    if (!reset && long_cell_event)
      long_events++;
    if (!reset && fragment_event)
      fragment_events++;
    if (!reset && write_valid && write_last && write_discard)
      discard_writes++;

    // Saturation is reported in the cycle after a cell's last write, and
    // never for a discarded fragment
    if (!reset && saturation_event) begin
      saturation_events++;
      if (!handoff)
        fail("saturation_event outside the cycle after a cell's last write");
      else if (!handoff_clip)
        fail("saturation_event for a cell whose stored channels did not clip");
    end
    else if (!reset && handoff && handoff_clip)
      fail("no saturation_event after the last write of a cell that clipped");
    handoff = 1'b0;
    if (!reset && write_valid && write_last && !write_discard) begin
      handoff = 1'b1;
      if (expected_clip.size() == 0)
        fail("last write of a cell that the model did not hand on");
      else
        handoff_clip = expected_clip.pop_front();
    end
    if (write_valid && latency_probe_cycle > 0 && measured_latency < 0)
      measured_latency = cycle - latency_probe_cycle;
    if (complete_cycle == cycle - 1 && !bank_full[complete_bank] && !reset)
      fail("bank not full in the cycle after its last write");
    if (write_valid && write_last && !write_discard) begin
      complete_cycle = cycle;
      complete_bank = writer.fill_bank;
      if (bank_full[complete_bank])
        fail("bank full before its last write");
    end
  end

  // Table loading through the register-port bus
  task automatic load_tables();
    @(negedge clock);
    for (int index = 0; index < 256; index++) begin
      channel_ce = 1'b1;
      channel_we = 1'b1;
      channel_addr = 8'(index);
      channel_wdata = channel_entry[index];
      cossin_ce = 1'b1;
      cossin_we = 1'b1;
      cossin_addr = 8'(index);
      cossin_wdata = cossin_entry[index];
      @(negedge clock);
    end
    for (int index = 0; index < 256; index += 51) begin
      channel_we = 1'b0;
      cossin_we = 1'b0;
      channel_addr = 8'(index);
      cossin_addr = 8'(255 - index);
      @(negedge clock);
      channel_ce = 1'b0;
      cossin_ce = 1'b0;
      if (channel_rdata !== channel_entry[index])
        fail($sformatf("channel table read %0d: %h", index, channel_rdata));
      if (cossin_rdata !== cossin_entry[255 - index])
        fail($sformatf("cos/sin table read %0d: %h", 255 - index, cossin_rdata));
      channel_ce = 1'b1;
      cossin_ce = 1'b1;
    end
    channel_ce = 1'b0;
    cossin_ce = 1'b0;
    channel_we = 1'b0;
    cossin_we = 1'b0;
  endtask

  // Clear, as the register port requests it
  task automatic clear_planes();
    int cycles;
    cycles = 0;
    clear_request = 1'b1;
    do begin
      @(negedge clock);
      cycles++;
    end while (!clear_done && cycles < 400);
    @(negedge clock);
    clear_request = 1'b0;
    if (cycles != 257)
      fail($sformatf("clear_done after %0d cycles, expected 257", cycles));
    for (int bank = 0; bank < 2; bank++)
      for (int plane = 0; plane < 3; plane++)
        for (int position = 0; position < 256; position++)
          model_plane[bank][plane][position] = 32'd0;
  endtask

  task automatic apply_reset();
    @(negedge clock);
    reset = 1'b1;
    s_axis_tvalid = 1'b0;
    input_enable = 1'b0;
    repeat (4) @(negedge clock);
    reset = 1'b0;
    model_bank = 0;
    reader_bank = 0;
    grids_expected = grids_checked;
    expected_clip.delete();
    handoff = 1'b0;
  endtask

  task automatic wait_drained();
    int cycles;
    cycles = 0;
    while ((grids_checked < grids_expected || !writer_idle) && cycles < 20000) begin
      @(negedge clock);
      cycles++;
    end
    if (cycles >= 20000)
      fail("not drained");
  endtask

  // Drops input_enable 40 cycles into the next cell
  bit disable_in_cell = 1'b0;

  initial begin
    forever begin
      @(negedge clock);
      if (disable_in_cell && ingress.cell_active) begin
        repeat (40) @(negedge clock);
        input_enable = 1'b0;
        disable_in_cell = 1'b0;
      end
    end
  end

  // Hand-computed channels
  localparam logic [31:0] CHANNEL0_SAMPLE = {16'hf830, 16'h03e8};

  task automatic check_word(input string name, input logic [31:0] actual, input logic [31:0] expected);
    if (actual !== expected)
      fail($sformatf("%s: %h, expected %h", name, actual, expected));
  endtask

  initial begin
    logic [63:0] entry;
    int          position;
    int          plane;
    bit          used [256];
    int          events_before;

    reset = 1'b1;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tuser = '0;
    s_axis_tlast = 1'b0;
    input_enable = 1'b0;
    channel_ce = 1'b0;
    channel_we = 1'b0;
    channel_addr = '0;
    channel_wdata = '0;
    cossin_ce = 1'b0;
    cossin_we = 1'b0;
    cossin_addr = '0;
    cossin_wdata = '0;
    clear_request = 1'b0;
    for (int channel = 0; channel < 192; channel++)
      stimulus_sample[channel] = 32'bx;

    // Channel table: random fields on unique positions, every plane code used
    for (int index = 0; index < 256; index++)
      used[index] = 1'b0;
    for (int index = 0; index < 256; index++) begin
      position = (index * 37 + 11) % 256;
      plane = index % 3;
      if (index % 29 == 5)
        plane = 3;
      if (index % 5 == 1)
        position = ((index - 1) * 37 + 11) % 256;
      entry = {$urandom, $urandom};
      entry[55:48] = 8'(position);
      entry[57:56] = 2'(plane);
      channel_entry[index] = entry;
    end
    for (int index = 0; index < 256; index++)
      cossin_entry[index] = $urandom;

    // Channel 0: bin 3, step 0x0100, calibration 0x4000, phase 0x4300.
    // cos 0.5, sin 0.75, gain 0.75 on (1000, -2000) gives (1500, -187).
    channel_entry[0] = {6'd0, 2'd0, 8'd200, 16'h6000, 16'h4000, 16'h0100};
    cossin_entry[8'h43] = {16'h6000, 16'h4000};
    // Channel 1: phase 0x8000, cos = sin = -1 on (-32768, 32767) saturates the
    // rotation at 32767 and gives (32766, 1) after gain 32767/32768.
    channel_entry[1] = {6'd0, 2'd1, 8'd200, 16'h7fff, 16'h8000, 16'h0000};
    cossin_entry[8'h80] = {16'h8000, 16'h8000};
    // Channel 2: bin 127 = -1, step 0x0200, calibration 0x0100, phase 0xff00.
    // cos 0.25, sin -0.5, gain -1 on (-3, 5) gives (-2, -3).
    channel_entry[2] = {6'd0, 2'd2, 8'd200, 16'h8000, 16'h0100, 16'h0200};
    cossin_entry[8'hff] = {16'hc000, 16'h2000};
    // Channel 3: plane code 3 on a position that nothing else uses, with the
    // phase of channel 1 so that the same sample clips it
    channel_entry[3] = {6'd0, 2'd3, 8'd201, 16'h7fff, 16'h8000, 16'h0000};
    for (int index = 4; index < 192; index++) begin
      if (channel_entry[index][55:48] == 8'd200 || channel_entry[index][55:48] == 8'd201)
        channel_entry[index][55:48] = 8'd202;
    end

    check_word("reference channel 0", reference_channel(CHANNEL0_SAMPLE, 7'd3, channel_entry[0]), {16'hff45, 16'h05dc});
    check_word("reference channel 1", reference_channel({16'h7fff, 16'h8000}, 7'd3, channel_entry[1]), {16'h0001, 16'h7ffe});
    check_word("reference channel 2", reference_channel({16'h0005, 16'hfffd}, 7'd127, channel_entry[2]), {16'hfffd, 16'hfffe});

    repeat (5) @(negedge clock);
    if (s_axis_tready)
      fail("tready high in reset");
    reset = 1'b0;
    repeat (5) @(negedge clock);
    if (s_axis_tready)
      fail("tready high while input is disabled");
    if (!ingress_idle || !writer_idle)
      fail("not idle after reset");

    load_tables();
    clear_planes();
    input_enable = 1'b1;

    // Fragment: first cell after reset ends on beat 30
    send_cell(30, 30, 7'd5, 0, 1'b1);
    repeat (20) @(negedge clock);
    if (fragment_events != 1 || discard_writes != 1)
      fail($sformatf("fragment: %0d events, %0d discards", fragment_events, discard_writes));
    if (bank_full != 2'b00 || !writer_idle)
      fail("fragment bank not returned to free");

    // Normal cell with the hand-computed channels 0 and 1
    stimulus_sample[0] = CHANNEL0_SAMPLE;
    stimulus_sample[1] = {16'h7fff, 16'h8000};
    send_cell(96, 96, 7'd3, 30, 1'b0);
    check_word("grid channel 0", expected_grid[grids_expected - 1][0][200], {16'hff45, 16'h05dc});
    check_word("grid channel 1", expected_grid[grids_expected - 1][1][200], {16'h0001, 16'h7ffe});

    // Short cell, tlast on beat 40, with the hand-computed channel 2 at bin -1
    stimulus_sample[2] = {16'h0005, 16'hfffd};
    send_cell(40, 40, 7'd127, 0, 1'b0);
    check_word("grid channel 2", expected_grid[grids_expected - 1][2][200], {16'hfffd, 16'hfffe});
    for (int bank_plane = 0; bank_plane < 3; bank_plane++)
      check_word("plane code 3 position", expected_grid[grids_expected - 1][bank_plane][201], 32'd0);

    // Long cell, tlast on beat 100
    send_cell(100, 100, 7'd64, 20, 1'b0);

    // Normal cells at bins 63 and 0, the second one at full rate with the latency probe
    send_cell(96, 96, 7'd63, 50, 1'b0);
    wait_drained();
    probe_armed = 1'b1;
    send_cell(96, 96, 7'd0, 0, 1'b0);
    probe_armed = 1'b0;
    if (measured_latency != 10)
      fail($sformatf("beat to plane write latency %0d cycles, expected 10", measured_latency));

    // Back-to-back cells at full rate
    reader_stall = 1'b0;
    for (int cell_number = 0; cell_number < 3; cell_number++)
      send_cell(96, 96, 7'(cell_number * 41), 0, 1'b0);
    reader_stall = 1'b1;

    // Input disabled in mid-cell: the cell is completed, including its dropped
    // beats, and no new cell starts
    disable_in_cell = 1'b1;
    send_cell(98, 98, 7'd17, 10, 1'b0);
    if (disable_in_cell || input_enable)
      fail("input was not disabled in mid-cell");
    s_axis_tvalid = 1'b1;
    repeat (400) begin
      @(negedge clock);
      if (s_axis_tready)
        fail("a new cell started while input is disabled");
    end
    s_axis_tvalid = 1'b0;
    wait_drained();
    if (!ingress_idle)
      fail("ingress not idle after the input was disabled and the grid left");
    input_enable = 1'b1;

    // Core reset in mid-cell, then the rest of the cut cell as a fragment
    send_cell(40, 0, 7'd9, 0, 1'b0);
    repeat (3) @(negedge clock);
    apply_reset();
    for (int channel = 0; channel < 192; channel++)
      stimulus_sample[channel] = 32'bx;
    clear_planes();
    input_enable = 1'b1;
    send_cell(56, 56, 7'd9, 0, 1'b1);
    send_cell(96, 96, 7'd21, 10, 1'b0);
    wait_drained();

    // After another reset a first cell of exactly 96 beats is a normal cell
    apply_reset();
    clear_planes();
    input_enable = 1'b1;
    send_cell(96, 96, 7'd100, 10, 1'b0);
    send_cell(97, 97, 7'd101, 10, 1'b0);
    wait_drained();

    // Saturation: quiet cells clip nowhere, then one clipping channel alone,
    // the same sample on plane code 3 and in a short cell
    events_before = saturation_events;
    quiet_stimulus();
    send_cell(96, 96, 7'd44, 10, 1'b0);
    quiet_stimulus();
    stimulus_sample[1] = {16'h7fff, 16'h8000};
    send_cell(96, 96, 7'd45, 10, 1'b0);
    quiet_stimulus();
    stimulus_sample[3] = {16'h7fff, 16'h8000};
    send_cell(96, 96, 7'd46, 0, 1'b0);
    quiet_stimulus();
    stimulus_sample[1] = {16'h7fff, 16'h8000};
    send_cell(40, 40, 7'd47, 0, 1'b0);
    wait_drained();
    if (saturation_events - events_before != 2)
      fail($sformatf("%0d saturation events from the quiet cells, expected 2", saturation_events - events_before));

    // The same clip in a fragment, then in a full first cell
    events_before = saturation_events;
    apply_reset();
    clear_planes();
    input_enable = 1'b1;
    quiet_stimulus();
    stimulus_sample[1] = {16'h7fff, 16'h8000};
    send_cell(30, 30, 7'd48, 0, 1'b1);
    repeat (40) @(negedge clock);
    if (saturation_events != events_before)
      fail("saturation_event for a discarded fragment");

    apply_reset();
    clear_planes();
    input_enable = 1'b1;
    quiet_stimulus();
    stimulus_sample[1] = {16'h7fff, 16'h8000};
    send_cell(96, 96, 7'd48, 0, 1'b0);
    wait_drained();
    if (saturation_events != clip_cells || saturation_events < 4)
      fail($sformatf("%0d saturation events for %0d cells that clipped", saturation_events, clip_cells));

    if (short_events != 2)
      fail($sformatf("%0d short cell events, expected 2", short_events));
    if (long_events != 3)
      fail($sformatf("%0d long cell events, expected 3", long_events));
    if (fragment_events != 3)
      fail($sformatf("%0d fragment events, expected 3", fragment_events));
    if (grids_checked != 17)
      fail($sformatf("%0d grids checked, expected 17", grids_checked));

    $display("write side: %0d beats accepted, %0d grids checked, latency %0d cycles", transfer_count, grids_checked, measured_latency);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #2000000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
