--- a/tests/unit/read_side_tb.sv
+++ b/tests/unit/read_side_tb.sv
@@ -35,6 +35,9 @@
   logic                          beat_reserve;
   logic                          sum_valid;
   logic [31:0]                   sum_data;
+  logic                          sum_clip;
+  logic                          fill_saturated;
+  logic                          predict_saturated;
   logic                          fill_enable;
   logic [SLOT_BITS-1:0]          fill_slot;
   logic [31:0]                   fill_data;
@@ -71,6 +74,7 @@
     .beat_reserve   (beat_reserve),
     .sum_valid      (sum_valid),
     .sum_data       (sum_data),
+    .sum_clip       (sum_clip),
     .reader_idle    (reader_idle)
   );
 
@@ -86,6 +90,7 @@
     .gap_rdata      (gap_rdata),
     .sum_valid      (sum_valid),
     .sum_data       (sum_data),
+    .sum_clip       (sum_clip),
     .predictor_ready(predictor_ready),
     .fill_enable    (fill_enable),
     .fill_slot      (fill_slot),
@@ -98,6 +103,8 @@
     .drain_slot     (drain_slot),
     .drain_valid    (drain_valid),
     .drain_position (drain_position),
+    .fill_saturated (fill_saturated),
+    .predict_saturated(predict_saturated),
     .predictor_idle (predictor_idle)
   );
 
@@ -175,10 +182,16 @@
     return saturate16((value + 256) >>> 9);
   endfunction
 
+  function automatic bit outside16(input longint value);
+    return (value > 32767) || (value < -32768);
+  endfunction
+
   // Reference model of one cell
   logic [31:0]  plane_word [2][3][256];
   logic [31:0]  cell_sum [256];
   logic [31:0]  cell_value [256];
+  bit           cell_sum_clip [256];
+  bit           cell_predict_clip [256];
   bit           cell_gap [256];
   int           cell_entry [256];
 
@@ -194,6 +207,8 @@
         imag_sum += longint'($signed(plane_word[bank][plane][position][31:16]));
       end
       cell_sum[position] = {saturate16(imag_sum), saturate16(real_sum)};
+      cell_sum_clip[position] = outside16(real_sum) || outside16(imag_sum);
+      cell_predict_clip[position] = 1'b0;
     end
     index = 0;
     for (int position = 0; position < 256; position++) begin
@@ -237,6 +252,7 @@
           imag_total += coefficient_real * tap_imag + coefficient_imag * tap_real;
         end
         cell_value[position] = {round_saturate9(imag_total), round_saturate9(real_total)};
+        cell_predict_clip[position] = outside16((real_total + 256) >>> 9) || outside16((imag_total + 256) >>> 9);
       end
     end
   endtask
@@ -245,6 +261,8 @@
   logic [64:0]  expected_beats [$];
   logic [31:0]  expected_values [$];
   logic [31:0]  expected_sums [$];
+  bit           expected_sum_clips [$];
+  bit           expected_predict_clips [$];
   bit           expected_gaps [$];
   logic [127:0] expected_entries [$];
   int           gaps_expected = 0;
@@ -255,6 +273,8 @@
     for (int position = 0; position < 256; position++) begin
       expected_values.push_back(cell_value[position]);
       expected_sums.push_back(cell_sum[position]);
