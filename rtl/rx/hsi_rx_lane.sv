// ---------------------------------------------------------------------------
// hsi_rx_lane.sv
// Tap gearbox, word alignment, line states, delay control
// ---------------------------------------------------------------------------

module hsi_rx_lane
  import hsi_pkg::*;
#(
  parameter int NBANDS = 160
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic [3:0]            nibble,
  input  logic                  sync_rise,
  input  logic [FRAME_BITS-1:0] frame,
  input  logic                  sensor_idle,
  output logic                  fifo_valid,
  output logic [28:0]           fifo_data,
  input  logic                  fifo_ready,
  input  logic                  req_toggle,
  input  logic [6:0]            offered,
  output logic                  ack_toggle,
  output logic                  delay_loadn,
  output logic                  delay_move
);

  localparam int SAMPLES     = NCOLS * NBANDS;
  localparam int COUNT_BITS  = $clog2(SAMPLES);
  localparam int LOCK_WORDS  = 4;

  // Delay sequence: LOADN low for LOAD_CYCLES, one MOVE pulse per tap of
  // MOVE_CYCLES, then SETTLE_CYCLES before the tap is hunted again
  localparam int LOAD_CYCLES   = 4;
  localparam int MOVE_CYCLES   = 4;
  localparam int SETTLE_CYCLES = 16;
  localparam int APPLY_BITS    = 10;

  typedef enum logic [2:0] {
    HUNT,
    BLANK,
    LINE,
    SKIP,
    TAIL,
    APPLY
  } line_state_t;

  // -------------------------------------------------------------------------
  // Inputs
  // -------------------------------------------------------------------------

  // The line sync and the idle flag are shared by the eight receivers, which
  // lie across the die, so each receiver takes them into a register of its
  // own. The tap bits are delayed with them, so that a line sync keeps its
  // place in the bit stream.
  logic [3:0] tap_bits;
  logic       line_sync;
  logic       idle;

  hsi_copy_reg #(.WIDTH (6)) inputs (
    .clk, .rst, .d ({nibble, sync_rise, sensor_idle}), .q ({tap_bits, line_sync, idle})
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

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      fill       <= '0;
      word_valid <= 1'b0;
    end else begin
      word_valid <= available >= 5'd14;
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

  // The word compares are registered with the word, to keep them out of the
  // slip decision that closes the loop through the fill count.
  always_ff @(posedge clk) begin
    bits     <= bits_next[13:0];
    word     <= word_next;
    is_train <= word_next == TRAIN_WORD;
    is_start <= word_next == START_WORD;
  end

  // -------------------------------------------------------------------------
  // Settings handshake, rx side
  // -------------------------------------------------------------------------

  // The acknowledge toggle and the applied value are cleared only at
  // configuration, like the delay line they describe.
  // verilator lint_off PROCASSINIT
  logic       ack     = 1'b0;
  logic [6:0] applied = '0;
  // verilator lint_on PROCASSINIT

  logic       req_seen;
  logic       pending;
  logic       captured_request;
  logic [6:0] target;

  hsi_sync2 req_sync (.clk, .rst (1'b0), .d (req_toggle), .q (req_seen));

  assign pending    = req_seen != ack;
  assign ack_toggle = ack;

  // -------------------------------------------------------------------------
  // Line states
  // -------------------------------------------------------------------------

  line_state_t           state;
  logic [1:0]            train_count;
  logic [COUNT_BITS-1:0] sample_count;
  logic                  half;
  logic [13:0]           first_sample;
  logic                  tail_of_line;
  logic                  abnormal;
  logic                  changed;
  logic                  settings_ok;
  logic [APPLY_BITS-1:0] apply_cycle;
  logic [APPLY_BITS-1:0] apply_end;
  logic                  last_sample;
  logic                  line_end;
  logic                  apply_start;
  logic                  dropped;

  assign last_sample = sample_count == COUNT_BITS'(SAMPLES - 1);
  assign line_end    = state == TAIL && word_valid && is_train;
  assign dropped     = fifo_valid && !fifo_ready;

  // A new setting is applied right after a line ended normally. An unlocked
  // tap takes it at once, because it accepts no line and may be unable to
  // lock with its present delay. A locked tap without settings since the
  // last reset, or with the sensor idle, takes it anywhere in blanking.
  assign apply_start = pending
                       && (line_end || state == HUNT
                           || (state == BLANK && (!settings_ok || idle)));

  assign slip = word_valid && !apply_start
                && ((state == HUNT && !is_train)
                    || (state == BLANK && !is_train && !is_start)
                    || (state == TAIL && !is_train));

  assign apply_end = APPLY_BITS'(LOAD_CYCLES + SETTLE_CYCLES - 1)
                     + APPLY_BITS'(MOVE_CYCLES) * APPLY_BITS'(target);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state        <= HUNT;
      train_count  <= '0;
      sample_count <= '0;
      half         <= 1'b0;
      tail_of_line <= 1'b0;
      settings_ok  <= 1'b0;
      apply_cycle  <= '0;
    end else if (apply_start) begin
      state       <= APPLY;
      apply_cycle <= '0;
    end else if (state == APPLY) begin
      apply_cycle <= apply_cycle + 1'b1;
      if (apply_cycle == apply_end) begin
        state       <= HUNT;
        train_count <= '0;
        settings_ok <= 1'b1;
      end
    end else if (line_sync && (state == LINE || state == SKIP))
      state <= BLANK;
    else if (dropped && state == LINE)
      state <= SKIP;
    else if (word_valid)
      case (state)
        HUNT:
          if (!is_train)
            train_count <= '0;
          else begin
            train_count <= train_count + 1'b1;
            if (train_count == 2'(LOCK_WORDS - 1))
              state <= BLANK;
          end

        BLANK:
          if (is_start) begin
            state        <= settings_ok ? LINE : SKIP;
            sample_count <= '0;
            half         <= 1'b0;
          end else if (!is_train) begin
            state       <= HUNT;
            train_count <= '0;
          end

        LINE, SKIP: begin
          half         <= !half;
          sample_count <= sample_count + 1'b1;
          if (last_sample) begin
            state        <= TAIL;
            tail_of_line <= state == LINE;
          end
        end

        default:
          if (is_train)
            state <= BLANK;
          else begin
            state       <= HUNT;
            train_count <= '0;
          end
      endcase

  always_ff @(posedge clk)
    if (word_valid && state == LINE && !half)
      first_sample <= word;

  // -------------------------------------------------------------------------
  // Delay line
  // -------------------------------------------------------------------------

  always_ff @(posedge clk)
    if (apply_start) begin
      target           <= offered;
      captured_request <= req_seen;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      delay_loadn <= 1'b1;
      delay_move  <= 1'b0;
    end else if (state == APPLY) begin
      delay_loadn <= apply_cycle >= APPLY_BITS'(LOAD_CYCLES);
      delay_move  <= apply_cycle >= APPLY_BITS'(LOAD_CYCLES)
                     && apply_cycle < APPLY_BITS'(LOAD_CYCLES)
                                      + APPLY_BITS'(MOVE_CYCLES) * APPLY_BITS'(target)
                     && !apply_cycle[1];
    end else begin
      delay_loadn <= 1'b1;
      delay_move  <= 1'b0;
    end

  always_ff @(posedge clk)
    if (state == APPLY && apply_cycle == apply_end) begin
      ack     <= captured_request;
      applied <= target;
    end

  // -------------------------------------------------------------------------
  // FIFO words
  // -------------------------------------------------------------------------

  // Flags for the next header. A header that the FIFO refused keeps them.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      abnormal <= 1'b0;
      changed  <= 1'b0;
    end else begin
      if (fifo_valid && fifo_ready && fifo_data[28]) begin
        abnormal <= 1'b0;
        changed  <= 1'b0;
      end
      if (line_sync && state == LINE)
        abnormal <= 1'b1;
      if (state == TAIL && word_valid && !is_train && tail_of_line)
        abnormal <= 1'b1;
      if (dropped)
        abnormal <= 1'b1;
      if (state == APPLY && apply_cycle == apply_end && target != applied)
        changed <= 1'b1;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst)
      fifo_valid <= 1'b0;
    else
      fifo_valid <= word_valid && !apply_start
                    && ((state == BLANK && is_start && settings_ok)
                        || (state == LINE && half && !line_sync && !dropped));

  always_ff @(posedge clk)
    if (state == BLANK)
      fifo_data <= {1'b1, changed, abnormal, frame};
    else
      fifo_data <= {1'b0, word, first_sample};

endmodule
