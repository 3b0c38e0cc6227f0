// ---------------------------------------------------------------------------
// hsi_host.sv
// SPI host port, triplicated register file and band table
// ---------------------------------------------------------------------------

module hsi_host #(
  parameter int NBANDS    = 160,
  parameter int SEG_LINES = 64
) (
  input  logic              core_clk,
  input  logic              core_rst,
  input  logic              core_por,
  input  logic              por,

  input  logic              spi_sck,
  input  logic              spi_cs_n,
  input  logic              spi_mosi,
  output logic              spi_miso,
  output logic              irq,

  input  logic              pll_locked,
  input  logic              sensor_active,
  input  logic              core_held,
  input  logic              rx_held,
  input  logic              tx_held,
  output logic [8:0]        reset_toggle,
  input  logic [63:0]       time_stamp,
  input  logic [63:0]       pps_time,

  input  logic [7:0]        seg_request,
  input  logic [8*26-1:0]   seg_frame,
  output logic [7:0]        seg_grant,
  output logic [7:0]        active_mode,
  output logic [23:0]       active_size_limit,
  output logic [7:0]        table_band,
  output logic [5:0]        table_limit,
  output logic [8*7-1:0]    lane_delay,
  input  logic [7:0]        segment_sent,
  input  logic [8*8-1:0]    fault_cause,
  input  logic [7:0]        ecc_corrected
);

  import hsi_host_pkg::*;

  // registers that a read selects
  typedef struct packed {
    logic [7:0]   mode_staging;
    logic [23:0]  size_staging;
    logic         commit_pending;
    logic [55:0]  lane_delay;
    logic [7:0]   fault;
    logic [127:0] segments;
    logic [63:0]  faults;
    logic [63:0]  corrected;
    logic [7:0]   faults_full;
    logic [7:0]   corrected_full;
    logic [31:0]  time_high;
  } readable_t;

  // response control and parked band write
  typedef struct packed {
    logic         read_pending2;
    logic         park_valid;
    logic [7:0]   park_band;
    logic [5:0]   park_limit;
  } response_t;

  // read decode of the held address
  typedef struct packed {
    logic         id;
    logic         status;
    logic         camera_mode;
    logic         size_limit;
    logic         band_commit;
    logic         fault;
    logic         time_lo;
    logic         time_hi;
    logic         pps_lo;
    logic         pps_hi;
    logic [7:0]   lane_delay;
    logic [7:0]   lane_status;
    logic         band;
  } read_select_t;

  logic                       command_toggle;
  logic                       command_tag;
  logic                       command_write;
  logic [15:0]                command_address;
  logic [31:0]                command_data;
  logic [4:0]                 levels;

  regs_t                      state_0;
  regs_t                      state_1;
  regs_t                      state_2;
  regs_t [2:0]                copies;
  logic [2:0]                 event_seen;
  logic [2:0][TABLE_WORD-1:0] words_a;
  logic [2:0][TABLE_WORD-1:0] words_b;
  logic [7:0]                 fault;
  logic [13:0]                word_address;
  logic                       band_access;
  logic                       lane_delay_access;
  logic                       lane_status_access;
  logic [7:0]                 lane_select;
  command_t                   command_select;
  read_select_t               read_select;
  logic [7:0]                 lane_faulted;
  logic [7:0]                 fault_set;
  readable_t [2:0]            readable_copies;
  readable_t                  readable_select;
  readable_t                  readable;
  response_t [2:0]            response_copies;
  response_t                  response_voted;
  logic [TABLE_WORD-1:0]      voted_b;
  logic [7:0]                 data_b;
  logic                       single_b;
  logic                       double_b;
  logic [5:0]                 band_limit;
  logic [31:0]                read_value;
  logic [31:0]                read_data;
  logic                       unused;

  assign copies = {state_2, state_1, state_0};

  // ------------------------------------------------------------------------
  // SPI framing
  // ------------------------------------------------------------------------

  hsi_spi spi (
    .por             (por),
    .spi_sck         (spi_sck),
    .spi_cs_n        (spi_cs_n),
    .spi_mosi        (spi_mosi),
    .spi_miso        (spi_miso),
    .core_held       (core_held),
    .rx_held         (rx_held),
    .tx_held         (tx_held),
    .pll_locked      (pll_locked),
    .done_tag        ({state_2.done_tag, state_1.done_tag, state_0.done_tag}),
    .read_data       (read_data),
    .command_toggle  (command_toggle),
    .command_tag     (command_tag),
    .command_write   (command_write),
    .command_address (command_address),
    .command_data    (command_data)
  );

  // ------------------------------------------------------------------------
  // Status levels into the core
  // ------------------------------------------------------------------------

  hsi_sync2 #(.WIDTH(5)) level_sync (
    .clk (core_clk),
    .rst (1'b0),
    .d   ({tx_held, rx_held, core_held, sensor_active, pll_locked}),
    .q   (levels)
  );

  // ------------------------------------------------------------------------
  // Command and lane event decode
  // ------------------------------------------------------------------------

  // The held command and the lane events reach the copies unvoted, so each
  // is decoded once here rather than in every copy.
  assign word_address       = command_address[15:2];
  assign band_access        = command_address[15:10] == ADDR_BAND_LIMIT[15:10];
  assign lane_delay_access  = command_address[15:5] == ADDR_LANE_DELAY[15:5];
  assign lane_status_access = command_address[15:5] == ADDR_LANE_STATUS[15:5];

  always_comb
    for (int i = 0; i < 8; i++)
      lane_select[i] = command_address[4:2] == 3'(i);

  always_comb begin
    command_select             = '0;
    command_select.camera_mode = word_address == ADDR_CAMERA_MODE[15:2];
    command_select.size_limit  = word_address == ADDR_SIZE_LIMIT[15:2];
    command_select.reset_cmd   = word_address == ADDR_RESET_CMD[15:2];
    command_select.band_commit = word_address == ADDR_BAND_COMMIT[15:2];
    command_select.fault       = word_address == ADDR_FAULT[15:2];
    command_select.lane_delay  = lane_delay_access ? lane_select : 8'h00;
    command_select.time_lo     = word_address == ADDR_TIME_LO[15:2];
    command_select.band_access = band_access;
    command_select.band_valid  = band_access && command_address[9:2] <= 8'(NBANDS - 1);
  end

  always_comb begin
    read_select             = '0;
    read_select.id          = word_address == ADDR_ID[15:2];
    read_select.status      = word_address == ADDR_STATUS[15:2];
    read_select.camera_mode = command_select.camera_mode;
    read_select.size_limit  = command_select.size_limit;
    read_select.band_commit = command_select.band_commit;
    read_select.fault       = command_select.fault;
    read_select.time_lo     = command_select.time_lo;
    read_select.time_hi     = word_address == ADDR_TIME_HI[15:2];
    read_select.pps_lo      = word_address == ADDR_PPS_LO[15:2];
    read_select.pps_hi      = word_address == ADDR_PPS_HI[15:2];
    read_select.lane_delay  = command_select.lane_delay;
    read_select.lane_status = lane_status_access ? lane_select : 8'h00;
    read_select.band        = command_select.band_valid;
  end

  always_comb begin
    fault_set = '0;
    for (int i = 0; i < 8; i++) begin
      lane_faulted[i] = fault_cause[8*i +: 8] != '0;
      fault_set       = fault_set | fault_cause[8*i +: 8];
    end
  end

  // ------------------------------------------------------------------------
  // Register file copies
  // ------------------------------------------------------------------------

  // Every copy votes the three states itself and forms its own next state,
  // so an upset of one voter or of one copy's logic changes that copy only.
  (* keep *) hsi_regs_copy #(.NBANDS(NBANDS), .SEG_LINES(SEG_LINES)) copy_0 (
    .clk (core_clk), .por (core_por), .rst (core_rst),
    .copies, .state (state_0),
    .command_toggle, .command_tag, .command_write, .command_select,
    .command_band (command_address[9:2]), .command_data,
    .event_seen (event_seen[0]), .events (event_seen), .time_stamp_high (time_stamp[63:32]),
    .seg_request, .seg_frame, .segment_sent, .lane_faulted, .fault_set, .ecc_corrected,
    .word_a (words_a[0]), .word_b (words_b[0]), .words_a, .words_b
  );

  (* keep *) hsi_regs_copy #(.NBANDS(NBANDS), .SEG_LINES(SEG_LINES)) copy_1 (
    .clk (core_clk), .por (core_por), .rst (core_rst),
    .copies, .state (state_1),
    .command_toggle, .command_tag, .command_write, .command_select,
    .command_band (command_address[9:2]), .command_data,
    .event_seen (event_seen[1]), .events (event_seen), .time_stamp_high (time_stamp[63:32]),
    .seg_request, .seg_frame, .segment_sent, .lane_faulted, .fault_set, .ecc_corrected,
    .word_a (words_a[1]), .word_b (words_b[1]), .words_a, .words_b
  );

  (* keep *) hsi_regs_copy #(.NBANDS(NBANDS), .SEG_LINES(SEG_LINES)) copy_2 (
    .clk (core_clk), .por (core_por), .rst (core_rst),
    .copies, .state (state_2),
    .command_toggle, .command_tag, .command_write, .command_select,
    .command_band (command_address[9:2]), .command_data,
    .event_seen (event_seen[2]), .events (event_seen), .time_stamp_high (time_stamp[63:32]),
    .seg_request, .seg_frame, .segment_sent, .lane_faulted, .fault_set, .ecc_corrected,
    .word_a (words_a[2]), .word_b (words_b[2]), .words_a, .words_b
  );

  // ------------------------------------------------------------------------
  // Consumer votes
  // ------------------------------------------------------------------------

  // Each reader outside the copies takes its own vote of the fields it
  // reads, so no voter feeds two of them. The voters keep their hierarchy,
  // because the read response votes some of the same fields.
  hsi_reader_vote #(.WIDTH(40)) lane_vote (
    .a ({state_0.grant, state_0.mode_active, state_0.size_active}),
    .b ({state_1.grant, state_1.mode_active, state_1.size_active}),
    .c ({state_2.grant, state_2.mode_active, state_2.size_active}),
    .y ({seg_grant, active_mode, active_size_limit})
  );

  hsi_reader_vote #(.WIDTH(14)) broadcast_vote (
    .a ({state_0.table_band, state_0.table_limit}),
    .b ({state_1.table_band, state_1.table_limit}),
    .c ({state_2.table_band, state_2.table_limit}),
    .y ({table_band, table_limit})
  );

  hsi_reader_vote #(.WIDTH(56)) delay_vote (
    .a (state_0.lane_delay), .b (state_1.lane_delay), .c (state_2.lane_delay), .y (lane_delay)
  );

  hsi_reader_vote #(.WIDTH(8)) interrupt_vote (
    .a (state_0.fault), .b (state_1.fault), .c (state_2.fault), .y (fault)
  );

  assign irq = |fault;

  // ------------------------------------------------------------------------
  // Read response
  // ------------------------------------------------------------------------

  // The read multiplexer and the response register are one copy behind
  // votes of their own. The register vote gates every bit with its read
  // select, so the multiplexer is an OR of the gated bits. An upset there
  // spoils one read.
  assign readable_copies[0] = '{state_0.mode_staging, state_0.size_staging, state_0.commit_pending,
                                state_0.lane_delay, state_0.fault, state_0.segments, state_0.faults,
                                state_0.corrected, state_0.faults_full, state_0.corrected_full,
                                state_0.time_high};
  assign readable_copies[1] = '{state_1.mode_staging, state_1.size_staging, state_1.commit_pending,
                                state_1.lane_delay, state_1.fault, state_1.segments, state_1.faults,
                                state_1.corrected, state_1.faults_full, state_1.corrected_full,
                                state_1.time_high};
  assign readable_copies[2] = '{state_2.mode_staging, state_2.size_staging, state_2.commit_pending,
                                state_2.lane_delay, state_2.fault, state_2.segments, state_2.faults,
                                state_2.corrected, state_2.faults_full, state_2.corrected_full,
                                state_2.time_high};

  assign response_copies[0] = '{state_0.read_pending2, state_0.park_valid, state_0.park_band,
                                state_0.park_limit};
  assign response_copies[1] = '{state_1.read_pending2, state_1.park_valid, state_1.park_band,
                                state_1.park_limit};
  assign response_copies[2] = '{state_2.read_pending2, state_2.park_valid, state_2.park_band,
                                state_2.park_limit};

  always_comb begin
    readable_select                = '0;
    readable_select.mode_staging   = {8{read_select.camera_mode}};
    readable_select.size_staging   = {24{read_select.size_limit}};
    readable_select.commit_pending = read_select.band_commit;
    readable_select.fault          = {8{read_select.fault}};
    readable_select.time_high      = {32{read_select.time_hi}};
    for (int i = 0; i < 8; i++) begin
      readable_select.lane_delay[7*i +: 7]  = {7{read_select.lane_delay[i]}};
      readable_select.segments[16*i +: 16]  = {16{read_select.lane_status[i]}};
      readable_select.faults[8*i +: 8]      = {8{read_select.lane_status[i]}};
      readable_select.corrected[8*i +: 8]   = {8{read_select.lane_status[i]}};
      readable_select.faults_full[i]        = read_select.lane_status[i];
      readable_select.corrected_full[i]     = read_select.lane_status[i];
    end
  end

  hsi_select_vote #(.WIDTH($bits(readable_t))) read_vote (
    .a      (readable_copies[0]),
    .b      (readable_copies[1]),
    .c      (readable_copies[2]),
    .select (readable_select),
    .y      (readable)
  );

  hsi_reader_vote #(.WIDTH($bits(response_t))) response_vote (
    .a (response_copies[0]), .b (response_copies[1]), .c (response_copies[2]),
    .y (response_voted)
  );

  hsi_reader_vote #(.WIDTH(TABLE_WORD)) read_word_vote (
    .a (words_b[0]), .b (words_b[1]), .c (words_b[2]), .y (voted_b)
  );

  hsi_secded_dec #(.DATA(8)) read_decode (
    .word (voted_b), .data (data_b), .single (single_b), .double (double_b)
  );

  assign band_limit = (response_voted.park_valid && response_voted.park_band == command_address[9:2])
                      ? response_voted.park_limit : data_b[5:0];

  always_comb begin
    read_value = {24'h0, readable.mode_staging}
               | {8'h0, readable.size_staging}
               | {31'h0, readable.commit_pending}
               | {24'h0, readable.fault}
               | readable.time_high
               | ({32{read_select.id}}      & ID_VALUE)
               | ({32{read_select.status}}  & {27'h0, levels})
               | ({32{read_select.time_lo}} & time_stamp[31:0])
               | ({32{read_select.pps_lo}}  & pps_time[31:0])
               | ({32{read_select.pps_hi}}  & pps_time[63:32])
               | ({32{read_select.band}}    & {26'h0, band_limit});
    for (int i = 0; i < 8; i++)
      read_value = read_value
                 | {25'h0, readable.lane_delay[7*i +: 7]}
                 | {readable.corrected[8*i +: 8] | {8{readable.corrected_full[i]}},
                    readable.faults[8*i +: 8] | {8{readable.faults_full[i]}},
                    readable.segments[16*i +: 16]};
  end

  // Held from the read until the next command, which the SPI side needs.
  // The register keeps its hierarchy so that the crossing list can name it.
  hsi_copy_reg #(.WIDTH(32)) response (
    .clk (core_clk),
    .rst (core_por),
    .d   (response_voted.read_pending2 ? read_value : read_data),
    .q   (read_data)
  );

  // Band-table errors have no register of their own.
  assign unused = &{1'b0, command_address[1:0], data_b[7:6], single_b, double_b};

  // Each supervisor copy receives the reset toggles of one register-file
  // copy, so no synchronizer is fed through a voter.
  assign reset_toggle = {state_2.reset_toggle, state_1.reset_toggle, state_0.reset_toggle};

endmodule
