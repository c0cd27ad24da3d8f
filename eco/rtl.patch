--- a/rtl/fansipan_vaa.sv
+++ b/rtl/fansipan_vaa.sv
@@ -69,6 +69,12 @@
   logic                           short_cell_event;
   logic                           long_cell_event;
   logic                           fragment_event;
+  logic                           ingress_saturated;
+  logic                           fill_saturated;
+  logic                           predict_saturated;
+  logic                           saturation_event;
+
+  assign saturation_event = ingress_saturated | fill_saturated | predict_saturated;
 
   // Table buses
   logic                           channel_ce;
@@ -112,6 +118,7 @@
     .short_cell_event(short_cell_event),
     .long_cell_event (long_cell_event),
     .fragment_event  (fragment_event),
+    .saturation_event(saturation_event),
     .channel_ce      (channel_ce),
     .channel_we      (channel_we),
     .channel_addr    (channel_addr),
@@ -170,6 +177,7 @@
     .short_cell_event(short_cell_event),
     .long_cell_event (long_cell_event),
     .fragment_event  (fragment_event),
+    .saturation_event(ingress_saturated),
     .ingress_idle    (ingress_idle)
   );
 
@@ -208,6 +216,7 @@
   logic                                         beat_reserve;
   logic                                         sum_valid;
   logic [SAMPLE_WIDTH-1:0]                      sum_data;
+  logic                                         sum_clip;
   logic                                         fill_enable;
   logic [WINDOW_SLOT_WIDTH-1:0]                 fill_slot;
   logic [SAMPLE_WIDTH-1:0]                      fill_data;
@@ -236,6 +245,7 @@
     .beat_reserve   (beat_reserve),
     .sum_valid      (sum_valid),
     .sum_data       (sum_data),
+    .sum_clip       (sum_clip),
     .reader_idle    (reader_idle)
   );
 
@@ -251,6 +261,7 @@
     .gap_rdata      (gap_rdata),
     .sum_valid      (sum_valid),
     .sum_data       (sum_data),
+    .sum_clip       (sum_clip),
     .predictor_ready(predictor_ready),
     .fill_enable    (fill_enable),
     .fill_slot      (fill_slot),
@@ -263,6 +274,8 @@
     .drain_slot     (drain_slot),
     .drain_valid    (drain_valid),
     .drain_position (drain_position),
+    .fill_saturated (fill_saturated),
+    .predict_saturated(predict_saturated),
     .predictor_idle (predictor_idle)
   );
 
--- a/rtl/vaa_grid_reader.sv
+++ b/rtl/vaa_grid_reader.sv
@@ -23,6 +23,7 @@
 
   output logic                                                 sum_valid,
   output logic [SAMPLE_WIDTH-1:0]                              sum_data,
+  output logic                                                 sum_clip,
 
   output logic                                                 reader_idle
 );
@@ -103,6 +104,14 @@
       return {1'b0, {(COMPONENT_WIDTH - 1){1'b1}}};
   endfunction
 
+  function automatic logic sum_overflow(input logic [COMPONENT_WIDTH-1:0] first,
+                                        input logic [COMPONENT_WIDTH-1:0] second,
+                                        input logic [COMPONENT_WIDTH-1:0] third);
+    logic [COMPONENT_WIDTH+1:0] total;
+    total = (COMPONENT_WIDTH + 2)'($signed(first)) + (COMPONENT_WIDTH + 2)'($signed(second)) + (COMPONENT_WIDTH + 2)'($signed(third));
+    return (total[COMPONENT_WIDTH+1:COMPONENT_WIDTH-1] != '0) & (total[COMPONENT_WIDTH+1:COMPONENT_WIDTH-1] != '1);
+  endfunction
+
   logic sum_clock;
 
   vaa_clock_gate sum_gate (
@@ -115,6 +124,8 @@
   always_ff @(posedge sum_clock) begin
     sum_data[15:0] <= sum_saturate(plane_sample[0][15:0], plane_sample[1][15:0], plane_sample[2][15:0]);
     sum_data[31:16] <= sum_saturate(plane_sample[0][31:16], plane_sample[1][31:16], plane_sample[2][31:16]);
+    sum_clip <= sum_overflow(plane_sample[0][15:0], plane_sample[1][15:0], plane_sample[2][15:0])
+              | sum_overflow(plane_sample[0][31:16], plane_sample[1][31:16], plane_sample[2][31:16]);
   end
 
   assign reader_idle = ~(active | read_pending | plane_valid | sum_valid);
--- a/rtl/vaa_ingress.sv
+++ b/rtl/vaa_ingress.sv
@@ -42,6 +42,7 @@
   output logic                           short_cell_event,
   output logic                           long_cell_event,
   output logic                           fragment_event,
+  output logic                           saturation_event,
   output logic                           ingress_idle
 );
 
