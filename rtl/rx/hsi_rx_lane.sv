// ---------------------------------------------------------------------------
// hsi_rx_lane.sv
// Tap gearbox, word alignment, line states, delay control
// ---------------------------------------------------------------------------

module hsi_rx_lane
  import hsi_pkg::*;
  import hsi_rx_pkg::*;
#(
  parameter int NBANDS = 160
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic [3:0]            nibble,
  input  logic [2:0]            sync_rise,
  input  logic [FRAME_BITS-1:0] frames [3],
  input  logic                  sensor_idle,
  output logic                  fifo_valid,
  output logic [28:0]           fifo_data,
  input  logic                  fifo_ready,
  input  logic                  req_toggle,
  input  logic [6:0]            offered,
  output logic [2:0]            ack_toggle,
  output logic                  delay_loadn,
  output logic                  delay_move
);

  // -------------------------------------------------------------------------
  // Inputs
  // -------------------------------------------------------------------------

  // The line-sync rises of the frame copies and the idle flag are shared by
  // the eight receivers, which lie across the die, so each receiver votes
  // the rises itself and takes them into a register of its own. The tap
  // bits are delayed with them, so that a line sync keeps its place in the
  // bit stream.
  logic [3:0] tap_bits;
  logic       rise;
  logic       line_sync;
  logic       idle;

  hsi_vote rise_vote (.a (sync_rise[0]), .b (sync_rise[1]), .c (sync_rise[2]), .y (rise));

  hsi_copy_reg #(.WIDTH (6)) inputs (
    .clk, .rst, .d ({nibble, rise, sensor_idle}), .q ({tap_bits, line_sync, idle})
  );

  // -------------------------------------------------------------------------
  // Gearbox
  // -------------------------------------------------------------------------

  // Bits enter most significant first. Unconsumed bits sit at the bottom of
  // the shift register, and a slip reads one bit twice, which moves the word
  // boundary by one bit.
  logic [13:0] bits;
  logic [17:0] bits_next;
  logic [4:0]  fill;
  logic [4:0]  available;
  logic        slip;
  logic [13:0] word_next;
  logic [13:0] word;
  logic        word_valid;
  logic        is_train;
  logic        is_start;

  assign bits_next = {bits[13:0], tap_bits[0], tap_bits[1], tap_bits[2], tap_bits[3]};
  assign available = fill + 5'd4;

  // The word compares are registered with the word, to keep them out of the
  // slip decision that closes the loop through the fill count. They are
  // valid only with a word.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      fill       <= '0;
      word_valid <= 1'b0;
      is_train   <= 1'b0;
      is_start   <= 1'b0;
    end else begin
      word_valid <= available >= 5'd14;
      is_train   <= available >= 5'd14 && word_next == TRAIN_WORD;
      is_start   <= available >= 5'd14 && word_next == START_WORD;
      if (available >= 5'd14)
        fill <= available - 5'd14 + 5'(slip);
      else
        fill <= available + 5'(slip);
    end

  always_comb
    case (available)
      5'd14:   word_next = bits_next[13:0];
      5'd15:   word_next = bits_next[14:1];
      5'd16:   word_next = bits_next[15:2];
      5'd17:   word_next = bits_next[16:3];
      default: word_next = bits_next[17:4];
    endcase

  always_ff @(posedge clk) begin
    bits <= bits_next[13:0];
    word <= word_next;
  end

  // -------------------------------------------------------------------------
  // Line state copies
  // -------------------------------------------------------------------------

  logic                 req_seen;
  logic                 header_taken;
  logic                 dropped;
  logic                 last_sample;
  line_state_t  [2:0]   lines;
  delay_state_t [2:0]   delays;

  hsi_sync2 req_sync (.clk, .rst (1'b0), .d (req_toggle), .q (req_seen));

  assign header_taken = fifo_valid && fifo_ready && fifo_data[28];
  assign dropped      = fifo_valid && !fifo_ready;

  hsi_rx_line_copy line_0 (
    .clk, .rst, .lines, .delays, .word_valid, .is_train, .is_start, .last_sample, .line_sync,
    .idle, .dropped, .header_taken, .req_seen, .offered, .state (lines[0]),
    .delay (delays[0])
  );

  hsi_rx_line_copy line_1 (
    .clk, .rst, .lines, .delays, .word_valid, .is_train, .is_start, .last_sample, .line_sync,
    .idle, .dropped, .header_taken, .req_seen, .offered, .state (lines[1]),
    .delay (delays[1])
  );

  hsi_rx_line_copy line_2 (
    .clk, .rst, .lines, .delays, .word_valid, .is_train, .is_start, .last_sample, .line_sync,
    .idle, .dropped, .header_taken, .req_seen, .offered, .state (lines[2]),
    .delay (delays[2])
  );

  // Acknowledge of each copy, synchronized and voted in the core
  assign ack_toggle = {delays[2].ack, delays[1].ack, delays[0].ack};

  // -------------------------------------------------------------------------
  // Delay line
  // -------------------------------------------------------------------------

  hsi_vote #(.WIDTH (2)) delay_pin_vote (
    .a ({lines[0].loadn, lines[0].move}), .b ({lines[1].loadn, lines[1].move}),
    .c ({lines[2].loadn, lines[2].move}), .y ({delay_loadn, delay_move})
  );

  // -------------------------------------------------------------------------
  // FIFO words
  // -------------------------------------------------------------------------

  // The gearbox and the FIFO words take a vote of their own.
  line_phase_t           phase;
  logic                  half;
  logic                  settings_ok;
  logic                  abnormal;
  logic                  changed;
  logic                  word_ack;
  logic [FRAME_BITS-1:0] frame;
  logic                  apply_start;
  logic [13:0]           first_sample;

  hsi_vote #(.WIDTH ($bits(line_phase_t) + 4)) word_vote (
    .a ({lines[0].phase, lines[0].half, lines[0].settings_ok, lines[0].abnormal, lines[0].changed}),
    .b ({lines[1].phase, lines[1].half, lines[1].settings_ok, lines[1].abnormal, lines[1].changed}),
    .c ({lines[2].phase, lines[2].half, lines[2].settings_ok, lines[2].abnormal, lines[2].changed}),
    .y ({phase, half, settings_ok, abnormal, changed})
  );

  hsi_vote word_ack_vote (.a (ack_toggle[0]), .b (ack_toggle[1]), .c (ack_toggle[2]), .y (word_ack));

  hsi_vote #(.WIDTH (FRAME_BITS)) frame_vote (
    .a (frames[0]), .b (frames[1]), .c (frames[2]), .y (frame)
  );

  // A new setting is applied right after a line ended normally. An unlocked
  // tap takes it at once, because it accepts no line and may be unable to
  // lock with its present delay. A locked tap without settings since the
  // last reset, or with the sensor idle, takes it anywhere in blanking.
  assign apply_start = req_seen != word_ack
                       && ((phase == TAIL && is_train) || phase == HUNT
                           || (phase == BLANK && (!settings_ok || idle)));

  assign slip = word_valid && !apply_start
                && ((phase == HUNT && !is_train)
                    || (phase == BLANK && !is_train && !is_start)
                    || (phase == TAIL && !is_train));

  always_ff @(posedge clk)
    if (word_valid && phase == LINE && !half)
      first_sample <= word;

  // -------------------------------------------------------------------------
  // Sample count
  // -------------------------------------------------------------------------

  // The count is a single register of the datapath. A flip in mid-line
  // moves the end of that line, which leaves it short, or long up to the
  // next line sync, and the lane controller truncates the segment. The
  // pair phase stays in the line copies, because a flip of it alone would
  // shift every later pair of the line without changing its length.
  localparam int SAMPLES     = NCOLS * NBANDS;
  localparam int SAMPLE_BITS = $clog2(SAMPLES);

  // The count goes negative at the last sample, so its sign bit is the flag.
  logic [SAMPLE_BITS:0] samples_left;

  always_ff @(posedge clk)
    if (phase != LINE && phase != SKIP)
      samples_left <= (SAMPLE_BITS+1)'(SAMPLES - 2);
    else if (word_valid)
      samples_left <= samples_left - 1'b1;

  assign last_sample = samples_left[SAMPLE_BITS];

  always_ff @(posedge clk or posedge rst)
    if (rst)
      fifo_valid <= 1'b0;
    else
      fifo_valid <= word_valid && !apply_start
                    && ((phase == BLANK && is_start && settings_ok)
                        || (phase == LINE && half && !line_sync && !dropped));

  always_ff @(posedge clk)
    if (phase == BLANK)
      fifo_data <= {1'b1, changed, abnormal, frame};
    else
      fifo_data <= {1'b0, word, first_sample};

endmodule
