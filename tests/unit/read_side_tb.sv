// Unit testbench of the grid reader, predictor, window and output packer
`timescale 1ns/1ps

module read_side_tb;
  import vaa_pkg::*;

  localparam int SLOTS = 4 * WINDOW_COLUMNS;
  localparam int SLOT_BITS = (SLOTS > 64) ? 7 : 6;

  logic clock = 1'b0;
  always #0.5 clock = ~clock;

  logic reset;
  logic scan_en = 1'b0;

  // Bench side of the grid writer interface
  logic [1:0]        bank_full;
  logic              read_valid;
  logic              read_bank;
  logic [7:0]        read_address;
  logic              bank_release;
  logic [5:0][31:0]  plane_rdata;

  // Register port side
  logic [6:0]        gap_count;
  logic              gap_ce;
  logic              gap_we;
  logic [5:0]        gap_addr;
  logic [127:0]      gap_wdata;
  logic [127:0]      gap_rdata;

  // Read side nets
  logic                          predictor_ready;
  logic                          beat_credit;
  logic                          beat_reserve;
  logic                          sum_valid;
  logic [31:0]                   sum_data;
  logic                          sum_clip;
  logic                          fill_saturated;
  logic                          predict_saturated;
  logic                          fill_enable;
  logic [SLOT_BITS-1:0]          fill_slot;
  logic [31:0]                   fill_data;
  logic                          predict_enable;
  logic [SLOT_BITS-1:0]          predict_slot;
  logic [31:0]                   predict_data;
  logic [3:0][SLOT_BITS-1:0]     tap_slot;
  logic [3:0][31:0]              tap_data;
  logic [SLOT_BITS-1:0]          drain_slot;
  logic [31:0]                   drain_data;
  logic                          drain_valid;
  logic [7:0]                    drain_position;
  logic                          reader_idle;
  logic                          predictor_idle;
  logic                          packer_idle;

  logic [63:0]                   m_axis_tdata;
  logic                          m_axis_tlast;
  logic                          m_axis_tvalid;
  logic                          m_axis_tready;

  vaa_grid_reader reader (
    .clock          (clock),
    .reset          (reset),
    .scan_en        (scan_en),
    .bank_full      (bank_full),
    .read_valid     (read_valid),
    .read_bank      (read_bank),
    .read_address   (read_address),
    .bank_release   (bank_release),
    .plane_rdata    (plane_rdata),
    .predictor_ready(predictor_ready),
    .beat_credit    (beat_credit),
    .beat_reserve   (beat_reserve),
    .sum_valid      (sum_valid),
    .sum_data       (sum_data),
    .sum_clip       (sum_clip),
    .reader_idle    (reader_idle)
  );

  vaa_predictor predictor (
    .clock          (clock),
    .reset          (reset),
    .scan_en        (scan_en),
    .gap_count      (gap_count),
    .gap_ce         (gap_ce),
    .gap_we         (gap_we),
    .gap_addr       (gap_addr),
    .gap_wdata      (gap_wdata),
    .gap_rdata      (gap_rdata),
    .sum_valid      (sum_valid),
    .sum_data       (sum_data),
    .sum_clip       (sum_clip),
    .predictor_ready(predictor_ready),
    .fill_enable    (fill_enable),
    .fill_slot      (fill_slot),
    .fill_data      (fill_data),
    .predict_enable (predict_enable),
    .predict_slot   (predict_slot),
    .predict_data   (predict_data),
    .tap_slot       (tap_slot),
    .tap_data       (tap_data),
    .drain_slot     (drain_slot),
    .drain_valid    (drain_valid),
    .drain_position (drain_position),
    .fill_saturated (fill_saturated),
    .predict_saturated(predict_saturated),
    .predictor_idle (predictor_idle)
  );

  vaa_window window (
    .clock         (clock),
    .scan_en       (scan_en),
    .fill_enable   (fill_enable),
    .fill_slot     (fill_slot),
    .fill_data     (fill_data),
    .predict_enable(predict_enable),
    .predict_slot  (predict_slot),
    .predict_data  (predict_data),
    .tap_slot      (tap_slot),
    .tap_data      (tap_data),
    .drain_slot    (drain_slot),
    .drain_data    (drain_data)
  );

  vaa_output_packer packer (
    .clock         (clock),
    .reset         (reset),
    .scan_en       (scan_en),
    .beat_reserve  (beat_reserve),
    .beat_credit   (beat_credit),
    .drain_valid   (drain_valid),
    .drain_position(drain_position),
    .drain_data    (drain_data),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .packer_idle   (packer_idle)
  );

  int errors = 0;
  longint cycle = 0;

  always @(posedge clock)
    cycle <= cycle + 1;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL at cycle %0d: %s", cycle, message);
    if (errors > 20)
      $fatal(1, "too many errors");
  endtask

  // Gap table image and entry encoding
  logic [127:0] table_image [64];
  int           gap_count_value;

  function automatic logic [28:0] make_tap(input int distance, input int coefficient_real, input int coefficient_imag);
    logic [28:0] tap;
    tap[10:0] = 11'(coefficient_real);
    tap[21:11] = 11'(coefficient_imag);
    tap[28:22] = 7'(distance);
    return tap;
  endfunction

  function automatic logic [127:0] make_entry(input int position, input logic [28:0] tap0, input logic [28:0] tap1,
                                              input logic [28:0] tap2, input logic [28:0] tap3);
    return {4'ha, 8'(position), tap3, tap2, tap1, tap0};
  endfunction

  // Reference arithmetic
  function automatic logic [15:0] saturate16(input longint value);
    if (value > 32767)
      return 16'h7fff;
    if (value < -32768)
      return 16'h8000;
    return 16'(value);
  endfunction

  function automatic logic [15:0] round_saturate9(input longint value);
    return saturate16((value + 256) >>> 9);
  endfunction

  function automatic bit outside16(input longint value);
    return (value > 32767) || (value < -32768);
  endfunction

  // Reference model of one cell
  logic [31:0]  plane_word [2][3][256];
  logic [31:0]  cell_sum [256];
  logic [31:0]  cell_value [256];
  bit           cell_sum_clip [256];
  bit           cell_predict_clip [256];
  bit           cell_gap [256];
  int           cell_entry [256];

  task automatic compute_cell(input int bank);
    int index;
    for (int position = 0; position < 256; position++) begin
      longint real_sum;
      longint imag_sum;
      real_sum = 0;
      imag_sum = 0;
      for (int plane = 0; plane < 3; plane++) begin
        real_sum += longint'($signed(plane_word[bank][plane][position][15:0]));
        imag_sum += longint'($signed(plane_word[bank][plane][position][31:16]));
      end
      cell_sum[position] = {saturate16(imag_sum), saturate16(real_sum)};
      cell_sum_clip[position] = outside16(real_sum) || outside16(imag_sum);
      cell_predict_clip[position] = 1'b0;
    end
    index = 0;
    for (int position = 0; position < 256; position++) begin
      cell_gap[position] = 0;
      if ((index < gap_count_value) && (int'(table_image[index][123:116]) == position)) begin
        cell_gap[position] = 1;
        cell_entry[position] = index;
        index++;
      end
    end
    for (int position = 0; position < 256; position++) begin
      if (!cell_gap[position])
        cell_value[position] = cell_sum[position];
      else begin
        longint real_total;
        longint imag_total;
        real_total = 0;
        imag_total = 0;
        for (int tap = 0; tap < 4; tap++) begin
          logic [28:0] field;
          int distance;
          int source;
          longint coefficient_real;
          longint coefficient_imag;
          longint tap_real;
          longint tap_imag;
          field = table_image[cell_entry[position]][29 * tap +: 29];
          distance = int'(field[28:22]);
          coefficient_real = longint'($signed(field[10:0]));
          coefficient_imag = longint'($signed(field[21:11]));
          source = position - distance;
          tap_real = 0;
          tap_imag = 0;
          if ((distance != 0) && (distance <= SLOTS - 1) && (source >= 0)) begin
            if (!((distance <= 3) && cell_gap[source])) begin
              tap_real = longint'($signed(cell_value[source][15:0]));
              tap_imag = longint'($signed(cell_value[source][31:16]));
            end
          end
          real_total += coefficient_real * tap_real - coefficient_imag * tap_imag;
          imag_total += coefficient_real * tap_imag + coefficient_imag * tap_real;
        end
        cell_value[position] = {round_saturate9(imag_total), round_saturate9(real_total)};
        cell_predict_clip[position] = outside16((real_total + 256) >>> 9) || outside16((imag_total + 256) >>> 9);
      end
    end
  endtask

  // Expected stream and per-position records for the loop monitor
  logic [64:0]  expected_beats [$];
  logic [31:0]  expected_values [$];
  logic [31:0]  expected_sums [$];
  bit           expected_sum_clips [$];
  bit           expected_predict_clips [$];
  bit           expected_gaps [$];
  logic [127:0] expected_entries [$];
  int           gaps_expected = 0;

  task automatic push_expected();
    for (int beat = 0; beat < 128; beat++)
      expected_beats.push_back({beat == 127, cell_value[2 * beat + 1], cell_value[2 * beat]});
    for (int position = 0; position < 256; position++) begin
      expected_values.push_back(cell_value[position]);
      expected_sums.push_back(cell_sum[position]);
      expected_sum_clips.push_back(cell_sum_clip[position]);
      expected_predict_clips.push_back(cell_predict_clip[position]);
      expected_gaps.push_back(cell_gap[position]);
      expected_entries.push_back(cell_gap[position] ? table_image[cell_entry[position]] : 128'd0);
      if (cell_gap[position])
        gaps_expected++;
    end
  endtask

  // Bank model of the grid writer: free, full, reading, taken in turn
  localparam int BANK_FREE = 0;
  localparam int BANK_FULL = 1;
  localparam int BANK_READING = 2;

  int bank_state [2];
  int fill_bank;
  int cells_to_load = 0;
  int cells_loaded = 0;
  bit fill_holdoff = 0;

  task automatic load_cell(input int bank);
    for (int position = 0; position < 256; position++) begin
      for (int plane = 0; plane < 3; plane++) begin
        logic [15:0] real_part;
        logic [15:0] imag_part;
        real_part = 16'($signed($urandom_range(24000)) - 12000);
        imag_part = 16'($signed($urandom_range(24000)) - 12000);
        if ((position == 0) || ((position >= 146) && (position <= 150))) begin
          real_part = 16'h7fff;
          imag_part = 16'h7fff;
        end
        if ((position == 160) || (position == 161)) begin
          real_part = 16'h8000;
          imag_part = 16'h8123;
        end
        if ((position == 162) && (plane != 0)) begin
          real_part = 16'h5000;
          imag_part = 16'hb000;
        end
        plane_word[bank][plane][position] = {imag_part, real_part};
      end
    end
    compute_cell(bank);
    push_expected();
  endtask

  always @(posedge clock) begin
    if (reset) begin
      bank_state[0] <= BANK_FREE;
      bank_state[1] <= BANK_FREE;
      fill_bank <= 0;
    end
    else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (bank_release && (int'(read_bank) == bank))
          bank_state[bank] <= BANK_FREE;
        else if (read_valid && (int'(read_bank) == bank) && (bank_state[bank] == BANK_FULL))
          bank_state[bank] <= BANK_READING;
      end
      if (!fill_holdoff && (cells_loaded < cells_to_load) && (bank_state[fill_bank] == BANK_FREE)) begin
        load_cell(fill_bank);
        bank_state[fill_bank] <= BANK_FULL;
        fill_bank <= 1 - fill_bank;
        cells_loaded <= cells_loaded + 1;
      end
    end
  end

  always_comb begin
    bank_full[0] = (bank_state[0] == BANK_FULL);
    bank_full[1] = (bank_state[1] == BANK_FULL);
  end

  // Plane read ports: the word of a read appears in the next cycle
  always @(posedge clock) begin
    if (read_valid) begin
      if (bank_state[read_bank] == BANK_FREE)
        fail("read of a free bank");
      for (int plane = 0; plane < 3; plane++)
        plane_rdata[3 * read_bank + plane] <= plane_word[read_bank][plane][read_address];
    end
  end

  // Read order: 256 consecutive addresses per bank, banks in turn
  int expected_address = 0;
  int expected_bank = 0;

  always @(posedge clock) begin
    if (reset) begin
      expected_address <= 0;
      expected_bank <= 0;
    end
    else if (read_valid) begin
      if ((int'(read_address) != expected_address) || (int'(read_bank) != expected_bank))
        fail($sformatf("read bank %0d address %0d, expected bank %0d address %0d", read_bank, read_address, expected_bank, expected_address));
      if (bank_release != (read_address == 8'd255))
        fail("bank_release not with the last read");
      if (beat_reserve != !read_address[0])
        fail("beat_reserve not with an even read");
      if (!read_address[0] && !beat_credit)
        fail("even read without a beat credit");
      expected_address <= (expected_address + 1) % 256;
      if (expected_address == 255)
        expected_bank <= 1 - expected_bank;
    end
  end

  // Loop monitor: tap read of a gap, the values read, and its window write
  int           monitor_position = 0;
  logic [31:0]  monitor_value [256];
  logic [31:0]  monitor_sum [256];
  bit           monitor_sum_clip [256];
  bit           monitor_predict_clip [256];
  bit           monitor_gap [256];
  logic [127:0] monitor_entry [256];

  int           read_position [$];
  longint       read_arrival [$];
  logic [31:0]  read_expected [$];
  int           write_position [$];
  longint       write_read_cycle [$];
  logic [31:0]  write_expected [$];
  bit           write_clip [$];
  bit           fill_clip_expected = 1'b0;
  int           fill_clips = 0;
  int           gap_sum_clips = 0;
  int           predict_clips = 0;
  int           loop_max = 0;
  int           loops_measured = 0;
  int           predictions_seen = 0;
  int           distance4_taps_on_gaps = 0;

  function automatic bit tap_valid(input logic [127:0] entry, input int tap, input int position);
    int distance;
    distance = int'(entry[29 * tap + 22 +: 7]);
    return (distance != 0) && (distance <= SLOTS - 1) && (position - distance >= 0);
  endfunction

  always @(posedge clock) begin
    if (reset) begin
      monitor_position <= 0;
      read_position.delete();
      read_arrival.delete();
      read_expected.delete();
      write_position.delete();
      write_read_cycle.delete();
      write_expected.delete();
      write_clip.delete();
      fill_clip_expected = 1'b0;
    end
    else begin
      // Tap read of the oldest gap that has not been read yet
      if (read_position.size() > 0) begin
        int position;
        bit any_valid;
        bit slots_match;
        logic [127:0] entry;
        position = read_position[0];
        entry = monitor_entry[position];
        any_valid = 0;
        slots_match = 1;
        for (int tap = 0; tap < 4; tap++) begin
          if (tap_valid(entry, tap, position)) begin
            any_valid = 1;
            if (int'(tap_slot[tap]) != (position - int'(entry[29 * tap + 22 +: 7])) % SLOTS)
              slots_match = 0;
          end
        end
        if (cycle > read_arrival[0] && (slots_match || !any_valid)) begin
          for (int tap = 0; tap < 4; tap++) begin
            int distance;
            int source;
            distance = int'(entry[29 * tap + 22 +: 7]);
            source = position - distance;
            if (tap_valid(entry, tap, position) && !((distance <= 3) && monitor_gap[source])) begin
              if (tap_data[tap] !== monitor_value[source])
                fail($sformatf("gap %0d tap %0d (distance %0d) read %h, expected %h", position, tap, distance, tap_data[tap], monitor_value[source]));
              if ((distance >= 4) && monitor_gap[source])
                distance4_taps_on_gaps++;
            end
          end
          write_position.push_back(position);
          write_read_cycle.push_back(any_valid ? cycle : -1);
          write_expected.push_back(read_expected[0]);
          write_clip.push_back(monitor_predict_clip[position]);
          void'(read_position.pop_front());
          void'(read_arrival.pop_front());
          void'(read_expected.pop_front());
        end
        else if (cycle > read_arrival[0] + 4)
          fail($sformatf("gap %0d taps not presented", position));
      end

      // A prediction that clips counts, and only as it is written
      if (!predict_enable && predict_saturated !== 1'b0)
        fail("predict_saturated without a prediction write");

      // A plane sum that clips counts in the next cycle unless its position is a gap
      if (fill_saturated !== fill_clip_expected)
        fail($sformatf("fill_saturated is %b, expected %b", fill_saturated, fill_clip_expected));
      fill_clip_expected = 1'b0;

      // Window write of a prediction
      if (predict_enable) begin
        if (write_position.size() == 0)
          fail("prediction write with no gap pending");
        else begin
          int position;
          longint read_cycle;
          position = write_position.pop_front();
          read_cycle = write_read_cycle.pop_front();
          if (int'(predict_slot) != position % SLOTS)
            fail($sformatf("gap %0d written to slot %0d", position, predict_slot));
          if (predict_data !== write_expected.pop_front())
            fail($sformatf("gap %0d predicted %h", position, predict_data));
          if (predict_saturated !== write_clip[0])
            fail($sformatf("gap %0d: predict_saturated is %b, expected %b", position, predict_saturated, write_clip[0]));
          if (write_clip.pop_front())
            predict_clips++;
          if (read_cycle >= 0) begin
            int loop;
            loop = int'(cycle - read_cycle) + 1;
            loops_measured++;
            if (loop > loop_max)
              loop_max = loop;
            if (loop > 4)
              fail($sformatf("gap %0d loop of %0d cycles", position, loop));
          end
          predictions_seen++;
        end
      end

      // Position arrival at the predictor
      if (sum_valid) begin
        if (monitor_position == 0) begin
          for (int position = 0; position < 256; position++) begin
            monitor_value[position] = expected_values.pop_front();
            monitor_sum[position] = expected_sums.pop_front();
            monitor_sum_clip[position] = expected_sum_clips.pop_front();
            monitor_predict_clip[position] = expected_predict_clips.pop_front();
            monitor_gap[position] = expected_gaps.pop_front();
            monitor_entry[position] = expected_entries.pop_front();
          end
        end
        if (sum_data !== monitor_sum[monitor_position])
          fail($sformatf("plane sum at %0d is %h, expected %h", monitor_position, sum_data, monitor_sum[monitor_position]));
        if (sum_clip !== monitor_sum_clip[monitor_position])
          fail($sformatf("sum_clip at %0d is %b, expected %b", monitor_position, sum_clip, monitor_sum_clip[monitor_position]));
        fill_clip_expected = monitor_sum_clip[monitor_position] && !monitor_gap[monitor_position];
        if (fill_clip_expected)
          fill_clips++;
        if (monitor_sum_clip[monitor_position] && monitor_gap[monitor_position])
          gap_sum_clips++;
        if (monitor_gap[monitor_position]) begin
          read_position.push_back(monitor_position);
          read_arrival.push_back(cycle);
          read_expected.push_back(monitor_value[monitor_position]);
        end
        monitor_position <= (monitor_position + 1) % 256;
      end
    end
  end

  // Output checker
  int     beats_checked = 0;
  int     grids_checked = 0;
  longint last_beat_cycle = -1;
  longint last_tlast_cycle = -1;
  bit     measure_rate = 0;
  int     rate_faults = 0;
  int     cell_periods = 0;

  bit reset_seen = 0;

  always @(posedge clock) begin
    if (reset)
      reset_seen <= 1;
    if (reset_seen && ((^{m_axis_tvalid, m_axis_tlast, read_valid, bank_release, beat_reserve, reader_idle, predictor_idle, packer_idle, predictor_ready}) === 1'bx))
      fail($sformatf("control output unknown after reset: %b", {m_axis_tvalid, m_axis_tlast, read_valid, bank_release, beat_reserve, reader_idle, predictor_idle, packer_idle, predictor_ready}));
    if (reset && m_axis_tvalid)
      fail("m_axis_tvalid high during reset");
    if (m_axis_tvalid && m_axis_tready) begin
      if (expected_beats.size() == 0)
        fail("unexpected output beat");
      else begin
        logic [64:0] expected;
        expected = expected_beats.pop_front();
        if ({m_axis_tlast, m_axis_tdata} !== expected)
          fail($sformatf("beat %0d is %b %h, expected %b %h", beats_checked % 128, m_axis_tlast, m_axis_tdata, expected[64], expected[63:0]));
      end
      if (measure_rate && (last_beat_cycle >= 0) && (cycle - last_beat_cycle != 2))
        rate_faults++;
      if (m_axis_tlast) begin
        if (measure_rate && (last_tlast_cycle >= 0)) begin
          cell_periods++;
          if (cycle - last_tlast_cycle != 256)
            fail($sformatf("cell period of %0d cycles", cycle - last_tlast_cycle));
        end
        last_tlast_cycle = cycle;
        grids_checked++;
      end
      last_beat_cycle = cycle;
      beats_checked++;
    end
  end

  // Reader stalls while a full-rate run is measured
  bit     count_stalls = 0;
  int     reader_stalls = 0;
  int     releases = 0;

  always @(posedge clock) begin
    if (count_stalls && !read_valid)
      reader_stalls++;
    if (bank_release)
      releases++;
  end

  // Output ready
  int ready_percent = 100;

  always @(negedge clock)
    m_axis_tready <= ($urandom_range(99) < ready_percent);

  // Register port accesses to the gap table
  task automatic write_entry(input int index, input logic [127:0] value);
    @(negedge clock);
    gap_ce = 1'b1;
    gap_we = 1'b1;
    gap_addr = 6'(index);
    gap_wdata = value;
    @(negedge clock);
    gap_ce = 1'b0;
    gap_we = 1'b0;
    table_image[index] = value;
  endtask

  task automatic check_entry(input int index);
    @(negedge clock);
    gap_ce = 1'b1;
    gap_we = 1'b0;
    gap_addr = 6'(index);
    @(negedge clock);
    gap_ce = 1'b0;
    if (gap_rdata !== table_image[index])
      fail($sformatf("gap entry %0d reads %h", index, gap_rdata));
  endtask

  task automatic wait_idle();
    int quiet;
    quiet = 0;
    while (quiet < 4) begin
      @(negedge clock);
      if (reader_idle && predictor_idle && packer_idle && !m_axis_tvalid && (expected_beats.size() == 0) && (cells_loaded == cells_to_load))
        quiet++;
      else
        quiet = 0;
    end
  endtask

  // First table: consecutive gaps, taps on gaps at distances 1 to 4, taps
  // before position 0, distances 0, 63 and 127, saturation, gaps at the end of
  // the cell, then an out-of-order entry that ends the list
  task automatic program_first_table();
    int count;
    count = 0;
    write_entry(count++, make_entry(0, make_tap(1, 300, -200), make_tap(2, 511, 5), make_tap(0, 700, 1), make_tap(127, -1024, 1023)));
    write_entry(count++, make_entry(1, make_tap(1, 400, 0), make_tap(2, 100, 100), make_tap(3, -50, 60), make_tap(0, 1, 1)));
    write_entry(count++, make_entry(5, make_tap(1, 256, 0), make_tap(2, 128, -64), make_tap(3, -300, 20), make_tap(4, 512, 512)));
    write_entry(count++, make_entry(8, make_tap(1, 200, 10), make_tap(4, -100, 250), make_tap(5, 60, -70), make_tap(8, 30, 40)));
    write_entry(count++, make_entry(9, make_tap(1, 900, 0), make_tap(2, 300, 300), make_tap(4, 250, -250), make_tap(9, 128, 0)));
    write_entry(count++, make_entry(10, make_tap(1, 500, 1), make_tap(2, 500, 2), make_tap(3, 200, -100), make_tap(5, 400, 300)));
    write_entry(count++, make_entry(14, make_tap(4, 700, -300), make_tap(5, 300, 200), make_tap(6, -400, 100), make_tap(1, 50, 50)));
    write_entry(count++, make_entry(16, make_tap(2, 1000, 1000), make_tap(3, 90, -90), make_tap(8, 256, 256), make_tap(16, -256, 12)));
    write_entry(count++, make_entry(20, make_tap(4, 600, 100), make_tap(63, 500, 500), make_tap(12, -200, 300), make_tap(2, 111, -111)));
    write_entry(count++, make_entry(24, make_tap(4, 520, -10), make_tap(8, -300, 40), make_tap(3, 20, 30), make_tap(1, 100, 0)));
    write_entry(count++, make_entry(100, make_tap(63, 300, -400), make_tap(48, 200, 100), make_tap(64, 900, 900), make_tap(4, 100, 100)));
    write_entry(count++, make_entry(104, make_tap(4, 800, 0), make_tap(8, 100, -100), make_tap(60, 50, 250), make_tap(3, -128, 64)));
    write_entry(count++, make_entry(150, make_tap(1, 1023, 1023), make_tap(2, 1023, 0), make_tap(3, 1023, 0), make_tap(4, 1023, 0)));
    write_entry(count++, make_entry(151, make_tap(2, -1024, 0), make_tap(3, -1024, 0), make_tap(4, -1024, 0), make_tap(5, -1024, 0)));
    write_entry(count++, make_entry(163, make_tap(1, 1023, -1024), make_tap(3, 1023, 1023), make_tap(2, -1024, -1024), make_tap(13, 1023, 0)));
    write_entry(count++, make_entry(253, make_tap(1, 300, 300), make_tap(4, 200, 0), make_tap(5, 0, 300), make_tap(62, 77, 88)));
    write_entry(count++, make_entry(254, make_tap(1, 300, 300), make_tap(4, 200, 0), make_tap(5, 0, 300), make_tap(63, 77, 88)));
    write_entry(count++, make_entry(255, make_tap(1, 300, 300), make_tap(2, 200, 0), make_tap(4, 0, 300), make_tap(63, 77, 88)));
    write_entry(count++, make_entry(7, make_tap(1, 300, 300), make_tap(2, 200, 0), make_tap(4, 0, 300), make_tap(63, 77, 88)));
    write_entry(count++, make_entry(200, make_tap(1, 300, 300), make_tap(2, 200, 0), make_tap(4, 0, 300), make_tap(63, 77, 88)));
    gap_count = 7'(count);
    gap_count_value = count;
    check_entry(5);
    check_entry(count - 1);
  endtask

  // Second table: 64 gaps at positions 0 to 31 and 224 to 255, so that 64
  // consecutive positions across a cell boundary are all gaps
  task automatic program_full_table();
    for (int index = 0; index < 64; index++) begin
      logic [28:0] tap [4];
      int position;
      position = (index < 32) ? index : index + 192;
      for (int tap_index = 0; tap_index < 4; tap_index++) begin
        int distance;
        distance = (tap_index == 0) ? 4 : int'($urandom_range(70));
        if ($urandom_range(9) == 0)
          distance = 127;
        tap[tap_index] = make_tap(distance, int'($urandom_range(2047)) - 1024, int'($urandom_range(2047)) - 1024);
      end
      write_entry(index, make_entry(position, tap[0], tap[1], tap[2], tap[3]));
    end
    gap_count = 7'd64;
    gap_count_value = 64;
  endtask

  int run_releases;
  longint first_read_cycle;
  longint first_beat_cycle = -1;

  always @(posedge clock) begin
    if (measure_rate && m_axis_tvalid && m_axis_tready && (first_beat_cycle < 0))
      first_beat_cycle = cycle;
  end

  initial begin
    reset = 1'b1;
    gap_ce = 1'b0;
    gap_we = 1'b0;
    gap_addr = '0;
    gap_wdata = '0;
    gap_count = '0;
    gap_count_value = 0;
    repeat (4) @(negedge clock);
    reset = 1'b0;

    // Run 1: first table, random output ready
    program_first_table();
    ready_percent = 55;
    cells_to_load = 4;
    wait_idle();
    $display("run 1: %0d grids, random m_axis_tready", grids_checked);

    // Run 2: a cell is offered right after the table write, then full rate
    ready_percent = 100;
    fill_holdoff = 1;
    program_full_table();
    cells_to_load = cells_loaded + 5;
    fill_holdoff = 0;
    run_releases = releases;
    @(posedge read_valid);
    first_read_cycle = cycle;
    @(negedge clock);
    count_stalls = 1;
    measure_rate = 1;
    last_beat_cycle = -1;
    last_tlast_cycle = -1;
    wait (releases == run_releases + 5);
    count_stalls = 0;
    wait_idle();
    measure_rate = 0;
    if (reader_stalls != 0)
      fail($sformatf("reader waited %0d cycles at full rate", reader_stalls));
    if (rate_faults != 0)
      fail($sformatf("%0d beats not two cycles apart at full rate", rate_faults));
    $display("run 2: %0d grids, %0d cell periods of 256 cycles, reader stalls %0d, read issue to first beat %0d cycles",
             grids_checked, cell_periods, reader_stalls, first_beat_cycle - first_read_cycle);

    // Run 3: three gaps, a core reset in mid-traffic, then two more cells
    gap_count = 7'd3;
    gap_count_value = 3;
    ready_percent = 70;
    cells_to_load = cells_loaded + 2;
    wait (beats_checked >= 128 * 9 + 50);
    @(negedge clock);
    reset = 1'b1;
    repeat (4) @(negedge clock);
    expected_beats.delete();
    expected_values.delete();
    expected_sums.delete();
    expected_sum_clips.delete();
    expected_predict_clips.delete();
    expected_gaps.delete();
    expected_entries.delete();
    cells_to_load = cells_loaded;
    reset = 1'b0;
    @(negedge clock);
    if (!(reader_idle && predictor_idle && packer_idle))
      fail("read side not idle after reset");
    cells_to_load = cells_loaded + 2;
    wait_idle();
    $display("run 3: %0d grids after a reset in mid-traffic", grids_checked);

    // Run 4: no gaps
    gap_count = 7'd0;
    gap_count_value = 0;
    cells_to_load = cells_loaded + 1;
    wait_idle();
    $display("run 4: %0d grids with no gaps", grids_checked);

    if (predictions_seen < 60 || distance4_taps_on_gaps < 10 || loops_measured < 60)
      fail($sformatf("coverage too low: %0d predictions, %0d distance-4 taps on gaps", predictions_seen, distance4_taps_on_gaps));
    if (fill_clips == 0 || gap_sum_clips == 0 || predict_clips == 0 || predict_clips == predictions_seen)
      fail($sformatf("saturation coverage too low: %0d plane sums, %0d plane sums at gaps and %0d of %0d predictions clip",
                     fill_clips, gap_sum_clips, predict_clips, predictions_seen));
    $display("read_side_tb: %0d plane sums clip and count, %0d clip at gaps, %0d of %0d predictions clip",
             fill_clips, gap_sum_clips, predict_clips, predictions_seen);
    $display("read_side_tb: %0d beats and %0d grids checked, %0d predictions, %0d taps of distance 4 or more on gaps",
             beats_checked, grids_checked, predictions_seen, distance4_taps_on_gaps);
    $display("read_side_tb: loop from tap read to window write at most %0d cycles (%0d measured)", loop_max, loops_measured);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #200000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