@@ -59,6 +60,12 @@
     return shifted[15:0];
   endfunction
 
+  function automatic logic round_overflow(input logic [32:0] value);
+    logic [17:0] shifted;
+    shifted = 18'((value + 33'd16384) >> 15);
+    return shifted[17:15] != {3{shifted[15]}};
+  endfunction
+
   // Stream handshake
   logic ready;
   logic transfer;
@@ -403,6 +410,7 @@
   logic [PLANE_WIDTH-1:0]    stage7_plane;
   logic                      stage7_last;
   logic                      stage7_discard;
+  logic                      stage7_clip;
 
   assign rotated_real_sum = 33'($signed(stage6_real_cos)) - 33'($signed(stage6_imag_sin));
   assign rotated_imag_sum = 33'($signed(stage6_real_sin)) + 33'($signed(stage6_imag_cos));
@@ -410,6 +418,7 @@
   always_ff @(posedge stage7_clock) begin
     stage7_real <= round_saturate(rotated_real_sum);
     stage7_imag <= round_saturate(rotated_imag_sum);
+    stage7_clip <= round_overflow(rotated_real_sum) | round_overflow(rotated_imag_sum);
     stage7_gain <= stage6_gain;
     stage7_position <= stage6_position;
     stage7_plane <= stage6_plane;
@@ -424,6 +433,7 @@
   logic [PLANE_WIDTH-1:0]    stage8_plane;
   logic                      stage8_last;
   logic                      stage8_discard;
+  logic                      stage8_clip;
 
   always_ff @(posedge stage8_clock) begin
     stage8_real_product <= 32'($signed(stage7_real) * $signed(stage7_gain));
@@ -432,15 +442,39 @@
     stage8_plane <= stage7_plane;
     stage8_last <= stage7_last;
     stage8_discard <= stage7_discard;
+    stage8_clip <= stage7_clip;
   end
 
   // Stage 9: gain rounded and saturated, write to the grid writer
+  logic write_clip;
+
   always_ff @(posedge stage9_clock) begin
     write_data <= {round_saturate(33'($signed(stage8_imag_product))), round_saturate(33'($signed(stage8_real_product)))};
     write_position <= stage8_position;
     write_plane <= stage8_plane;
     write_last <= stage8_last;
     write_discard <= stage8_discard;
+    write_clip <= stage8_clip | round_overflow(33'($signed(stage8_imag_product))) | round_overflow(33'($signed(stage8_real_product)));
+  end
+
+  // Saturation of a cell
+  // A clip counts only once its cell is handed on, because a first cell cut
+  // short is discarded at its last write. Channels on plane 3 are not stored.
+  logic cell_clip;
+  logic channel_clip;
+
+  assign channel_clip = write_clip & (write_plane != 2'd3);
+
+  always_ff @(posedge clock) begin
+    if (reset) begin
+      cell_clip <= 1'b0;
+      saturation_event <= 1'b0;
+    end
+    else begin
+      saturation_event <= write_valid & write_last & ~write_discard & (cell_clip | channel_clip);
+      if (write_valid)
+        cell_clip <= ~write_last & (cell_clip | channel_clip);
+    end
   end
 
 endmodule
--- a/rtl/vaa_predictor.sv
+++ b/rtl/vaa_predictor.sv
@@ -26,6 +26,7 @@
 
   input  logic                               sum_valid,
   input  logic [SAMPLE_WIDTH-1:0]            sum_data,
+  input  logic                               sum_clip,
   output logic                               predictor_ready,
 
   output logic                               fill_enable,
@@ -41,6 +42,9 @@
   output logic                               drain_valid,
   output logic [POSITION_WIDTH-1:0]          drain_position,
 
+  output logic                               fill_saturated,
+  output logic                               predict_saturated,
+
   output logic                               predictor_idle
 );
 
