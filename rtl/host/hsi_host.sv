// ---------------------------------------------------------------------------
// hsi_host.sv
// SPI host port, triplicated register file and band table
// ---------------------------------------------------------------------------

module hsi_host #(
  parameter int NBANDS = 160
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

  localparam int STATE_BITS = $bits(regs_t);

  logic              command_toggle;
  logic              command_tag;
  logic              command_write;
  logic [15:0]       command_address;
  logic [31:0]       command_data;
  logic [4:0]        levels;

  regs_t             state_0;
  regs_t             state_1;
  regs_t             state_2;
  regs_t             voted;
  bank_t             bank;
  logic [2:0]        event_seen;
  logic              event_voted;
  logic [TABLE_WORD-1:0] word_a [3];
  logic [TABLE_WORD-1:0] word_b [3];
  logic [TABLE_WORD-1:0] voted_a;
  logic [TABLE_WORD-1:0] voted_b;
  logic [7:0]        data_a;
  logic [7:0]        data_b;
  logic              single_a;
  logic              double_a;
  logic              single_b;
  logic              double_b;
  logic              mismatch_b;
  logic              unused;
  logic              band_access;
  logic [7:0]        band;
  logic [2:0]        lane;
  logic [31:0]       read_value;
  logic [55:0]       delays;
  logic [127:0]      segments;
  logic [63:0]       faults;
  logic [63:0]       corrected;
  logic              request_valid;
  logic [25:0]       request_frame;
  logic              write;
  logic [15:0]       register_address;
  logic              frame_match;
  logic              frame_step;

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
    .read_data       (voted.read_data),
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
  // Segment request of the lane in turn
  // ------------------------------------------------------------------------

  always_comb begin
    request_valid = 1'b0;
    request_frame = '0;
    for (int i = 0; i < 8; i++)
      if (voted.grant_lane == 3'(i)) begin
        request_valid = seg_request[i];
        request_frame = seg_frame[26*i +: 26];
      end
  end

  // ------------------------------------------------------------------------
  // Register file copies
  // ------------------------------------------------------------------------

  (* keep *) hsi_regs_copy #(.NBANDS(NBANDS)) copy_0 (
    .clk (core_clk), .por (core_por), .rst (core_rst),
    .voted (voted), .bank (bank), .state (state_0),
    .command_toggle, .command_tag, .command_write, .command_address, .command_data,
    .event_seen (event_seen[0]), .event_voted (event_voted),
    .request_valid, .request_frame, .frame_match,
    .word_a (word_a[0]), .word_b (word_b[0]),
    .data_a, .data_b, .mismatch_b
  );

  (* keep *) hsi_regs_copy #(.NBANDS(NBANDS)) copy_1 (
    .clk (core_clk), .por (core_por), .rst (core_rst),
    .voted (voted), .bank (bank), .state (state_1),
    .command_toggle, .command_tag, .command_write, .command_address, .command_data,
    .event_seen (event_seen[1]), .event_voted (event_voted),
    .request_valid, .request_frame, .frame_match,
    .word_a (word_a[1]), .word_b (word_b[1]),
    .data_a, .data_b, .mismatch_b
  );

  (* keep *) hsi_regs_copy #(.NBANDS(NBANDS)) copy_2 (
    .clk (core_clk), .por (core_por), .rst (core_rst),
    .voted (voted), .bank (bank), .state (state_2),
    .command_toggle, .command_tag, .command_write, .command_address, .command_data,
    .event_seen (event_seen[2]), .event_voted (event_voted),
    .request_valid, .request_frame, .frame_match,
    .word_a (word_a[2]), .word_b (word_b[2]),
    .data_a, .data_b, .mismatch_b
  );

  // ------------------------------------------------------------------------
  // Voters
  // ------------------------------------------------------------------------

  hsi_vote #(.WIDTH(STATE_BITS)) state_vote (
    .a (state_0), .b (state_1), .c (state_2), .y (voted)
  );

  hsi_vote #(.WIDTH(1)) event_vote (
    .a (event_seen[0]), .b (event_seen[1]), .c (event_seen[2]), .y (event_voted)
  );

  hsi_vote #(.WIDTH(TABLE_WORD)) a_vote (
    .a (word_a[0]), .b (word_a[1]), .c (word_a[2]), .y (voted_a)
  );

  hsi_vote #(.WIDTH(TABLE_WORD)) b_vote (
    .a (word_b[0]), .b (word_b[1]), .c (word_b[2]), .y (voted_b)
  );

  // ------------------------------------------------------------------------
  // Band table decode
  // ------------------------------------------------------------------------

  hsi_secded_dec #(.DATA(8)) a_decode (
    .word (voted_a), .data (data_a), .single (single_a), .double (double_a)
  );

  hsi_secded_dec #(.DATA(8)) b_decode (
    .word (voted_b), .data (data_b), .single (single_b), .double (double_b)
  );

  // A word that no copy can restore is left for the host to rewrite, so an
  // uncorrectable word never gets fresh check bits.
  assign mismatch_b = !double_b
                      && (single_b || (word_b[0] ^ word_b[1] | word_b[1] ^ word_b[2]) != '0);

  // ------------------------------------------------------------------------
  // Read multiplexer
  // ------------------------------------------------------------------------

  assign band_access = command_address[15:10] == ADDR_BAND_LIMIT[15:10];
  assign band        = command_address[9:2];
  assign lane        = command_address[4:2];
  assign delays      = voted.lane_delay;
  assign segments    = voted.segments;
  assign faults      = voted.faults;
  assign corrected   = voted.corrected;

  always_comb begin
    read_value = '0;
    if (band_access) begin
      if (band <= 8'(NBANDS - 1))
        read_value = {26'h0, (voted.park_valid && voted.park_band == band) ? voted.park_limit : data_b[5:0]};
    end else if (command_address[15:5] == ADDR_LANE_DELAY[15:5]) begin
      for (int i = 0; i < 8; i++)
        if (lane == 3'(i))
          read_value = {25'h0, delays[7*i +: 7]};
    end else if (command_address[15:5] == ADDR_LANE_STATUS[15:5]) begin
      for (int i = 0; i < 8; i++)
        if (lane == 3'(i))
          read_value = {corrected[8*i +: 8], faults[8*i +: 8], segments[16*i +: 16]};
    end else begin
      case ({command_address[15:2], 2'b00})
        ADDR_ID:          read_value = ID_VALUE;
        ADDR_STATUS:      read_value = {27'h0, levels};
        ADDR_CAMERA_MODE: read_value = {24'h0, voted.mode_staging};
        ADDR_SIZE_LIMIT:  read_value = {8'h0, voted.size_staging};
        ADDR_BAND_COMMIT: read_value = {31'h0, voted.commit_pending};
        ADDR_FAULT:       read_value = {24'h0, voted.fault};
        ADDR_TIME_LO:     read_value = time_stamp[31:0];
        ADDR_TIME_HI:     read_value = voted.time_high;
        ADDR_PPS_LO:      read_value = pps_time[31:0];
        ADDR_PPS_HI:      read_value = pps_time[63:32];
        default:          read_value = '0;
      endcase
    end
  end

  // ------------------------------------------------------------------------
  // Register bank
  // ------------------------------------------------------------------------

  // Register contents are only loaded, counted or selected, so their next
  // values are formed once from the vote and loaded by all three copies. A
  // flip-flop upset in one copy is still outvoted and overwritten on the
  // next clock, but a fault in this logic reaches every copy, as one in the
  // voters does.
  assign write            = event_voted && command_write;
  assign register_address = {command_address[15:2], 2'b00};
  assign frame_match      = voted.active_valid && voted.request_frame == voted.active_frame;
  assign frame_step       = voted.request_valid && !voted.clear_busy && !frame_match;

  always_comb begin
    bank.mode_staging = voted.mode_staging;
    bank.size_staging = voted.size_staging;
    bank.mode_active  = voted.mode_active;
    bank.size_active  = voted.size_active;
    bank.active_frame = voted.active_frame;
    bank.fault        = voted.fault;
    bank.time_high    = voted.time_high;
    bank.read_data    = voted.read_data;

    if (write) begin
      case (register_address)
        ADDR_CAMERA_MODE: bank.mode_staging = command_data[7:0];
        ADDR_SIZE_LIMIT:  bank.size_staging = command_data[23:0];
        ADDR_FAULT:       bank.fault        = voted.fault & ~command_data[7:0];
        default: ;
      endcase
    end

    for (int i = 0; i < 8; i++)
      bank.fault = bank.fault | fault_cause[8*i +: 8];

    // settings of the segment that the next frame number opens
    if (frame_step) begin
      bank.mode_active  = voted.mode_staging;
      bank.size_active  = voted.size_staging;
      bank.active_frame = voted.request_frame;
    end

    if (voted.read_pending2) begin
      bank.read_data = read_value;
      if (register_address == ADDR_TIME_LO)
        bank.time_high = time_stamp[63:32];
    end
  end

  // lane delays and counters
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      bank.lane_delay[7*i +: 7] = voted.lane_delay[7*i +: 7];
      if (write && command_address[15:5] == ADDR_LANE_DELAY[15:5] && lane == 3'(i))
        bank.lane_delay[7*i +: 7] = command_data[6:0];

      // The event is the addend, so that no multiplexer follows the adder.
      bank.segments[16*i +: 16] = segments[16*i +: 16] + 16'(segment_sent[i]);
      bank.faults[8*i +: 8]     = faults[8*i +: 8]
                                  + 8'(fault_cause[8*i +: 8] != '0 && faults[8*i +: 8] != 8'hFF);
      bank.corrected[8*i +: 8]  = corrected[8*i +: 8]
                                  + 8'(ecc_corrected[i] && corrected[8*i +: 8] != 8'hFF);
    end
  end

  // ------------------------------------------------------------------------
  // Outputs
  // ------------------------------------------------------------------------

  assign seg_grant         = voted.grant;
  assign active_mode       = voted.mode_active;
  assign active_size_limit = voted.size_active;
  assign table_band        = voted.table_band;
  assign table_limit       = voted.table_limit;
  assign lane_delay        = voted.lane_delay;

  // Each supervisor copy receives the reset toggles of one register-file
  // copy, so no synchronizer is fed through a voter.
  assign reset_toggle      = {state_2.reset_toggle, state_1.reset_toggle, state_0.reset_toggle};
  assign irq               = |voted.fault;

  // Band-table errors have no register of their own.
  assign unused = &{1'b0, single_a, double_a};

endmodule
