--- a/tb/fansipan_vaa_tb.sv
+++ b/tb/fansipan_vaa_tb.sv
@@ -19,7 +19,8 @@
   localparam int STATUS_LONG_CELL = 9;
   localparam int STATUS_BUSY_ACCESS = 10;
   localparam int STATUS_FRAGMENT = 11;
-  localparam logic [31:0] STICKY_MASK = 32'h0000_0F00;
+  localparam int STATUS_SATURATED = 12;
+  localparam logic [31:0] STICKY_MASK = 32'h0000_1F00;
 
   // Case files
   localparam int MAX_INPUT_BEATS = 4096;
@@ -137,6 +138,7 @@
   logic [79:0] input_beats [0:MAX_INPUT_BEATS-1];
   logic [63:0] cell_list [0:MAX_CELLS-1];
   logic [67:0] output_beats [0:MAX_OUTPUT_BEATS-1];
+  logic [19:0] saturated_list [0:MAX_CELLS-1];
   string case_name = "";
   int input_beat_count = 0;
   int output_beat_count = 0;
@@ -486,9 +488,18 @@
   real last_quiet_request_time = -1.0;
   bit clearing_seen = 1'b0;
 
+  // STATUS.SATURATED as the model gives it, or either value while the bench
+  // sweeps a clear over its event
+  localparam int SATURATED_CLEAR = 0;
+  localparam int SATURATED_SET = 1;
+  localparam int SATURATED_OPEN = 2;
+  int saturated_expected = SATURATED_CLEAR;
+
   function automatic void check_status_value(logic [31:0] value);
-    if ($countones(value[3:0]) != 1 || value[7:4] != 0 || value[31:12] != 0)
+    if ($countones(value[3:0]) != 1 || value[7:4] != 0 || value[31:13] != 0)
       report_error($sformatf("STATUS reads %h: not exactly one state bit, or a reserved bit set", value));