@@ -324,6 +328,12 @@
       return {1'b0, {(COMPONENT_WIDTH - 1){1'b1}}};
   endfunction
 
+  function automatic logic round_overflow(input logic [TOTAL_WIDTH-1:0] total);
+    logic [TOTAL_WIDTH-ROUND_SHIFT-1:0] rounded;
+    rounded = total[TOTAL_WIDTH-1:ROUND_SHIFT];
+    return (rounded[TOTAL_WIDTH-ROUND_SHIFT-1:COMPONENT_WIDTH-1] != '0) & (rounded[TOTAL_WIDTH-ROUND_SHIFT-1:COMPONENT_WIDTH-1] != '1);
+  endfunction
+
   logic [TOTAL_WIDTH-1:0] real_total;
   logic [TOTAL_WIDTH-1:0] imag_total;
 
@@ -348,11 +358,26 @@
     .gated_clock(store_clock)
   );
 
+  logic predict_clip;
+
   always_ff @(posedge store_clock) begin
     predict_data <= {round_saturate(imag_total), round_saturate(real_total)};
     predict_slot <= total_target;
+    predict_clip <= round_overflow(imag_total) | round_overflow(real_total);
   end
 
+  // Saturation events
+  // A plane sum at a gap position is replaced by its prediction, so it
+  // reaches no grid and is not counted.
+  always_ff @(posedge clock) begin
+    if (reset)
+      fill_saturated <= 1'b0;
+    else
+      fill_saturated <= sum_valid & sum_clip & ~match;
+  end
+
+  assign predict_saturated = predict_enable & predict_clip;
+
   // Stage valids; a position's drain read follows its last possible write
   always_ff @(posedge clock) begin
     if (reset) begin
--- a/rtl/vaa_register_port.sv
+++ b/rtl/vaa_register_port.sv
@@ -38,6 +38,7 @@
   input  logic                           short_cell_event,
   input  logic                           long_cell_event,
   input  logic                           fragment_event,
+  input  logic                           saturation_event,
 
   // Table buses
   output logic                           channel_ce,
@@ -267,10 +268,13 @@
   logic [3:0] sticky_clear;
   logic [3:0] sticky_set;
   logic       busy_access_event;
+  logic       saturated;
+  logic       saturated_clear;
 
   assign busy_access_event = perform & guarded & ~idle_state;
   assign sticky_clear = (register_write & status_address) ? access_data[11:8] : 4'd0;
   assign sticky_set = {fragment_event, busy_access_event, long_cell_event, short_cell_event};
+  assign saturated_clear = register_write & status_address & access_data[12];
 
   always_ff @(posedge clock) begin
     all_idle <= ingress_idle & writer_idle & reader_idle & predictor_idle & packer_idle;
@@ -281,6 +285,7 @@
       control_enable <= 1'b0;
       control_state <= CONTROL_IDLE;
       sticky_status <= '0;
+      saturated <= 1'b0;
       gap_count <= '0;
     end
     else begin
@@ -289,6 +294,7 @@
       if (register_write & gap_count_address & idle_state)
         gap_count <= (access_data > 32'(GAP_COUNT_MAX)) ? 7'(GAP_COUNT_MAX) : access_data[6:0];
       sticky_status <= (sticky_status & ~sticky_clear) | sticky_set;
+      saturated <= (saturated & ~saturated_clear) | saturation_event;
       case (control_state)
         CONTROL_IDLE: begin
           if (control_enable)
@@ -320,7 +326,7 @@
   logic [31:0] register_read_data;
   logic [31:0] table_read_data;
 
-  assign status_word = {20'd0, sticky_status, 4'd0, control_state == CONTROL_STOPPING, control_state == CONTROL_RUNNING, control_state == CONTROL_CLEARING, idle_state};
+  assign status_word = {19'd0, saturated, sticky_status, 4'd0, control_state == CONTROL_STOPPING, control_state == CONTROL_RUNNING, control_state == CONTROL_CLEARING, idle_state};
 
   always_comb begin
     register_read_data = '0;
