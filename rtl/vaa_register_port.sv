// Register port. The cfg_clk side holds each four-phase request in registers
// and passes only the request and acknowledge levels across the clock
// domains. The core side copies the held request, performs it in one cycle
// outside core reset, sets the read data, then acknowledges. It also keeps
// the control state machine, the status and gap count registers and the
// staging registers of the wide table entries.
module vaa_register_port
  import vaa_pkg::*;
(
  // cfg_clk side
  input  logic                           cfg_clk,
  input  logic                           cfg_reset,
  input  logic                           cfg_req,
  input  logic                           cfg_write,
  input  logic [15:0]                    cfg_addr,
  input  logic [31:0]                    cfg_wdata,
  output logic                           cfg_ack,
  output logic [31:0]                    cfg_rdata,

  // core_clk side
  input  logic                           clock,
  input  logic                           reset,
  input  logic                           handshake_reset,
  input  logic                           scan_en,

  // Control
  output logic                           input_enable,
  output logic                           clear_request,
  input  logic                           clear_done,
  output logic [GAP_COUNT_WIDTH-1:0]     gap_count,

  // Idle and events
  input  logic                           ingress_idle,
  input  logic                           writer_idle,
  input  logic                           reader_idle,
  input  logic                           predictor_idle,
  input  logic                           packer_idle,
  input  logic                           short_cell_event,
  input  logic                           long_cell_event,
  input  logic                           fragment_event,
  input  logic                           saturation_event,

  // Table buses
  output logic                           channel_ce,
  output logic                           channel_we,
  output logic [CHANNEL_INDEX_WIDTH-1:0] channel_addr,
  output logic [CHANNEL_ENTRY_WIDTH-1:0] channel_wdata,
  input  logic [CHANNEL_ENTRY_WIDTH-1:0] channel_rdata,
  output logic                           cossin_ce,
  output logic                           cossin_we,
  output logic [COSSIN_INDEX_WIDTH-1:0]  cossin_addr,
  output logic [SAMPLE_WIDTH-1:0]        cossin_wdata,
  input  logic [SAMPLE_WIDTH-1:0]        cossin_rdata,
  output logic                           gap_ce,
  output logic                           gap_we,
  output logic [GAP_INDEX_WIDTH-1:0]     gap_addr,
  output logic [GAP_ENTRY_WIDTH-1:0]     gap_wdata,
  input  logic [GAP_ENTRY_WIDTH-1:0]     gap_rdata
);

  // cfg_clk side
  logic        core_acknowledge;
  logic        request_level;
  logic        acknowledge;
  logic        acknowledge_sync;
  logic        request_start;
  logic        rdata_load;
  logic        held_clock;
  logic        rdata_clock;
  logic        held_write;
  logic [15:0] held_address;
  logic [31:0] held_data;
  logic [31:0] read_hold;

  assign request_start = cfg_req & ~request_level & ~acknowledge & ~acknowledge_sync;
  assign rdata_load = acknowledge_sync & ~acknowledge;
  assign cfg_ack = acknowledge & ~cfg_reset;

  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      request_level <= 1'b0;
      acknowledge <= 1'b0;
    end
    else begin
      if (request_start)
        request_level <= 1'b1;
      else if (~cfg_req & acknowledge)
        request_level <= 1'b0;
      acknowledge <= acknowledge_sync;
    end
  end

  vaa_clock_gate held_gate (.clock(cfg_clk), .enable(request_start), .test_enable(scan_en), .gated_clock(held_clock));

  always_ff @(posedge held_clock) begin
    held_write <= cfg_write;
    held_address <= cfg_addr;
    held_data <= cfg_wdata;
  end

  // The read data hold register is stable from a core cycle before the
  // acknowledge rises until the core performs the next access, a cfg reset
  // included, so it is captured here under the synchronized acknowledge.
  vaa_clock_gate rdata_gate (.clock(cfg_clk), .enable(rdata_load | cfg_reset), .test_enable(scan_en), .gated_clock(rdata_clock));

  always_ff @(posedge rdata_clock) begin
    if (cfg_reset)
      cfg_rdata <= '0;
    else
      cfg_rdata <= read_hold;
  end

  vaa_sync acknowledge_synchronizer (.clock(cfg_clk), .data_in(core_acknowledge), .data_out(acknowledge_sync));

  // core_clk side
  typedef enum logic [1:0] {
    HANDSHAKE_WAIT        = 2'd0,
    HANDSHAKE_ACCESS      = 2'd1,
    HANDSHAKE_CAPTURE     = 2'd2,
    HANDSHAKE_ACKNOWLEDGE = 2'd3
  } handshake_state_t;

  typedef enum logic [1:0] {
    CONTROL_IDLE     = 2'd0,
    CONTROL_CLEARING = 2'd1,
    CONTROL_RUNNING  = 2'd2,
    CONTROL_STOPPING = 2'd3
  } control_state_t;

  logic             request_sync;
  handshake_state_t handshake_state;
  logic             access_start;
  logic             perform;
  logic             table_read_pending;

  vaa_sync request_synchronizer (.clock(clock), .data_in(request_level), .data_out(request_sync));

  assign access_start = (handshake_state == HANDSHAKE_WAIT) & request_sync & ~core_acknowledge;
  assign perform = (handshake_state == HANDSHAKE_ACCESS) & ~reset;

  // Handshake, reset by the register-port reset alone
  always_ff @(posedge clock) begin
    if (handshake_reset) begin
      handshake_state <= HANDSHAKE_WAIT;
      core_acknowledge <= 1'b0;
    end
    else begin
      case (handshake_state)
        HANDSHAKE_WAIT: begin
          if (access_start)
            handshake_state <= HANDSHAKE_ACCESS;
          if (~request_sync)
            core_acknowledge <= 1'b0;
        end
        HANDSHAKE_ACCESS: begin
          if (perform)
            handshake_state <= HANDSHAKE_CAPTURE;
        end
        HANDSHAKE_CAPTURE: begin
          handshake_state <= HANDSHAKE_ACKNOWLEDGE;
        end
        HANDSHAKE_ACKNOWLEDGE: begin
          handshake_state <= HANDSHAKE_WAIT;
          core_acknowledge <= 1'b1;
        end
      endcase
    end
  end

  // Request copied under the synchronized request
  logic        access_clock;
  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_data;

  vaa_clock_gate access_gate (.clock(clock), .enable(access_start), .test_enable(scan_en), .gated_clock(access_clock));

  always_ff @(posedge access_clock) begin
    access_write <= held_write;
    access_address <= held_address;
    access_data <= held_data;
  end

  // Address decode
  control_state_t control_state;
  logic           control_enable;
  logic           idle_state;
  logic           register_region;
  logic           channel_region;
  logic           gap_region;
  logic           cossin_region;
  logic           control_address;
  logic           status_address;
  logic           gap_count_address;
  logic           guarded;
  logic           granted;
  logic           register_write;
  logic [1:0]     gap_word;

  assign idle_state = (control_state == CONTROL_IDLE);
  assign register_region = (access_address[15:12] == 4'd0);
  assign channel_region = (access_address[15:12] == 4'd1);
  assign gap_region = (access_address[15:12] == 4'd2);
  assign cossin_region = (access_address[15:12] == 4'd3);
  assign control_address = register_region & (access_address[11:0] == 12'd0);
  assign status_address = register_region & (access_address[11:0] == 12'd1);
  assign gap_count_address = register_region & (access_address[11:0] == 12'd2);
  assign guarded = channel_region | gap_region | cossin_region | gap_count_address;
  assign granted = perform & idle_state;
  assign register_write = perform & access_write;
  assign gap_word = access_address[1:0];

  // Table buses, driven only in the cycle of the access
  assign channel_ce = granted & channel_region & (~access_write | access_address[0]);
  assign channel_we = access_write;
  assign channel_addr = access_address[8:1];
  assign cossin_ce = granted & cossin_region;
  assign cossin_we = access_write;
  assign cossin_addr = access_address[7:0];
  assign cossin_wdata = access_data;
  assign gap_ce = granted & gap_region & (~access_write | (gap_word == 2'd3));
  assign gap_we = access_write;
  assign gap_addr = access_address[7:2];

  // Staging registers of the channel and gap entries
  logic        channel_staging_clock;
  logic [31:0] channel_staging;

  vaa_clock_gate channel_staging_gate (
    .clock      (clock),
    .enable     (reset | (granted & access_write & channel_region & ~access_address[0])),
    .test_enable(scan_en),
    .gated_clock(channel_staging_clock)
  );

  always_ff @(posedge channel_staging_clock) begin
    if (reset)
      channel_staging <= '0;
    else
      channel_staging <= access_data;
  end

  for (genvar word = 0; word < 3; word++) begin : gap_staging
    logic        staging_clock;
    logic [31:0] value;

    vaa_clock_gate gate (
      .clock      (clock),
      .enable     (reset | (granted & access_write & gap_region & (gap_word == 2'(word)))),
      .test_enable(scan_en),
      .gated_clock(staging_clock)
    );

    always_ff @(posedge staging_clock) begin
      if (reset)
        value <= '0;
      else
        value <= access_data;
    end
  end

  assign channel_wdata = {access_data, channel_staging};
  assign gap_wdata = {access_data, gap_staging[2].value, gap_staging[1].value, gap_staging[0].value};

  // Control and status registers
  logic       all_idle;
  logic [3:0] sticky_status;
  logic [3:0] sticky_clear;
  logic [3:0] sticky_set;
  logic       busy_access_event;
  logic       saturated;
  logic       saturated_clear;

  assign busy_access_event = perform & guarded & ~idle_state;
  assign sticky_clear = (register_write & status_address) ? access_data[11:8] : 4'd0;
  assign sticky_set = {fragment_event, busy_access_event, long_cell_event, short_cell_event};
  assign saturated_clear = register_write & status_address & access_data[12];

  always_ff @(posedge clock) begin
    all_idle <= ingress_idle & writer_idle & reader_idle & predictor_idle & packer_idle;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      control_enable <= 1'b0;
      control_state <= CONTROL_IDLE;
      sticky_status <= '0;
      saturated <= 1'b0;
      gap_count <= '0;
    end
    else begin
      if (register_write & control_address)
        control_enable <= access_data[0];
      if (register_write & gap_count_address & idle_state)
        gap_count <= (access_data > 32'(GAP_COUNT_MAX)) ? 7'(GAP_COUNT_MAX) : access_data[6:0];
      sticky_status <= (sticky_status & ~sticky_clear) | sticky_set;
      saturated <= (saturated & ~saturated_clear) | saturation_event;
      case (control_state)
        CONTROL_IDLE: begin
          if (control_enable)
            control_state <= CONTROL_CLEARING;
        end
        CONTROL_CLEARING: begin
          if (clear_done & control_enable)
            control_state <= CONTROL_RUNNING;
          else if (clear_done)
            control_state <= CONTROL_IDLE;
        end
        CONTROL_RUNNING: begin
          if (~control_enable)
            control_state <= CONTROL_STOPPING;
        end
        CONTROL_STOPPING: begin
          if (all_idle)
            control_state <= CONTROL_IDLE;
        end
      endcase
    end
  end

  assign input_enable = (control_state == CONTROL_RUNNING) & control_enable;
  assign clear_request = (control_state == CONTROL_CLEARING);

  // Read data: registers in the access cycle, table words one cycle later
  logic [31:0] status_word;
  logic [31:0] register_read_data;
  logic [31:0] table_read_data;

  assign status_word = {19'd0, saturated, sticky_status, 4'd0, control_state == CONTROL_STOPPING, control_state == CONTROL_RUNNING, control_state == CONTROL_CLEARING, idle_state};

  always_comb begin
    register_read_data = '0;
    if (~access_write & control_address)
      register_read_data = {31'd0, control_enable};
    if (~access_write & status_address)
      register_read_data = status_word;
    if (~access_write & gap_count_address & idle_state)
      register_read_data = {25'd0, gap_count};
  end

  always_comb begin
    table_read_data = cossin_rdata;
    if (channel_region)
      table_read_data = access_address[0] ? channel_rdata[63:32] : channel_rdata[31:0];
    if (gap_region)
      table_read_data = gap_rdata[32*gap_word +: 32];
  end

  always_ff @(posedge clock) begin
    if (handshake_reset)
      table_read_pending <= 1'b0;
    else
      table_read_pending <= (channel_ce | gap_ce | cossin_ce) & ~access_write;
  end

  // The read data hold register has no reset. The handshake reset acts here
  // a few ns after cfg_rst_n falls, while the cfg_clk side can still load
  // cfg_rdata from it up to its own reset's second edge, so a clear would
  // change the data under that load.
  always_ff @(posedge clock) begin
    if (perform)
      read_hold <= register_read_data;
    else if (table_read_pending)
      read_hold <= table_read_data;
  end

endmodule