+    if (saturated_expected != SATURATED_OPEN && value[STATUS_SATURATED] !== 1'(saturated_expected))
+      report_error($sformatf("STATUS reads %h: SATURATED is %b, expected %0d", value, value[STATUS_SATURATED], saturated_expected));
   endfunction
 
   task automatic status_read(output logic [31:0] value);
@@ -726,6 +737,7 @@
     wait_core_cycles(600);
     if (!source_finished) report_error($sformatf("%s: the source still holds input", what));
     if (expected_grids.size() != 0 || sink_beat != 0) report_error($sformatf("%s: grids still expected", what));
+    saturated_expected = sticky[STATUS_SATURATED] ? SATURATED_SET : SATURATED_CLEAR;
     status_read(value);
     if ((value & STICKY_MASK) !== sticky || !value[STATUS_RUNNING])
       report_error($sformatf("%s: STATUS reads %h at the end, expected RUNNING with sticky bits %h", what, value, sticky));
@@ -1115,6 +1127,7 @@
         // Reset with cfg_ack high, then a read in the first cycle after it
         host_raise(1'b0, STATUS_ADDRESS, '0);
         host_wait_ack(value);
+        check_status_value(value);
         cfg_reset_fall();
         cfg_reset_rise_after(8);
         register_expect(CONTROL_ADDRESS, 32'h1, "cfg_reset: CONTROL in the first cycle after a reset with cfg_ack high");
@@ -1122,6 +1135,7 @@
         // Reset after cfg_req fell, while cfg_ack is still high
         host_raise(1'b0, STATUS_ADDRESS, '0);
         host_wait_ack(value);
+        check_status_value(value);
         host_drop();
         cfg_reset_fall();
         if (cfg_ack !== 1'b1) $display("note: cfg_ack fell before the cfg reset");
@@ -1516,6 +1530,234 @@
     join
   endtask
 
+  // STATUS.SATURATED after each cell of its cases, around resets, and with a
+  // write 1 to clear against its event
+  localparam int SATURATED_SETTLE_CYCLES = 100;
+  localparam int SWEEP_OFFSETS = 16;
+  localparam int SWEEP_CLEAR_CFG_CYCLES = 4;
+  localparam int REPORT_CYCLE = 12;
+  localparam int ACCESS_EDGE = 3;
+
+  function automatic string saturated_sites(logic [3:0] sites);
+    string names [4] = '{"rotation", "gain", "plane sum", "prediction"};
+    string text = "";
+    for (int site = 0; site < 4; site++) begin
+      if (sites[site]) text = (text == "") ? names[site] : {text, ", ", names[site]};
+    end
+    return (text == "") ? "none" : text;
+  endfunction
+
+  function automatic int grid_of_cell(int cell_index);
+    int grid = 0;
+    for (int index = 0; index < cell_index; index++) begin
+      if (int'(cell_list[index][35:32]) <= KIND_LONG) grid++;
+    end
+    return grid;
+  endfunction
+
+  // Case with saturated.hex: bit 0 is the bit after the cell, bits 7:4 the
+  // sites that count, bits 11:8 the sites whose clips are dropped, and bits
+  // 18:12 the output beat after which a read returns the bit as 1
+  task automatic load_saturated_case(string name);
+    load_case(name);
+    foreach (saturated_list[index]) saturated_list[index] = '1;
+    read_case_file("saturated.hex");
+    $readmemh({"tests/cases/", name, "/saturated.hex"}, saturated_list);
+    for (int cell_index = 0; cell_index < cell_count; cell_index++) begin
+      logic [19:0] word = saturated_list[cell_index];
+      if ($isunknown(word) || word[19] || word[3:1] != 0 || word[0] != (word[7:4] != 0))
+        abort_run($sformatf("case %s: saturated.hex line %0d is not valid", name, cell_index));
+    end
+
+    // Cell numbers restart with the case
+    next_grid_number = 0;
+    source_cells_started = 0;
+    source_cells_done = 0;
+    quiet_check_cells.delete();
+    quiet_check_times.delete();
+    for (int cell_index = 0; cell_index < MAX_CELLS; cell_index++) begin
+      cell_first_transfer_time[cell_index] = -1.0;
+      cell_last_transfer_time[cell_index] = -1.0;
+    end
+  endtask
+
+  task automatic wait_grids_out(string what);
+    int waited = 0;
+    while (expected_grids.size() != 0) begin
+      @(posedge core_clk);
+      waited++;
+      if (waited > 100000) abort_run($sformatf("%s: %0d grids still expected", what, expected_grids.size()));
+    end
+  endtask
+
+  // Sends one cell, reads STATUS as soon as the model's beat has left, and
+  // again once everything that the cell started is done
+  task automatic saturated_cell(int cell_index, bit clear);
+    logic [19:0] word = saturated_list[cell_index];
+    int first_beat = output_transfer_count + int'(word[18:12]);
+    int waited = 0;
+    logic [31:0] value;
+    int kind = int'(cell_list[cell_index][35:32]);
+    logic [31:0] sticky = '0;
+    logic [31:0] saturated = 32'(word[0]) << STATUS_SATURATED;
+    string what = $sformatf("saturated: %s cell %0d (counted %s, dropped %s)", case_name, cell_index,
+                            saturated_sites(word[7:4]), saturated_sites(word[11:8]));
+    if (kind == KIND_SHORT) sticky[STATUS_SHORT_CELL] = 1'b1;
+    if (kind == KIND_LONG) sticky[STATUS_LONG_CELL] = 1'b1;
+    if (kind == KIND_FRAGMENT) sticky[STATUS_FRAGMENT] = 1'b1;
+
+    source_send_cell(cell_index);
+    source_idle(1);
+    if (word[0]) begin
+      while (output_transfer_count <= first_beat) begin
+        @(posedge core_clk);
+        waited++;
+        if (waited > 100000) abort_run($sformatf("%s: output beat %0d never left", what, word[18:12]));
+      end
+      saturated_expected = SATURATED_SET;
+      status_read(value);
+      if (value[STATUS_SATURATED] !== 1'b1)
+        report_error($sformatf("%s: SATURATED reads 0 after output beat %0d left", what, word[18:12]));
+    end
+    wait_grids_out(what);
+    wait_core_cycles(SATURATED_SETTLE_CYCLES);
+    saturated_expected = word[0] ? SATURATED_SET : SATURATED_CLEAR;
+    status_expect(32'h4 | sticky | saturated, what);
+    if (!clear) return;
+
+    // Each write 1 to clear leaves the other sticky bits
+    if (sticky != 0 && saturated != 0) begin
+      register_write(STATUS_ADDRESS, sticky);
+      status_expect(32'h4 | saturated, {what, ": other sticky bits cleared"});
+      sticky = '0;
+    end
+    register_write(STATUS_ADDRESS, 32'h1 << STATUS_SATURATED);
+    saturated_expected = SATURATED_CLEAR;
+    status_expect(32'h4 | sticky, {what, ": SATURATED cleared"});
+    if (sticky != 0) begin
+      register_write(STATUS_ADDRESS, sticky);
+      status_expect(32'h4, {what, ": other sticky bits cleared"});
+    end
+  endtask
+
+  task automatic saturated_core_reset(string what);
+    core_reset_pulse(6);
+    saturated_expected = SATURATED_CLEAR;
+    status_expect(32'h0000_0001, {what, ": core reset"});
+    register_write(GAP_COUNT_ADDRESS, 32'(case_gap_count));
+    enable_block(what);
+  endtask
+
+  task automatic run_saturated();
+    logic [31:0] value;
+    int sweep_cell = -1;
+    int sweep_first;
+    int sweep_count;
+    int kept_from;
+    int same_cycle;
+
+    // One site at a time, clips that are dropped, and a short cell
+    load_saturated_case("saturated_sites");
+    start_block();
+    for (int cell_index = 0; cell_index < cell_count - 1; cell_index++) saturated_cell(cell_index, 1'b1);
+
+    // The last cell clips everywhere; only a write 1 to bit 12 or a core reset clears it
+    saturated_cell(cell_count - 1, 1'b0);
+    register_write(STATUS_ADDRESS, ~(32'h1 << STATUS_SATURATED));
+    status_expect(32'h0000_1004, "saturated: write 1 to every other bit");
+    for (int index = 0; index < 4; index++) begin
+      status_expect(32'h0000_1004, "saturated: STATUS read between CONTROL reads");
+      register_expect(CONTROL_ADDRESS, 32'h1, "saturated: CONTROL read between STATUS reads");
+    end
+    cfg_reset_fall();
+    cfg_reset_rise_after(8);
+    status_expect(32'h0000_1004, "saturated: STATUS after a cfg reset alone");
+    core_reset_pulse(6);
+    saturated_expected = SATURATED_CLEAR;
+    status_expect(32'h0000_0001, "saturated: STATUS after a core reset");
+    check_quiet_starts();
+
+    // A cut cell and its fragment with a clip on beat 0 of each, then the same
+    // clip in a full first cell after another reset
+    load_saturated_case("saturated_reset");
+    load_tables();
+    register_write(GAP_COUNT_ADDRESS, 32'(case_gap_count));
+    enable_block("saturated: enable for the reset case");
+    for (int cell_index = 0; cell_index < cell_count; cell_index++) begin
+      int kind = int'(cell_list[cell_index][35:32]);
+      saturated_cell(cell_index, 1'b1);
+      if (kind == KIND_CUT) saturated_core_reset($sformatf("saturated: cut cell %0d", cell_index));
+      if (kind == KIND_NORMAL && saturated_list[cell_index][0]) sweep_cell = cell_index;
+    end
+    if (sweep_cell < 0) abort_run("saturated: the reset case needs a normal cell that sets SATURATED");
+
+    // Write 1 to clear against the cell's event, one core cycle later each
+    // time. A full cell reports in cycle 12 after the edge that accepts its
+    // last beat, and a write 1 to clear acts in the cycle that begins at the
+    // 3rd core_clk edge after the cfg_clk edge that samples cfg_req. A report
+    // in that cycle leaves the bit set. The synchronizer never resolves late
+    // in simulation, so the bench can place the two in one cycle.
+    sweep_first = int'(cell_list[sweep_cell][15:0]);
+    sweep_count = int'(cell_list[sweep_cell][31:16]);
+    same_cycle = 0;
+    kept_from = -1;
+    for (int offset = 0; offset < SWEEP_OFFSETS; offset++) begin
+      real accept_time;
+      real access_time;
+      real report_time;
+      bit expected_kept;
+      for (int beat = 0; beat < sweep_count - 1; beat++) begin
+        source_idle(1);
+        source_offer(input_beats[sweep_first + beat]);
+      end
+      source_idle(2);
+      @(negedge cfg_clk);
+      fork
+        begin
+          repeat (offset) @(negedge core_clk);
+          source_offer(input_beats[sweep_first + sweep_count - 1]);
+          accept_time = $realtime;
+          expected_grids.push_back(grid_of_cell(sweep_cell));
+          source_idle(1);
+        end
+        begin
+          repeat (SWEEP_CLEAR_CFG_CYCLES) @(negedge cfg_clk);
+          host_raise_now(1'b1, STATUS_ADDRESS, 32'h1 << STATUS_SATURATED);
+          @(posedge cfg_clk);
+          repeat (ACCESS_EDGE) @(posedge core_clk);
+          access_time = $realtime;
+          host_wait_ack(value);
+          host_drop();
+          host_wait_ack_low();
+        end
+      join
+      wait_grids_out("saturated: sweep");
+      wait_core_cycles(SATURATED_SETTLE_CYCLES);
+
+      // Cycles are compared by the times of the edges that begin them
+      report_time = accept_time + (REPORT_CYCLE - 1) * core_period_ns;
+      expected_kept = report_time > access_time - 0.5 * core_period_ns;
+      if (report_time > access_time - 0.5 * core_period_ns && report_time < access_time + 0.5 * core_period_ns) same_cycle++;
+      saturated_expected = expected_kept ? SATURATED_SET : SATURATED_CLEAR;
+      status_read(value);
+      if (value[STATUS_SATURATED] && kept_from < 0) kept_from = offset;
+      if (value[STATUS_SATURATED] !== expected_kept)
+        report_error($sformatf("saturated: sweep offset %0d, report %0d cycles after the clear's access cycle: SATURATED reads %b",
+                               offset, int'((report_time - access_time) / core_period_ns), value[STATUS_SATURATED]));
+      register_write(STATUS_ADDRESS, 32'h1 << STATUS_SATURATED);
+      saturated_expected = SATURATED_CLEAR;
+      status_expect(32'h0000_0004, $sformatf("saturated: sweep offset %0d cleared", offset));
+    end
+    if (same_cycle != 1 || kept_from <= 0)
+      report_error($sformatf("saturated: the sweep placed %0d reports in the clear's access cycle, kept from offset %0d",
+                             same_cycle, kept_from));
+    $display("saturated: write 1 to clear swept over %0d core cycles, the event is kept from offset %0d", SWEEP_OFFSETS, kept_from);
+
+    register_write(CONTROL_ADDRESS, 32'h0);
+    wait_for_state(STATUS_IDLE, 20000.0, "saturated: disable");
+    check_quiet_starts();
+  endtask
+
   // Run selection
   string test_name = "workload";
   int seed = 1;
@@ -1536,7 +1778,7 @@
     $display("fansipan_vaa_tb: test %s, seed %0d, core_clk period %0.3f ns", test_name, seed, core_period_ns);
 
     // About three times a run's simulated time; the register load runs on cfg_clk, the traffic on core_clk
-    watchdog_ns = (test_name == "registers" ? 300000.0 : 150000.0) * (core_period_ns > 1.0 ? core_period_ns : 1.0);
+    watchdog_ns = (test_name == "registers" || test_name == "saturated" ? 300000.0 : 150000.0) * (core_period_ns > 1.0 ? core_period_ns : 1.0);
     fork
       begin
         #(watchdog_ns);
@@ -1550,7 +1792,8 @@
       "doppler": run_traffic("doppler", 32'h0);
       "gaps": run_traffic("gaps", 32'h0);
       "gaps64": run_traffic("gaps64", 32'h0);
-      "saturation": run_traffic("saturation", 32'h0);
+      "saturation": run_traffic("saturation", 32'h1 << STATUS_SATURATED);
+      "saturated": run_saturated();
       "malformed": run_malformed();
       "core_reset": run_core_reset();
       "cfg_reset": run_cfg_reset();
