// Gap predictor. Positions arrive from the reader in order, at most one a
// cycle, and a position that equals the gap entry at the head of a two-entry
// prefetch queue is predicted from four window taps in four cycles: tap read,
// multiply, sum with rounding and saturation, window write. Rows interleave in
// position order, so a tap four or more positions back is always written before
// it is read, and taps of distance 1 to 3 on a gap read zero from the gap flags.
// After reset or any change of the gap table, the table is scanned once to find
// how many entries can match (the strictly increasing prefix), so that the
// prefetch wraps to entry 0 exactly at the end of that list for every cell.
module vaa_predictor
  import vaa_pkg::*;
#(
  localparam int SLOTS = 4 * WINDOW_COLUMNS,
  localparam int SLOT_BITS = (SLOTS > 64) ? 7 : 6
) (
  input  logic                               clock,
  input  logic                               reset,
  input  logic                               scan_en,

  input  logic [GAP_COUNT_WIDTH-1:0]         gap_count,
  input  logic                               gap_ce,
  input  logic                               gap_we,
  input  logic [GAP_INDEX_WIDTH-1:0]         gap_addr,
  input  logic [GAP_ENTRY_WIDTH-1:0]         gap_wdata,
  output logic [GAP_ENTRY_WIDTH-1:0]         gap_rdata,

  input  logic                               sum_valid,
  input  logic [SAMPLE_WIDTH-1:0]            sum_data,
  input  logic                               sum_clip,
  output logic                               predictor_ready,

  output logic                               fill_enable,
  output logic [SLOT_BITS-1:0]               fill_slot,
  output logic [SAMPLE_WIDTH-1:0]            fill_data,
  output logic                               predict_enable,
  output logic [SLOT_BITS-1:0]               predict_slot,
  output logic [SAMPLE_WIDTH-1:0]            predict_data,
  output logic [3:0][SLOT_BITS-1:0]          tap_slot,
  input  logic [3:0][SAMPLE_WIDTH-1:0]       tap_data,
  output logic [SLOT_BITS-1:0]               drain_slot,

  output logic                               drain_valid,
  output logic [POSITION_WIDTH-1:0]          drain_position,

  output logic                               fill_saturated,
  output logic                               predict_saturated,

  output logic                               predictor_idle
);

  localparam int TAPS = 4;
  localparam int COEFFICIENT_WIDTH = 11;
  localparam int DISTANCE_WIDTH = 7;
  localparam int TAP_FIELD_WIDTH = 29;
  localparam int DISTANCE_OFFSET = 2 * COEFFICIENT_WIDTH;
  localparam int POSITION_OFFSET = TAPS * TAP_FIELD_WIDTH;
  localparam int ENTRY_WIDTH = POSITION_OFFSET + POSITION_WIDTH;
  localparam int PRODUCT_WIDTH = COMPONENT_WIDTH + COEFFICIENT_WIDTH;
  localparam int TOTAL_WIDTH = PRODUCT_WIDTH + 3;
  localparam int ROUND_SHIFT = 9;
  localparam int DISTANCE_LIMIT = SLOTS - 1;
  localparam int LAST_POSITION = POSITIONS_PER_CELL - 1;
  localparam bit SLOTS_POWER_OF_TWO = (SLOTS == (1 << SLOT_BITS));

  // Gap table, shared with the register port while the block is idle
  logic                       table_read;
  logic [GAP_COUNT_WIDTH-1:0] table_index;
  logic [GAP_ENTRY_WIDTH-1:0] table_read_data;

  vaa_sram_64x256 gap_table (
    .clock     (clock),
    .enable    (gap_ce | table_read),
    .write     (gap_ce & gap_we),
    .address   (gap_ce ? gap_addr : table_index[GAP_INDEX_WIDTH-1:0]),
    .write_data(gap_wdata),
    .read_data (table_read_data)
  );

  assign gap_rdata = table_read_data;

  // Restart after any table access or gap count change
  logic [GAP_COUNT_WIDTH-1:0] gap_count_seen;
  logic                       restart;

  always_ff @(posedge clock)
    gap_count_seen <= gap_count;

  assign restart = reset | gap_ce | (gap_count != gap_count_seen);

  // Prefetch queue: table_entry is the registered SRAM output, head_entry the
  // older entry. The head is head_entry when it is valid, else table_entry.
  logic                       scanning;
  logic [GAP_COUNT_WIDTH-1:0] list_length;
  logic [POSITION_WIDTH-1:0]  scan_position;
  logic                       scan_pending;
  logic                       scan_check;
  logic                       fetch_pending;
  logic                       entry_valid;
  logic                       head_valid;
  logic [ENTRY_WIDTH-1:0]     table_entry;
  logic [ENTRY_WIDTH-1:0]     head_entry;
  logic [ENTRY_WIDTH-1:0]     head;
  logic                       match;
  logic [1:0]                 queued;
  logic                       scan_issue;
  logic                       scan_accept;
  logic                       scan_done;
  logic                       fetch_issue;
  logic                       head_load;
  logic                       table_clock;
  logic                       head_clock;
  logic [POSITION_WIDTH-1:0]  position;

  assign head = head_valid ? head_entry : table_entry;
  assign match = sum_valid & (head_valid | entry_valid) & (head[POSITION_OFFSET +: POSITION_WIDTH] == position);
  assign queued = 2'(head_valid) + 2'(entry_valid) + 2'(fetch_pending);

  assign scan_issue = scanning & (table_index < gap_count);
  assign scan_accept = scan_check & ((list_length == '0) | (table_entry[POSITION_OFFSET +: POSITION_WIDTH] > scan_position));
  assign scan_done = scanning & ((scan_check & ~scan_accept) | (list_length == gap_count));
  assign fetch_issue = ~scanning & (list_length != '0) & ((queued < 2'd2) | match);
  assign table_read = ~restart & (scan_issue | fetch_issue);
  assign head_load = head_valid ? (match & entry_valid) : (entry_valid & ~match);

  always_ff @(posedge clock) begin
    if (restart) begin
      scanning <= 1'b1;
      table_index <= '0;
      list_length <= '0;
      scan_pending <= 1'b0;
      scan_check <= 1'b0;
      fetch_pending <= 1'b0;
      entry_valid <= 1'b0;
      head_valid <= 1'b0;
    end
    else begin
      scan_pending <= scan_issue & ~scan_done;
      scan_check <= scan_pending & ~scan_done;
      fetch_pending <= fetch_issue;
      entry_valid <= fetch_pending | (entry_valid & head_valid & ~match);
      head_valid <= head_valid ? (~match | entry_valid) : (entry_valid & ~match);
      if (scan_accept)
        list_length <= list_length + 1'b1;
      if (scan_done) begin
        scanning <= 1'b0;
        table_index <= '0;
      end
      else if (scan_issue)
        table_index <= table_index + 1'b1;
      else if (fetch_issue)
        table_index <= (table_index + 1'b1 == list_length) ? '0 : table_index + 1'b1;
    end
  end

  always_ff @(posedge clock) begin
    if (scan_accept)
      scan_position <= table_entry[POSITION_OFFSET +: POSITION_WIDTH];
  end

  assign predictor_ready = ~scanning;

  vaa_clock_gate table_gate (
    .clock      (clock),
    .enable     (scan_pending | fetch_pending),
    .test_enable(scan_en),
    .gated_clock(table_clock)
  );

  always_ff @(posedge table_clock)
    table_entry <= table_read_data[ENTRY_WIDTH-1:0];

  vaa_clock_gate head_gate (
    .clock      (clock),
    .enable     (head_load),
    .test_enable(scan_en),
    .gated_clock(head_clock)
  );

  always_ff @(posedge head_clock)
    head_entry <= table_entry;

  // Position walk and window fill
  logic [2:0] gap_history;

  always_ff @(posedge clock) begin
    if (reset)
      position <= '0;
    else if (sum_valid)
      position <= position + 1'b1;
  end

  always_ff @(posedge clock) begin
    if (sum_valid)
      gap_history <= {gap_history[1:0], match};
  end

  if (SLOTS_POWER_OF_TWO) begin : fill_slot_bits
    assign fill_slot = position[SLOT_BITS-1:0];
  end
  else begin : fill_slot_counter
    logic [SLOT_BITS-1:0] count;

    always_ff @(posedge clock) begin
      if (reset)
        count <= '0;
      else if (sum_valid)
        count <= ((position == POSITION_WIDTH'(LAST_POSITION)) | (count == SLOT_BITS'(SLOTS - 1))) ? '0 : count + 1'b1;
    end

    assign fill_slot = count;
  end

  assign fill_enable = sum_valid;
  assign fill_data = sum_data;

  // Tap selection for the head entry
  logic [TAPS-1:0][SLOT_BITS-1:0] select_slot;
  logic [TAPS-1:0]                select_zero;

  for (genvar tap = 0; tap < TAPS; tap++) begin : tap_select
    logic [DISTANCE_WIDTH-1:0] distance;
    logic [SLOT_BITS:0]        difference;
    logic                      recent_gap;

    assign distance = head[TAP_FIELD_WIDTH * tap + DISTANCE_OFFSET +: DISTANCE_WIDTH];
    assign recent_gap = ((distance == 7'd1) & gap_history[0]) | ((distance == 7'd2) & gap_history[1]) | ((distance == 7'd3) & gap_history[2]);
    assign select_zero[tap] = (distance == '0) | (distance > DISTANCE_WIDTH'(DISTANCE_LIMIT)) | ({1'b0, distance} > position) | recent_gap;

    // Slot of position - distance, for distances up to the slot count minus one
    assign difference = {1'b0, fill_slot} - {1'b0, distance[SLOT_BITS-1:0]};
    assign select_slot[tap] = difference[SLOT_BITS] ? difference[SLOT_BITS-1:0] + SLOT_BITS'(SLOTS) : difference[SLOT_BITS-1:0];
  end

  // Stage 1: tap read
  logic                                     tap_valid;
  logic                                     tap_gap;
  logic                                     tap_clock;
  logic [TAPS-1:0]                          tap_zero;
  logic [TAPS-1:0][2*COEFFICIENT_WIDTH-1:0] tap_coefficient;
  logic [SLOT_BITS-1:0]                     tap_target;

  vaa_clock_gate tap_gate (
    .clock      (clock),
    .enable     (match),
    .test_enable(scan_en),
    .gated_clock(tap_clock)
  );

  always_ff @(posedge tap_clock) begin
    tap_slot <= select_slot;
    tap_zero <= select_zero;
    tap_target <= fill_slot;
    for (int tap = 0; tap < TAPS; tap++)
      tap_coefficient[tap] <= head[TAP_FIELD_WIDTH * tap +: 2 * COEFFICIENT_WIDTH];
  end

  // Stage 2: multiply
  logic                                     multiply_valid;
  logic                                     multiply_gap;
  logic                                     multiply_clock;
  logic [TAPS-1:0][SAMPLE_WIDTH-1:0]        multiply_sample;
  logic [TAPS-1:0][2*COEFFICIENT_WIDTH-1:0] multiply_coefficient;
  logic [SLOT_BITS-1:0]                     multiply_target;

  vaa_clock_gate multiply_gate (
    .clock      (clock),
    .enable     (tap_gap),
    .test_enable(scan_en),
    .gated_clock(multiply_clock)
  );

  always_ff @(posedge multiply_clock) begin
    for (int tap = 0; tap < TAPS; tap++)
      multiply_sample[tap] <= tap_zero[tap] ? '0 : tap_data[tap];
    multiply_coefficient <= tap_coefficient;
    multiply_target <= tap_target;
  end

  // Stage 3: sum of the products, rounded half up and saturated
  logic                                total_valid;
  logic                                total_gap;
  logic                                total_clock;
  logic [TAPS-1:0][PRODUCT_WIDTH-1:0]  total_real_real;
  logic [TAPS-1:0][PRODUCT_WIDTH-1:0]  total_imag_imag;
  logic [TAPS-1:0][PRODUCT_WIDTH-1:0]  total_real_imag;
  logic [TAPS-1:0][PRODUCT_WIDTH-1:0]  total_imag_real;
  logic [SLOT_BITS-1:0]                total_target;

  vaa_clock_gate total_gate (
    .clock      (clock),
    .enable     (multiply_gap),
    .test_enable(scan_en),
    .gated_clock(total_clock)
  );

  for (genvar tap = 0; tap < TAPS; tap++) begin : products
    logic [PRODUCT_WIDTH-1:0] real_real;
    logic [PRODUCT_WIDTH-1:0] imag_imag;
    logic [PRODUCT_WIDTH-1:0] real_imag;
    logic [PRODUCT_WIDTH-1:0] imag_real;

    always_ff @(posedge total_clock) begin
      real_real <= PRODUCT_WIDTH'($signed(multiply_sample[tap][15:0]) * $signed(multiply_coefficient[tap][10:0]));
      imag_imag <= PRODUCT_WIDTH'($signed(multiply_sample[tap][31:16]) * $signed(multiply_coefficient[tap][21:11]));
      real_imag <= PRODUCT_WIDTH'($signed(multiply_sample[tap][15:0]) * $signed(multiply_coefficient[tap][21:11]));
      imag_real <= PRODUCT_WIDTH'($signed(multiply_sample[tap][31:16]) * $signed(multiply_coefficient[tap][10:0]));
    end

    assign total_real_real[tap] = real_real;
    assign total_imag_imag[tap] = imag_imag;
    assign total_real_imag[tap] = real_imag;
    assign total_imag_real[tap] = imag_real;
  end

  always_ff @(posedge total_clock)
    total_target <= multiply_target;

  function automatic logic [COMPONENT_WIDTH-1:0] round_saturate(input logic [TOTAL_WIDTH-1:0] total);
    logic [TOTAL_WIDTH-ROUND_SHIFT-1:0] rounded;
    rounded = total[TOTAL_WIDTH-1:ROUND_SHIFT];
    if (rounded[TOTAL_WIDTH-ROUND_SHIFT-1:COMPONENT_WIDTH-1] == '0)
      return rounded[COMPONENT_WIDTH-1:0];
    else if (rounded[TOTAL_WIDTH-ROUND_SHIFT-1:COMPONENT_WIDTH-1] == '1)
      return rounded[COMPONENT_WIDTH-1:0];
    else if (rounded[TOTAL_WIDTH-ROUND_SHIFT-1])
      return {1'b1, {(COMPONENT_WIDTH - 1){1'b0}}};
    else
      return {1'b0, {(COMPONENT_WIDTH - 1){1'b1}}};
  endfunction

  function automatic logic round_overflow(input logic [TOTAL_WIDTH-1:0] total);
    logic [TOTAL_WIDTH-ROUND_SHIFT-1:0] rounded;
    rounded = total[TOTAL_WIDTH-1:ROUND_SHIFT];
    return (rounded[TOTAL_WIDTH-ROUND_SHIFT-1:COMPONENT_WIDTH-1] != '0) & (rounded[TOTAL_WIDTH-ROUND_SHIFT-1:COMPONENT_WIDTH-1] != '1);
  endfunction

  logic [TOTAL_WIDTH-1:0] real_total;
  logic [TOTAL_WIDTH-1:0] imag_total;

  // The rounding constant enters the adder tree as one more operand
  always_comb begin
    real_total = TOTAL_WIDTH'(1 << (ROUND_SHIFT - 1));
    imag_total = TOTAL_WIDTH'(1 << (ROUND_SHIFT - 1));
    for (int tap = 0; tap < TAPS; tap++) begin
      real_total = real_total + TOTAL_WIDTH'($signed(total_real_real[tap])) - TOTAL_WIDTH'($signed(total_imag_imag[tap]));
      imag_total = imag_total + TOTAL_WIDTH'($signed(total_real_imag[tap])) + TOTAL_WIDTH'($signed(total_imag_real[tap]));
    end
  end

  // Stage 4: window write
  logic store_valid;
  logic store_clock;

  vaa_clock_gate store_gate (
    .clock      (clock),
    .enable     (total_gap),
    .test_enable(scan_en),
    .gated_clock(store_clock)
  );

  logic predict_clip;

  always_ff @(posedge store_clock) begin
    predict_data <= {round_saturate(imag_total), round_saturate(real_total)};
    predict_slot <= total_target;
    predict_clip <= round_overflow(imag_total) | round_overflow(real_total);
  end

  // Saturation events
  // A plane sum at a gap position is replaced by its prediction, so it
  // reaches no grid and is not counted.
  always_ff @(posedge clock) begin
    if (reset)
      fill_saturated <= 1'b0;
    else
      fill_saturated <= sum_valid & sum_clip & ~match;
  end

  assign predict_saturated = predict_enable & predict_clip;

  // Stage valids; a position's drain read follows its last possible write
  always_ff @(posedge clock) begin
    if (reset) begin
      tap_valid <= 1'b0;
      tap_gap <= 1'b0;
      multiply_valid <= 1'b0;
      multiply_gap <= 1'b0;
      total_valid <= 1'b0;
      total_gap <= 1'b0;
      store_valid <= 1'b0;
      predict_enable <= 1'b0;
      drain_valid <= 1'b0;
    end
    else begin
      tap_valid <= sum_valid;
      tap_gap <= match;
      multiply_valid <= tap_valid;
      multiply_gap <= tap_gap;
      total_valid <= multiply_valid;
      total_gap <= multiply_gap;
      store_valid <= total_valid;
      predict_enable <= total_gap;
      drain_valid <= store_valid;
    end
  end

  // Drain
  always_ff @(posedge clock) begin
    if (reset)
      drain_position <= '0;
    else if (drain_valid)
      drain_position <= drain_position + 1'b1;
  end

  if (SLOTS_POWER_OF_TWO) begin : drain_slot_bits
    assign drain_slot = drain_position[SLOT_BITS-1:0];
  end
  else begin : drain_slot_counter
    logic [SLOT_BITS-1:0] count;

    always_ff @(posedge clock) begin
      if (reset)
        count <= '0;
      else if (drain_valid)
        count <= ((drain_position == POSITION_WIDTH'(LAST_POSITION)) | (count == SLOT_BITS'(SLOTS - 1))) ? '0 : count + 1'b1;
    end

    assign drain_slot = count;
  end

  assign predictor_idle = ~(tap_valid | multiply_valid | total_valid | store_valid | drain_valid);

endmodule