+      expected_sum_clips.push_back(cell_sum_clip[position]);
+      expected_predict_clips.push_back(cell_predict_clip[position]);
       expected_gaps.push_back(cell_gap[position]);
       expected_entries.push_back(cell_gap[position] ? table_image[cell_entry[position]] : 128'd0);
       if (cell_gap[position])
@@ -280,7 +300,7 @@
         logic [15:0] imag_part;
         real_part = 16'($signed($urandom_range(24000)) - 12000);
         imag_part = 16'($signed($urandom_range(24000)) - 12000);
-        if ((position >= 146) && (position <= 149)) begin
+        if ((position == 0) || ((position >= 146) && (position <= 150))) begin
           real_part = 16'h7fff;
           imag_part = 16'h7fff;
         end
@@ -364,6 +384,8 @@
   int           monitor_position = 0;
   logic [31:0]  monitor_value [256];
   logic [31:0]  monitor_sum [256];
+  bit           monitor_sum_clip [256];
+  bit           monitor_predict_clip [256];
   bit           monitor_gap [256];
   logic [127:0] monitor_entry [256];
 
@@ -373,6 +395,11 @@
   int           write_position [$];
   longint       write_read_cycle [$];
   logic [31:0]  write_expected [$];
+  bit           write_clip [$];
+  bit           fill_clip_expected = 1'b0;
+  int           fill_clips = 0;
+  int           gap_sum_clips = 0;
+  int           predict_clips = 0;
   int           loop_max = 0;
   int           loops_measured = 0;
   int           predictions_seen = 0;
@@ -393,6 +420,8 @@
       write_position.delete();
       write_read_cycle.delete();
       write_expected.delete();
+      write_clip.delete();
+      fill_clip_expected = 1'b0;
     end
     else begin
       // Tap read of the oldest gap that has not been read yet
@@ -428,6 +457,7 @@
           write_position.push_back(position);
           write_read_cycle.push_back(any_valid ? cycle : -1);
           write_expected.push_back(read_expected[0]);
+          write_clip.push_back(monitor_predict_clip[position]);
           void'(read_position.pop_front());
           void'(read_arrival.pop_front());
           void'(read_expected.pop_front());
@@ -436,6 +466,15 @@
           fail($sformatf("gap %0d taps not presented", position));
       end
 
+      // A prediction that clips counts, and only as it is written
+      if (!predict_enable && predict_saturated !== 1'b0)
+        fail("predict_saturated without a prediction write");
+
+      // A plane sum that clips counts in the next cycle unless its position is a gap
+      if (fill_saturated !== fill_clip_expected)
+        fail($sformatf("fill_saturated is %b, expected %b", fill_saturated, fill_clip_expected));
+      fill_clip_expected = 1'b0;
+
       // Window write of a prediction
       if (predict_enable) begin
         if (write_position.size() == 0)
@@ -449,6 +488,10 @@
             fail($sformatf("gap %0d written to slot %0d", position, predict_slot));
           if (predict_data !== write_expected.pop_front())
             fail($sformatf("gap %0d predicted %h", position, predict_data));
+          if (predict_saturated !== write_clip[0])
+            fail($sformatf("gap %0d: predict_saturated is %b, expected %b", position, predict_saturated, write_clip[0]));
+          if (write_clip.pop_front())
+            predict_clips++;
           if (read_cycle >= 0) begin
             int loop;
             loop = int'(cycle - read_cycle) + 1;
@@ -468,12 +511,21 @@
           for (int position = 0; position < 256; position++) begin
             monitor_value[position] = expected_values.pop_front();
             monitor_sum[position] = expected_sums.pop_front();
+            monitor_sum_clip[position] = expected_sum_clips.pop_front();
+            monitor_predict_clip[position] = expected_predict_clips.pop_front();
             monitor_gap[position] = expected_gaps.pop_front();
             monitor_entry[position] = expected_entries.pop_front();
           end
         end
         if (sum_data !== monitor_sum[monitor_position])
           fail($sformatf("plane sum at %0d is %h, expected %h", monitor_position, sum_data, monitor_sum[monitor_position]));
+        if (sum_clip !== monitor_sum_clip[monitor_position])
+          fail($sformatf("sum_clip at %0d is %b, expected %b", monitor_position, sum_clip, monitor_sum_clip[monitor_position]));
+        fill_clip_expected = monitor_sum_clip[monitor_position] && !monitor_gap[monitor_position];
+        if (fill_clip_expected)
+          fill_clips++;
+        if (monitor_sum_clip[monitor_position] && monitor_gap[monitor_position])
+          gap_sum_clips++;
         if (monitor_gap[monitor_position]) begin
           read_position.push_back(monitor_position);
           read_arrival.push_back(cycle);
@@ -697,6 +749,8 @@
     expected_beats.delete();
     expected_values.delete();
     expected_sums.delete();
+    expected_sum_clips.delete();
+    expected_predict_clips.delete();
     expected_gaps.delete();
     expected_entries.delete();
     cells_to_load = cells_loaded;
@@ -717,6 +771,11 @@
 
     if (predictions_seen < 60 || distance4_taps_on_gaps < 10 || loops_measured < 60)
       fail($sformatf("coverage too low: %0d predictions, %0d distance-4 taps on gaps", predictions_seen, distance4_taps_on_gaps));
+    if (fill_clips == 0 || gap_sum_clips == 0 || predict_clips == 0 || predict_clips == predictions_seen)
+      fail($sformatf("saturation coverage too low: %0d plane sums, %0d plane sums at gaps and %0d of %0d predictions clip",
+                     fill_clips, gap_sum_clips, predict_clips, predictions_seen));
+    $display("read_side_tb: %0d plane sums clip and count, %0d clip at gaps, %0d of %0d predictions clip",
+             fill_clips, gap_sum_clips, predict_clips, predictions_seen);
     $display("read_side_tb: %0d beats and %0d grids checked, %0d predictions, %0d taps of distance 4 or more on gaps",
              beats_checked, grids_checked, predictions_seen, distance4_taps_on_gaps);
     $display("read_side_tb: loop from tap read to window write at most %0d cycles (%0d measured)", loop_max, loops_measured);
--- a/tests/unit/register_port_tb.sv
+++ b/tests/unit/register_port_tb.sv
@@ -47,6 +47,7 @@
   logic         short_cell_event;
   logic         long_cell_event;
   logic         fragment_event;
+  logic         saturation_event;
   logic         channel_ce;
   logic         channel_we;
   logic [7:0]   channel_addr;
@@ -88,6 +89,7 @@
     .short_cell_event(short_cell_event),
     .long_cell_event (long_cell_event),
     .fragment_event  (fragment_event),
+    .saturation_event(saturation_event),
     .channel_ce      (channel_ce),
     .channel_we      (channel_we),
     .channel_addr    (channel_addr),
@@ -293,6 +295,45 @@
     end
   end
 
+  // SATURATED events: a plain pulse, or one placed a number of cycles from the
+  // cycle that performs the next STATUS write (0 is that cycle). The write is
+  // performed at the second rising edge after access_start is seen.
+  logic saturation_pulse = 1'b0;
+  logic saturation_placed = 1'b0;
+  bit   saturation_armed = 1'b0;
+  int   saturation_offset = 0;
+  int   saturation_same_cycle = 0;
+
+  assign saturation_event = saturation_pulse | saturation_placed;
+
+  initial begin
+    forever begin
+      @(negedge core_clk);
+      saturation_placed = 1'b0;
+      if (saturation_armed && !reset && dut.access_start && dut.held_write && dut.held_address == 16'h0001) begin
+        saturation_armed = 1'b0;
+        repeat (saturation_offset + 1) @(negedge core_clk);
+        saturation_placed = 1'b1;
+      end
+    end
+  end
+
+  always @(posedge core_clk) begin
+    if (saturation_placed && saturation_offset == 0) begin
+      if (dut.perform && dut.access_write && dut.access_address == 16'h0001)
+        saturation_same_cycle++;
+      else
+        fail("SATURATED event not placed in the cycle of its STATUS write");
+    end
+  end
+
+  task automatic pulse_saturation();
+    @(negedge core_clk);
+    saturation_pulse = 1'b1;
+    @(negedge core_clk);
+    saturation_pulse = 1'b0;
+  endtask
+
   task automatic pulse_event(input int which);
     @(negedge core_clk);
     long_cell_event = (which == 1);
@@ -427,6 +468,38 @@
     expect_read(16'h0001, 32'h0000_0104, "STATUS with SHORT_CELL raised while it was cleared");
     write_register(16'h0001, 32'h0000_0100);
 
+    // SATURATED: set by its event, cleared only by a write 1 to bit 12
+    pulse_saturation();
+    expect_read(16'h0001, 32'h0000_1004, "STATUS with SATURATED");
+    write_register(16'h0001, 32'hffff_efff);
+    expect_read(16'h0001, 32'h0000_1004, "SATURATED after a write 1 to every other bit");
+    pulse_event(1);
+    write_register(16'h0001, 32'h0000_1000);
+    expect_read(16'h0001, 32'h0000_0204, "SATURATED cleared, LONG_CELL kept");
+    write_register(16'h0001, 32'h0000_0200);
+
+    // Event one cycle before, in, and after the cycle of its write 1 to clear
+    for (int offset = -1; offset <= 2; offset++) begin
+      saturation_offset = offset;
+      saturation_armed = 1'b1;
+      write_register(16'h0001, 32'h0000_1000);
+      if (saturation_armed)
+        fail("SATURATED event was not raised with the STATUS write");
+      expect_read(16'h0001, (offset >= 0) ? 32'h0000_1004 : 32'h0000_0004,
+                  $sformatf("SATURATED with its event %0d cycles from its clear", offset));
+      write_register(16'h0001, 32'h0000_1000);
+      expect_read(16'h0001, 32'h0000_0004, "SATURATED cleared after the sweep step");
+    end
+    if (saturation_same_cycle != 1)
+      fail($sformatf("%0d SATURATED events in the cycle of their clear, expected 1", saturation_same_cycle));
+
+    // Event in the cycle of a write 1 to another bit
+    saturation_offset = 0;
+    saturation_armed = 1'b1;
+    write_register(16'h0001, 32'h0000_0f00);
+    expect_read(16'h0001, 32'h0000_1004, "SATURATED set in the cycle of a clear of bits 11:8");
+    write_register(16'h0001, 32'h0000_1000);
+
     // Disable: STOPPING until everything is idle; re-enabling waits for IDLE
     reader_idle = 1'b0;
     write_register(16'h0000, 32'h0000_0000);
@@ -456,6 +529,10 @@
     expect_read(16'h2000 + 16'd32, 32'h0000_5000, "gap staging 0 after busy writes");
     expect_read(16'h2000 + 16'd33, 32'h0000_7001, "gap staging 1 after busy writes");
 
+    // SATURATED is cleared by the core reset below
+    pulse_saturation();
+    expect_read(16'h0001, 32'h0000_1001, "SATURATED set in IDLE");
+
     // Core reset while an acknowledged commit still holds its request: the
     // commit is not repeated, so word 0 keeps the staging value from before
     write_register(16'h1000 + 16'd2 * 16'd9, 32'h5555_0009);
@@ -475,6 +552,7 @@
     expect_read(16'h1000 + 16'd18, 32'h5555_0009, "channel 9 word 0 after core reset");
     expect_read(16'h1000 + 16'd19, 32'h6666_0009, "channel 9 word 1 after core reset");
     expect_read(16'h0002, 32'd0, "GAP_COUNT after core reset");
+    expect_read(16'h0001, 32'h0000_0001, "SATURATED after core reset");
     write_register(16'h1000 + 16'd2 * 16'd10 + 16'd1, 32'h7777_000a);
     expect_read(16'h1000 + 16'd20, 32'd0, "channel staging cleared by core reset");
 
@@ -517,7 +595,8 @@
     join
 
     // cfg reset: an access in flight is dropped, cfg_ack and cfg_rdata clear,
-    // and the core registers keep their values
+    // and the core registers keep their values, SATURATED among them
+    pulse_saturation();
     write_register(16'h0002, 32'd12);
     expect_read(16'h3003, 32'h5a00_0000 + 32'(3 * 32'h0101_0101), "cos/sin 3 before cfg reset");
     hold_cycles = 40;
@@ -563,6 +642,7 @@
     host_access(1'b0, 16'h0002, 32'd0, value);
     if (value != 32'd12 && value != 32'd33)
       fail($sformatf("GAP_COUNT %0d after a write cut by cfg reset", value));
+    expect_read(16'h0001, 32'h0000_1001, "SATURATED after cfg resets");
 
     $display("register port: %0d table accesses outside IDLE", table_accesses_outside_idle);
     if (errors == 0)
--- a/tests/unit/write_side_tb.sv
+++ b/tests/unit/write_side_tb.sv
@@ -37,6 +37,7 @@
   logic        short_cell_event;
   logic        long_cell_event;
   logic        fragment_event;
+  logic        saturation_event;
   logic        ingress_idle;
 
   logic        clear_request;
@@ -80,6 +81,7 @@
     .short_cell_event(short_cell_event),
     .long_cell_event (long_cell_event),
     .fragment_event  (fragment_event),
+    .saturation_event(saturation_event),
     .ingress_idle    (ingress_idle)
   );
 
@@ -154,6 +156,42 @@
     return {result_imag[15:0], result_real[15:0]};
   endfunction
 
+  // A rotation or gain result outside 16 bits before it is clamped
+  function automatic bit rounds_out(input longint value);
+    longint shifted;
+    shifted = (value + 64'sd16384) >>> 15;
+    return (shifted > 32767) || (shifted < -32768);
+  endfunction
+
+  function automatic bit reference_clip(input logic [31:0] sample, input logic [6:0] bin, input logic [63:0] entry);
+    longint signed_bin;
+    longint phase;
+    longint xr;
+    longint xi;
+    longint cosine;
+    longint sine;
+    longint gain;
+    longint real_sum;
+    longint imag_sum;
+    logic [31:0] table_word;
+    signed_bin = (bin >= 64) ? longint'(bin) - 128 : longint'(bin);
+    phase = (signed_bin * longint'(entry[15:0]) + longint'(entry[31:16])) & 64'hffff;
+    table_word = cossin_entry[phase[15:8]];
+    xr = longint'($signed(sample[15:0]));
+    xi = longint'($signed(sample[31:16]));
+    cosine = longint'($signed(table_word[15:0]));
+    sine = longint'($signed(table_word[31:16]));
+    gain = longint'($signed(entry[47:32]));
+    real_sum = xr * cosine - xi * sine;
+    imag_sum = xr * sine + xi * cosine;
+    return rounds_out(real_sum) || rounds_out(imag_sum)
+        || rounds_out(round_sat(real_sum) * gain) || rounds_out(round_sat(imag_sum) * gain);
+  endfunction
+
+  // Whether each cell handed on clipped in a stored channel, in cell order
+  bit expected_clip [$];
+  int clip_cells = 0;
+
   // Plane model and the expected grids, in the order the reader takes them
   logic [31:0] model_plane [2][3][256];
   logic [31:0] expected_grid [32][3][256];
@@ -163,13 +201,20 @@
   int          model_bank = 0;
 
   task automatic model_write_cell(input logic [31:0] samples [192], input logic [6:0] beat_bins [96], input bit discard);
+    bit clip;
+    clip = 1'b0;
     for (int channel = 0; channel < 192; channel++) begin
       logic [63:0] entry;
       entry = channel_entry[channel];
-      if (entry[57:56] != 2'd3)
+      if (entry[57:56] != 2'd3) begin
         model_plane[model_bank][entry[57:56]][entry[55:48]] = reference_channel(samples[channel], beat_bins[channel / 2], entry);
+        clip |= reference_clip(samples[channel], beat_bins[channel / 2], entry);
+      end
     end
     if (!discard) begin
+      expected_clip.push_back(clip);
+      if (clip)
+        clip_cells++;
       expected_grid[grids_expected] = model_plane[model_bank];
       expected_bank[grids_expected] = model_bank;
       grids_expected++;
@@ -193,6 +238,12 @@
   // and updates the model as the specification says the block must.
   logic [31:0] stimulus_sample [192];
 
+  // Samples of at most 4000 a component, which no rotation or gain can clip
+  task automatic quiet_stimulus();
+    for (int channel = 0; channel < 192; channel++)
+      stimulus_sample[channel] = {16'(int'($urandom_range(8000)) - 4000), 16'(int'($urandom_range(8000)) - 4000)};
+  endtask
+
   task automatic send_cell(input int beat_total, input int last_beat, input logic [6:0] bin, input int idle_chance, input bit fragment);
     logic [31:0] samples [192];
     logic [6:0]  beat_bins [96];
@@ -279,6 +330,9 @@
   int discard_writes = 0;
   int complete_cycle = -10;
   int complete_bank = 0;
+  int saturation_events = 0;
+  bit handoff = 1'b0;
+  bit handoff_clip = 1'b0;
   int latency_probe_cycle = -1;
   int measured_latency = -1;
   bit probe_armed = 1'b0;
@@ -303,6 +357,26 @@
       fragment_events++;
     if (!reset && write_valid && write_last && write_discard)
       discard_writes++;
+
+    // Saturation is reported in the cycle after a cell's last write, and
+    // never for a discarded fragment
+    if (!reset && saturation_event) begin
+      saturation_events++;
+      if (!handoff)
+        fail("saturation_event outside the cycle after a cell's last write");
+      else if (!handoff_clip)
+        fail("saturation_event for a cell whose stored channels did not clip");
+    end
+    else if (!reset && handoff && handoff_clip)
+      fail("no saturation_event after the last write of a cell that clipped");
+    handoff = 1'b0;
+    if (!reset && write_valid && write_last && !write_discard) begin
+      handoff = 1'b1;
+      if (expected_clip.size() == 0)
+        fail("last write of a cell that the model did not hand on");
+      else
+        handoff_clip = expected_clip.pop_front();
+    end
     if (write_valid && latency_probe_cycle > 0 && measured_latency < 0)
       measured_latency = cycle - latency_probe_cycle;
     if (complete_cycle == cycle - 1 && !bank_full[complete_bank] && !reset)
@@ -379,6 +453,8 @@
     model_bank = 0;
     reader_bank = 0;
     grids_expected = grids_checked;
+    expected_clip.delete();
+    handoff = 1'b0;
   endtask
 
   task automatic wait_drained();
@@ -419,6 +495,7 @@
     int          position;
     int          plane;
     bit          used [256];
+    int          events_before;
 
     reset = 1'b1;
     s_axis_tvalid = 1'b0;
@@ -468,8 +545,9 @@
     // cos 0.25, sin -0.5, gain -1 on (-3, 5) gives (-2, -3).
     channel_entry[2] = {6'd0, 2'd2, 8'd200, 16'h8000, 16'h0100, 16'h0200};
     cossin_entry[8'hff] = {16'hc000, 16'h2000};
-    // Channel 3: plane code 3 on a position that nothing else uses
-    channel_entry[3] = {6'd0, 2'd3, 8'd201, 16'h7fff, 16'h0000, 16'h0000};
+    // Channel 3: plane code 3 on a position that nothing else uses, with the
+    // phase of channel 1 so that the same sample clips it
+    channel_entry[3] = {6'd0, 2'd3, 8'd201, 16'h7fff, 16'h8000, 16'h0000};
     for (int index = 4; index < 192; index++) begin
       if (channel_entry[index][55:48] == 8'd200 || channel_entry[index][55:48] == 8'd201)
         channel_entry[index][55:48] = 8'd202;
@@ -571,14 +649,54 @@
     send_cell(97, 97, 7'd101, 10, 1'b0);
     wait_drained();
 
-    if (short_events != 1)
-      fail($sformatf("%0d short cell events, expected 1", short_events));
+    // Saturation: quiet cells clip nowhere, then one clipping channel alone,
+    // the same sample on plane code 3 and in a short cell
+    events_before = saturation_events;
+    quiet_stimulus();
+    send_cell(96, 96, 7'd44, 10, 1'b0);
+    quiet_stimulus();
+    stimulus_sample[1] = {16'h7fff, 16'h8000};
+    send_cell(96, 96, 7'd45, 10, 1'b0);
+    quiet_stimulus();
+    stimulus_sample[3] = {16'h7fff, 16'h8000};
+    send_cell(96, 96, 7'd46, 0, 1'b0);
+    quiet_stimulus();
+    stimulus_sample[1] = {16'h7fff, 16'h8000};
+    send_cell(40, 40, 7'd47, 0, 1'b0);
+    wait_drained();
+    if (saturation_events - events_before != 2)
+      fail($sformatf("%0d saturation events from the quiet cells, expected 2", saturation_events - events_before));
+
+    // The same clip in a fragment, then in a full first cell
+    events_before = saturation_events;
+    apply_reset();
+    clear_planes();
+    input_enable = 1'b1;
+    quiet_stimulus();
+    stimulus_sample[1] = {16'h7fff, 16'h8000};
+    send_cell(30, 30, 7'd48, 0, 1'b1);
+    repeat (40) @(negedge clock);
+    if (saturation_events != events_before)
+      fail("saturation_event for a discarded fragment");
+
+    apply_reset();
+    clear_planes();
+    input_enable = 1'b1;
+    quiet_stimulus();
+    stimulus_sample[1] = {16'h7fff, 16'h8000};
+    send_cell(96, 96, 7'd48, 0, 1'b0);
+    wait_drained();
+    if (saturation_events != clip_cells || saturation_events < 4)
+      fail($sformatf("%0d saturation events for %0d cells that clipped", saturation_events, clip_cells));
+
+    if (short_events != 2)
+      fail($sformatf("%0d short cell events, expected 2", short_events));
     if (long_events != 3)
       fail($sformatf("%0d long cell events, expected 3", long_events));
-    if (fragment_events != 2)
-      fail($sformatf("%0d fragment events, expected 2", fragment_events));
-    if (grids_checked != 12)
-      fail($sformatf("%0d grids checked, expected 12", grids_checked));
+    if (fragment_events != 3)
+      fail($sformatf("%0d fragment events, expected 3", fragment_events));
+    if (grids_checked != 17)
+      fail($sformatf("%0d grids checked, expected 17", grids_checked));
 
     $display("write side: %0d beats accepted, %0d grids checked, latency %0d cycles", transfer_count, grids_checked, measured_latency);
     if (errors == 0)
