// ---------------------------------------------------------------------------
// hsi_lane_ctrl.sv
// Triplicated lane controller and its voters
// ---------------------------------------------------------------------------

package hsi_lane_ctrl_pkg;

  import hsi_pkg::*;

  localparam int START_ROOM = 64;
  localparam int ISSUE_ROOM = 32;

  // Wait count
  // The count is a 17-bit XNOR shift register (taps 17 and 14) that starts
  // from zero. WAIT_TIMEOUT is its state after 65,535 steps.
  localparam int                   WAIT_BITS    = 17;
  localparam logic [WAIT_BITS-1:0] WAIT_TIMEOUT = 17'h1_FF01;

  typedef enum logic [3:0] {
    PHASE_HUNT,
    PHASE_REQUEST,
    PHASE_LATCH,
    PHASE_START,
    PHASE_INIT,
    PHASE_RUN,
    PHASE_CLOSE,
    PHASE_STOP,
    PHASE_DRAIN,
    PHASE_ABANDON,
    PHASE_SETTLE,
    PHASE_PUSH
  } phase_t;

  typedef struct packed {
    phase_t                 phase;
    logic                   coder_open;

    // sample position
    logic [7:0]             band;
    logic [6:0]             column;
    logic [6:0]             row;
    logic [1:0]             pace;
    logic                   need_header;

    // read-ahead words held and pop on its way
    logic [1:0]             ahead_count;
    logic                   pop_pending;

    // segment result
    logic                   truncated;
    logic                   settings;
    logic                   unknown;
    logic [7:0]             cause;
    logic                   desc_valid;

    // packetizer handshake, a cycle after the packetizer's own register
    logic                   popped;
    logic                   desc_shown;
    logic                   packet_lost;
    logic                   sent_before;

    // output FIFO room, a cycle old
    logic                   start_room;
    logic                   issue_room;

    // strobes
    logic                   issue;
    logic                   last;
    logic                   start;
    logic                   init_valid;
    logic                   pred_clear;
    logic                   coder_flush;
    logic                   coder_clear;
    logic                   sent;
  } ctrl_state_t;

  typedef struct packed {
    logic [FRAME_BITS-1:0]  frame;
    logic                   raw;
  } ctrl_hold_t;

  typedef struct packed {
    logic [WORDS_BITS-1:0]  words;
    logic [FRAME_BITS-1:0]  frame;
    logic [2:0]             status;
    logic [7:0]             cause;
  } ctrl_desc_t;

  typedef struct packed {
    // input word
    logic                   rd_valid;
    logic                   fifo_pop;
    logic                   header;
    logic                   header_settings;
    logic                   head_double;
    logic [FRAME_BITS-1:0]  header_frame;
    logic                   hunt_done;
    logic                   frame_good;

    // register file and units
    logic                   seg_grant;
    logic                   settings_changed;
    logic                   pred_busy;
    logic                   seg_done;
    logic                   start_room;
    logic                   issue_room;
    logic                   desc_pop;
    logic                   packet_double;

    // position
    logic                   table_match;
    logic                   band_zero;
    logic                   last_band;
    logic                   last_column;
    logic                   last_row;
    logic                   band_step;
    logic                   band_clear;
    logic                   column_step;
    logic                   column_clear;
    logic                   row_step;
    logic                   row_clear;

    // waits and phase groups
    logic                   timeout;
    logic                   pace_done;
    logic                   open;
    logic                   closing;
    logic [7:0]             event_cause;
    logic [7:0]             event_open;

    // settings, size and descriptor fields
    logic                   frame_load;
    logic                   words_load;
  } ctrl_in_t;

  // Consumer votes
  typedef struct packed {
    logic                   issue;
    logic [7:0]             band;
    logic [6:0]             column;
    logic [6:0]             row;
    logic                   last;
    logic                   raw;
    logic                   init_valid;
    logic                   pred_clear;
  } pred_vote_t;

  typedef struct packed {
    logic                   start;
    logic                   raw;
    logic                   init_valid;
    logic                   coder_flush;
    logic                   coder_clear;
  } coder_vote_t;

  // Samples issued, from the position of the next one
  // The constant products are built from shifts, so that synthesis does not
  // spend multiplier blocks on them.
  function automatic logic [19:0] scaled(logic [19:0] value, int factor);
    logic [19:0] sum;
    sum = '0;
    for (int i = 0; i < 20; i++)
      if (((factor >> i) & 1) != 0)
        sum = sum + (value << i);
    return sum;
  endfunction

endpackage

// ===========================================================================
// Vote beside one consumer
// ===========================================================================

// Two consumers that vote the same bits would otherwise share one voter
// after opt_merge, so each consumer's voter keeps its own hierarchy.
(* keep_hierarchy *)
module hsi_lane_vote #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic [WIDTH-1:0] c,
  output logic [WIDTH-1:0] y
);

  hsi_vote #(.WIDTH(WIDTH)) vote (.a, .b, .c, .y);

endmodule

// ===========================================================================
// One copy
// ===========================================================================

(* keep_hierarchy *)
module hsi_lane_ctrl_copy
  import hsi_pkg::*;
  import hsi_lane_ctrl_pkg::*;
#(
  parameter int NBANDS    = 160,
  parameter int SEG_LINES = 64
) (
  input  logic                                          clk,
  input  logic                                          rst,

  // the three copies
  input  ctrl_state_t [2:0]                             states,

  // lane inputs
  input  logic                                          fifo_valid,
  // The abnormal-end bit is read in head_frame, ahead of the copies.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [28:0]                                   rd_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                                          rd_head_double,
  input  logic                                          head_boundary,
  input  logic                                          head_frame,
  input  logic                                          fifo_reset,
  input  logic                                          seg_grant,
  input  logic                                          active_raw,
  input  logic [7:0]                                    table_band,
  input  logic                                          settings_changed,
  input  logic                                          sensor_lost,
  input  logic                                          sync_missing,
  input  logic                                          packet_double,
  input  logic                                          pred_busy,
  input  logic                                          pred_double,
  input  logic                                          seg_done,
  input  logic [WORDS_BITS-1:0]                         seg_words,
  input  logic                                          limit_hit,
  input  logic                                          overflow,
  input  logic                                          start_room,
  input  logic                                          issue_room,
  input  logic                                          coder_double,
  input  logic                                          desc_pop,

  output ctrl_state_t                                   state_q,
  output ctrl_hold_t                                    hold_q,
  output ctrl_desc_t                                    desc_q
);

  localparam int LINE_BITS = $clog2(SEG_LINES);

  ctrl_state_t                     v;
  logic [WAIT_BITS-1:0]            wait_count;
  ctrl_in_t                        in;
  ctrl_state_t                     n;
  logic [WORDS_BITS-1:0]           segment_words;
  logic [7:0]                      table_q;
  logic                            restart;
  logic                            pop;
  logic                            pop_taken;

  // Own vote of the three copies
  hsi_vote #(.WIDTH($bits(ctrl_state_t))) vote_state (
    .a(states[0]), .b(states[1]), .c(states[2]), .y(v)
  );

  // Band-table broadcast
  // The broadcast comes from the register file's vote across the die, so
  // each copy takes the band into a register of its own before it compares.
  always_ff @(posedge clk or posedge rst)
    if (rst)
      table_q <= '0;
    else
      table_q <= table_band;

  // Conditions
  logic       rd_valid;
  logic       header;
  logic       last_band;
  logic       last_column;
  logic       band_step;
  logic       column_step;
  logic       phase_open;
  logic       phase_closing;
  logic [7:0] event_cause;

  // A word popped in the previous cycle is still at the head, so nothing is
  // offered until the pair has moved.
  assign rd_valid      = v.ahead_count != '0 && !v.pop_pending;
  assign header        = rd_data[28];
  assign last_band     = v.band == 8'(NBANDS - 1);
  assign last_column   = v.column == 7'(NCOLS - 1);
  assign band_step     = v.issue || (v.phase == PHASE_INIT && table_q == v.band);
  assign column_step   = v.issue && last_band;
  assign phase_open    = v.phase inside {PHASE_LATCH, PHASE_START, PHASE_INIT, PHASE_RUN, PHASE_CLOSE};
  assign phase_closing = v.phase inside {PHASE_STOP, PHASE_DRAIN, PHASE_ABANDON, PHASE_SETTLE};

  always_comb begin
    event_cause = '0;
    event_cause[CAUSE_CLOCK_LOST]   = sensor_lost;
    event_cause[CAUSE_SYNC_BROKEN]  = sync_missing;
    event_cause[CAUSE_RAM_DOUBLE]   = pred_double || coder_double;
    event_cause[CAUSE_SIZE_LIMIT]   = limit_hit && v.coder_open && !v.start;
    event_cause[CAUSE_OUT_OVERFLOW] = overflow;
    event_cause[CAUSE_FIFO_RESET]   = fifo_reset;
    event_cause[CAUSE_PACKET_ECC]   = v.packet_lost;
  end

  assign in = '{
    // input word
    rd_valid:          rd_valid,
    fifo_pop:          fifo_valid && (v.ahead_count != 2'd2 || v.pop_pending),
    header:            header,
    header_settings:   rd_data[27],
    head_double:       rd_head_double,
    header_frame:      rd_data[FRAME_BITS-1:0],
    hunt_done:         head_boundary,
    frame_good:        head_frame && rd_data[LINE_BITS-1:0] == v.row[LINE_BITS-1:0],

    // register file and units
    seg_grant:         seg_grant,
    settings_changed:  settings_changed,
    pred_busy:         pred_busy,
    seg_done:          seg_done,
    start_room:        start_room,
    issue_room:        issue_room,
    desc_pop:          desc_pop,
    packet_double:     packet_double,

    // position
    table_match:       table_q == v.band,
    band_zero:         v.band == '0,
    last_band:         last_band,
    last_column:       last_column,
    last_row:          v.row == 7'(SEG_LINES - 1),
    band_step:         band_step,
    band_clear:        v.phase == PHASE_LATCH || (band_step && last_band),
    column_step:       column_step,
    column_clear:      v.phase == PHASE_LATCH || (column_step && last_column),
    row_step:          column_step && last_column,
    row_clear:         v.phase == PHASE_LATCH,

    // waits and phase groups
    timeout:           wait_count == WAIT_TIMEOUT,
    pace_done:         v.pace == '0,
    open:              phase_open,
    closing:           phase_closing,
    event_cause:       event_cause,
    event_open:        phase_open || phase_closing ? event_cause : '0,

    // settings, size and descriptor fields
    frame_load:        v.phase == PHASE_HUNT && rd_valid && head_boundary,
    words_load:        (v.phase inside {PHASE_CLOSE, PHASE_DRAIN} && seg_done)
                       || (v.phase == PHASE_ABANDON && v.pace == '0)
  };

  assign pop_taken = v.popped && !v.sent && !v.sent_before;

  // Next state
  always_comb begin
    logic [7:0] fault_cause;
    logic       fault_now;
    logic       line_fault;
    logic       pop_double;

    n       = v;
    pop     = 1'b0;
    restart = 1'b0;

    n.issue       = 1'b0;
    n.last        = 1'b0;
    n.start       = 1'b0;
    n.init_valid  = 1'b0;
    n.pred_clear  = 1'b0;
    n.coder_flush = 1'b0;
    n.coder_clear = 1'b0;
    n.sent        = 1'b0;

    fault_cause = '0;
    fault_now   = 1'b0;
    line_fault  = 1'b0;
    pop_double  = 1'b0;

    // Descriptor handshake
    // The pop and the lost-packet pulse come from registers in the
    // packetizer and are taken into registers here before they act, so
    // that no packetizer decision reaches this next state in its own cycle.
    // The packetizer decides a pop a cycle before it arrives, so a pop that
    // arrives in the cycle of a time-out push or the cycle after belonged
    // to the descriptor that the push replaced, and is dropped.
    n.start_room  = in.start_room;
    n.issue_room  = in.issue_room;
    n.popped      = in.desc_pop;
    n.packet_lost = in.packet_double;
    n.sent_before = v.sent;
    if (pop_taken)
      n.desc_valid = 1'b0;

    // position, after an issue or a band-table entry
    n.band   = in.band_clear ? '0 : v.band + 8'(in.band_step);
    n.column = in.column_clear ? '0 : v.column + 7'(in.column_step);
    n.row    = in.row_clear ? '0 : v.row + 7'(in.row_step);
    if (in.row_step)
      n.need_header = !in.last_row;

    if (v.pace != '0)
      n.pace = v.pace - 1'b1;

    // settings changed while a segment is open
    if (in.open || in.closing)
      n.settings = v.settings || in.settings_changed;

    case (v.phase)

      // Discard input up to a segment boundary
      PHASE_HUNT: begin
        restart = 1'b1;
        if (in.rd_valid) begin
          pop = 1'b1;
          if (in.hunt_done)
            n.phase = PHASE_REQUEST;
        end
      end

      // Ask the register file for the active set
      PHASE_REQUEST: begin
        if (in.seg_grant) begin
          n.phase = PHASE_LATCH;
          restart = 1'b1;
        end else if (in.timeout) begin
          n.phase = PHASE_HUNT;
          restart = 1'b1;
        end
      end

      // Segment settings, one cycle after the grant
      PHASE_LATCH: begin
        n.truncated   = 1'b0;
        n.settings    = 1'b0;
        n.unknown     = 1'b0;
        n.pace        = '0;
        n.need_header = 1'b0;
        n.coder_open  = 1'b0;
        n.phase       = PHASE_START;
        restart       = 1'b1;
      end

      // Coder start once the predictor is idle and the header fits
      PHASE_START: begin
        if (!in.pred_busy && v.start_room) begin
          n.start      = 1'b1;
          n.coder_open = 1'b1;
          n.phase      = PHASE_INIT;
          restart      = 1'b1;
        end else if (in.timeout) begin
          fault_now = 1'b1;
          fault_cause[CAUSE_OUT_OVERFLOW] = !v.start_room;
        end
      end

      // Band table, NBANDS entries from band 0
      PHASE_INIT: begin
        if (in.table_match) begin
          n.init_valid = 1'b1;
          restart      = 1'b1;
          if (in.last_band)
            n.phase = PHASE_RUN;
        end else if (!in.band_zero || in.timeout) begin
          fault_now = 1'b1;
        end
      end

      // Samples, one every 3 cycles
      PHASE_RUN: begin
        if (v.need_header) begin
          if (in.rd_valid) begin
            // A header word with a double-bit error is popped for its fault,
            // so the segment is charged to the RAM and not to a frame jump.
            if (in.head_double) begin
              pop        = 1'b1;
              pop_double = 1'b1;
            end else begin
              restart = 1'b1;
              if (!in.header || !in.frame_good) begin
                // Left in the FIFO, because it may start the next segment
                line_fault = 1'b1;
                fault_cause[CAUSE_SYNC_BROKEN] = 1'b1;
              end else begin
                pop           = 1'b1;
                n.need_header = 1'b0;
                n.settings    = v.settings || in.settings_changed || in.header_settings;
              end
            end
          end
        end else if (v.pace == '0 && in.rd_valid) begin
          if (in.header) begin
            fault_now = 1'b1;
            fault_cause[CAUSE_SYNC_BROKEN] = 1'b1;
          end else if (v.issue_room) begin
            pop        = v.band[0];
            pop_double = v.band[0] && in.head_double;
            n.issue    = 1'b1;
            n.pace     = 2'd2;
            restart    = 1'b1;
            if (in.last_band && in.last_column && in.last_row) begin
              n.last  = 1'b1;
              n.phase = PHASE_CLOSE;
            end
          end
        end

        if (in.timeout) begin
          fault_now = 1'b1;
          if (in.rd_valid)
            fault_cause[CAUSE_OUT_OVERFLOW] = 1'b1;
          else
            fault_cause[CAUSE_SYNC_BROKEN] = 1'b1;
        end
      end

      // Every sample issued, coder closing
      // The coder closes by itself after the last sample and takes no flush
      // then, so an event here only marks the segment, which still ends at
      // seg_done with the coder's size.
      PHASE_CLOSE: begin
        if (in.event_cause != '0)
          n.truncated = 1'b1;
        if (in.seg_done) begin
          n.phase = PHASE_PUSH;
          restart = 1'b1;
        end else if (in.timeout) begin
          n.truncated   = 1'b1;
          n.unknown     = 1'b1;
          n.pred_clear  = 1'b1;
          n.coder_clear = 1'b1;
          n.phase       = PHASE_ABANDON;
          n.pace        = 2'd3;
          restart       = 1'b1;
        end
      end

      // Truncated, samples in flight reach the coder
      PHASE_STOP: begin
        if (in.pace_done && (!in.pred_busy || in.timeout)) begin
          n.unknown     = v.unknown || in.pred_busy;
          n.pred_clear  = 1'b1;
          n.coder_flush = v.coder_open;
          n.phase       = v.coder_open ? PHASE_DRAIN : PHASE_SETTLE;
          restart       = 1'b1;
        end
      end

      // Coder padding the body
      PHASE_DRAIN: begin
        if (in.seg_done) begin
          n.phase = PHASE_SETTLE;
          restart = 1'b1;
        end else if (in.timeout) begin
          n.unknown     = 1'b1;
          n.pred_clear  = 1'b1;
          n.coder_clear = 1'b1;
          n.phase       = PHASE_ABANDON;
          n.pace        = 2'd3;
          restart       = 1'b1;
        end
      end

      // Coder hung. Its clear stops the writes and keeps the word count,
      // which is then taken as the size.
      PHASE_ABANDON: begin
        if (in.pace_done) begin
          n.phase = PHASE_SETTLE;
          restart = 1'b1;
        end
      end

      // Predictor idle before the descriptor leaves
      PHASE_SETTLE: begin
        if (!in.pred_busy || in.timeout) begin
          n.phase = PHASE_PUSH;
          restart = 1'b1;
        end
      end

      // Descriptor out once the previous one is taken. A descriptor that is
      // never taken is overwritten after the timeout.
      PHASE_PUSH: begin
        n.coder_open = 1'b0;
        if (!v.desc_valid || pop_taken || in.timeout) begin
          n.desc_valid = 1'b1;
          n.sent       = 1'b1;
          n.phase      = PHASE_HUNT;
          restart      = 1'b1;
        end
      end

      default: begin
        n.phase = PHASE_HUNT;
        restart = 1'b1;
      end

    endcase

    // Read-ahead
    // The lane moves the pair a cycle after the pop, from its own vote of
    // this count, and the count follows the same rule here.
    n.pop_pending = pop;
    case ({in.fifo_pop, v.pop_pending})
      2'b10:   n.ahead_count = v.ahead_count + 2'd1;
      2'b01:   n.ahead_count = v.ahead_count - 2'd1;
      default: n.ahead_count = v.ahead_count;
    endcase

    // Faults of an open segment
    if (in.open && v.phase != PHASE_CLOSE && in.event_cause != '0)
      fault_now = 1'b1;

    if (pop_double) begin
      fault_now = 1'b1;
      fault_cause[CAUSE_RAM_DOUBLE] = 1'b1;
    end

    // Causes of the segment
    // Every event from LATCH to SETTLE is kept, and the phase's own fault
    // bits are set only where that phase also truncates.
    // A lane never raises cause bit 5 itself, so its vote is left unread.
    n.cause = (v.phase == PHASE_LATCH ? '0 : v.cause) | in.event_open | fault_cause;
    n.cause[CAUSE_PLL_LOCK] = 1'b0;

    // Truncation
    // A refused line header has already restarted the wait. It is kept out
    // of the restart below, which would otherwise wait for the frame compare.
    // A withdrawn start leaves the coder closed, so that STOP flushes no
    // coder that was never started. A cut in INIT clears the band that the
    // table entries stepped, because no sample was issued.
    if (fault_now || line_fault) begin
      n.issue      = 1'b0;
      n.last       = 1'b0;
      n.init_valid = 1'b0;
      n.start      = 1'b0;
      n.coder_open = v.coder_open;
      n.truncated  = 1'b1;
      n.phase      = PHASE_STOP;
      n.pace       = 2'd2;
      if (v.phase == PHASE_INIT)
        n.band = '0;
    end

    if (fault_now)
      restart = 1'b1;

    // The packetizer sees the descriptor from the cycle after its push, when
    // the time stamp has been taken. The arriving pop hides it at once,
    // ahead of its own register, and for one cycle more, so that a
    // descriptor kept after a dropped pop is also hidden for two cycles.
    n.desc_shown = n.desc_valid && !n.sent && !in.desc_pop && !v.popped;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst)
      state_q <= '0;
    else
      state_q <= n;

  // Wait count
  // Each copy shifts its own count and is not voted, because only the
  // time-out reads it. A flipped count moves the time-out of its own copy
  // alone, which the other two outvote, and the next restart of the voted
  // state clears it again. The count has no reset and is cleared
  // synchronously, so the clear uses the flip-flops' reset input instead
  // of a LUT per bit. HUNT clears it in every cycle, so it is zero whenever
  // HUNT is left. The shift register needs no carry chain.
  always_ff @(posedge clk)
    if (restart)
      wait_count <= '0;
    else
      wait_count <= {wait_count[WAIT_BITS-2:0], wait_count[16] ~^ wait_count[13]};

  // Segment frame, raw bit, size and descriptor
  // These are written once or twice per segment and are voted where they
  // are read, but not rewritten from the vote. Feeding the vote back would
  // double their LUT cost, and a flipped copy is still masked and is
  // reloaded in the next segment. The descriptor takes this copy's own
  // size and frame for the same reason.
  always_ff @(posedge clk or posedge rst)
    if (rst)
      desc_q <= '0;
    else if (n.sent)
      desc_q <= '{
        words:      segment_words,
        frame:      {hold_q.frame[FRAME_BITS-1:LINE_BITS], LINE_BITS'(0)},
        status:     {v.unknown, v.settings, v.truncated},
        cause:      v.cause & ~(8'd1 << CAUSE_PLL_LOCK)
      };

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      hold_q <= '0;
    end else begin
      // The line bits of a boundary frame are zero, so they are not stored.
      if (in.frame_load)
        hold_q.frame <= {in.header_frame[FRAME_BITS-1:LINE_BITS], LINE_BITS'(0)};
      if (v.phase == PHASE_LATCH)
        hold_q.raw <= active_raw;
    end

  // The size has no reset, because LATCH clears it before any read, so the
  // clear uses the flip-flops' reset input and the load needs no LUT.
  always_ff @(posedge clk)
    if (v.phase == PHASE_LATCH)
      segment_words <= '0;
    else if (in.words_load)
      segment_words <= seg_words;

endmodule

// ===========================================================================
// Three copies and the consumers' votes
// ===========================================================================

module hsi_lane_ctrl
  import hsi_pkg::*;
  import hsi_lane_ctrl_pkg::*;
#(
  parameter int NBANDS    = 160,
  parameter int SEG_LINES = 64
) (
  input  logic                  clk,
  input  logic                  rst,

  // input FIFO and read-ahead
  input  logic                  fifo_valid,
  input  logic [28:0]           rd_data,
  input  logic                  rd_head_double,
  output logic [2:0][2:0]       ahead,
  input  logic                  fifo_reset,

  // register file and monitors
  output logic                  seg_request,
  output logic [FRAME_BITS-1:0] seg_frame,
  input  logic                  seg_grant,
  input  logic [7:0]            active_mode,
  // Bytes below a whole word are dropped from the size limit.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [23:0]           active_size_limit,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [71:0]           time_code,
  input  logic [7:0]            table_band,
  input  logic [5:0]            table_limit,
  input  logic                  settings_changed,
  input  logic                  sensor_lost,
  input  logic                  sync_missing,
  input  logic                  packet_double,

  // predictor
  output logic                  issue,
  output logic [13:0]           sample,
  output logic [7:0]            band,
  output logic [6:0]            column,
  output logic [5:0]            row,
  output logic                  last,
  output logic                  raw,
  output logic                  init_valid,
  output logic [7:0]            init_band,
  output logic [5:0]            init_limit,
  output logic                  pred_clear,
  input  logic                  pred_busy,
  input  logic                  pred_double,

  // coder
  output logic                  start,
  output logic                  coder_raw,
  output logic                  coder_init,
  output logic [WORDS_BITS-1:0] word_limit,
  output logic                  coder_flush,
  output logic                  coder_clear,
  input  logic                  seg_done,
  input  logic [WORDS_BITS-1:0] seg_words,
  input  logic                  limit_hit,
  input  logic                  overflow,
  input  logic [9:0]            fifo_free,
  input  logic                  coder_double,

  // packetizer
  output logic                  open_valid,
  output logic [FRAME_BITS-1:0] open_frame,
  output logic                  desc_valid,
  output seg_desc_t             desc,
  input  logic                  desc_pop,
  output logic [7:0]            fault_cause,
  output logic                  segment_sent
);

  localparam int LINE_BITS = $clog2(SEG_LINES);

  if (SEG_LINES < 2 || SEG_LINES > 64 || (SEG_LINES & (SEG_LINES - 1)) != 0) begin : gen_lines_check
    $error("SEG_LINES must be a power of two from 2 to 64");
  end
  if (NBANDS % 2 != 0 || NBANDS > 256) begin : gen_bands_check
    $error("NBANDS must be even and at most 256");
  end

  // The line bits of both frame numbers are zero and are left out of the
  // votes, because a kept voter cannot see that its inputs are constant.
  typedef struct packed {
    phase_t                        phase;
    logic                          desc_shown;
    logic                          sent;
    logic [FRAME_BITS-1:LINE_BITS] frame;
    logic [WORDS_BITS-1:0]         words;
    logic [FRAME_BITS-1:LINE_BITS] desc_frame;
    logic [2:0]                    status;
    logic [7:0]                    cause;
  } pkt_vote_t;

  typedef struct packed {
    phase_t                        phase;
    logic                          sent;
    logic                          truncated;
    logic [7:0]                    cause;
    logic [FRAME_BITS-1:LINE_BITS] frame;
  } regs_vote_t;

  ctrl_state_t [2:0]                        states;
  ctrl_desc_t                               descs [3];
  pred_vote_t                               pred;
  coder_vote_t                              coder;
  pkt_vote_t                                pkt;
  regs_vote_t                               regs;
  logic [71:0]                              segment_time;
  logic [71:0]                              desc_time;
  logic [5:0]                               table_limit_q;

  ctrl_hold_t                               holds [3];

  // -------------------------------------------------------------------------
  // Lane inputs
  // -------------------------------------------------------------------------

  // Decoded once here, because none of them reads a vote. The frame of a
  // line header is compared above its line bits against check_frame, and
  // each copy compares the line bits against its own row.
  logic                          head_boundary;
  logic                          head_frame;
  logic                          start_room;
  logic                          issue_room;
  logic [FRAME_BITS-1:LINE_BITS] check_frame;

  assign head_boundary = rd_data[28] && rd_data[LINE_BITS-1:0] == '0 && !rd_head_double
                         && !sensor_lost && !sync_missing;
  assign head_frame    = rd_data[FRAME_BITS-1:LINE_BITS] == check_frame && !rd_data[26];
  assign start_room    = fifo_free >= 10'(START_ROOM);
  assign issue_room    = fifo_free >= 10'(ISSUE_ROOM);

  // -------------------------------------------------------------------------
  // Copies
  // -------------------------------------------------------------------------

  for (genvar i = 0; i < 3; i++) begin : gen_copy_outputs
    assign ahead[i] = {states[i].ahead_count, states[i].pop_pending};
  end

  (* keep_hierarchy *)
  hsi_lane_ctrl_copy #(.NBANDS(NBANDS), .SEG_LINES(SEG_LINES)) copy_0 (
    .clk, .rst, .states,
    .fifo_valid, .rd_data, .rd_head_double, .head_boundary, .head_frame, .fifo_reset,
    .seg_grant, .active_raw (active_mode[0]), .table_band, .settings_changed, .sensor_lost,
    .sync_missing, .packet_double, .pred_busy, .pred_double, .seg_done, .seg_words, .limit_hit,
    .overflow, .start_room, .issue_room, .coder_double, .desc_pop,
    .state_q(states[0]), .hold_q(holds[0]), .desc_q(descs[0])
  );

  (* keep_hierarchy *)
  hsi_lane_ctrl_copy #(.NBANDS(NBANDS), .SEG_LINES(SEG_LINES)) copy_1 (
    .clk, .rst, .states,
    .fifo_valid, .rd_data, .rd_head_double, .head_boundary, .head_frame, .fifo_reset,
    .seg_grant, .active_raw (active_mode[0]), .table_band, .settings_changed, .sensor_lost,
    .sync_missing, .packet_double, .pred_busy, .pred_double, .seg_done, .seg_words, .limit_hit,
    .overflow, .start_room, .issue_room, .coder_double, .desc_pop,
    .state_q(states[1]), .hold_q(holds[1]), .desc_q(descs[1])
  );

  (* keep_hierarchy *)
  hsi_lane_ctrl_copy #(.NBANDS(NBANDS), .SEG_LINES(SEG_LINES)) copy_2 (
    .clk, .rst, .states,
    .fifo_valid, .rd_data, .rd_head_double, .head_boundary, .head_frame, .fifo_reset,
    .seg_grant, .active_raw (active_mode[0]), .table_band, .settings_changed, .sensor_lost,
    .sync_missing, .packet_double, .pred_busy, .pred_double, .seg_done, .seg_words, .limit_hit,
    .overflow, .start_room, .issue_room, .coder_double, .desc_pop,
    .state_q(states[2]), .hold_q(holds[2]), .desc_q(descs[2])
  );

  // -------------------------------------------------------------------------
  // Predictor
  // -------------------------------------------------------------------------

  pred_vote_t pred_copies [3];

  for (genvar i = 0; i < 3; i++) begin : gen_pred_copies
    assign pred_copies[i] = '{
      issue:      states[i].issue,
      band:       states[i].band,
      column:     states[i].column,
      row:        states[i].row,
      last:       states[i].last,
      raw:        holds[i].raw,
      init_valid: states[i].init_valid,
      pred_clear: states[i].pred_clear
    };
  end

  hsi_lane_vote #(.WIDTH($bits(pred_vote_t))) vote_predictor (
    .a(pred_copies[0]), .b(pred_copies[1]), .c(pred_copies[2]), .y(pred)
  );

  assign issue      = pred.issue;
  assign band       = pred.band;
  assign column     = pred.column;
  assign row        = pred.row[5:0];
  assign last       = pred.last;
  assign raw        = pred.raw;
  assign init_valid = pred.init_valid;
  assign pred_clear = pred.pred_clear;

  // The sample is loaded in every cycle, because the predictor reads it only
  // with issue, one cycle after the sample is taken.
  always_ff @(posedge clk)
    sample <= pred.band[0] ? rd_data[27:14] : rd_data[13:0];

  // Forwarded band-table entry
  // An entry is forwarded in the cycle after the copies matched its band
  // against their own, so the band is the voted band of that cycle and
  // only the limit needs the register of the broadcast.
  always_ff @(posedge clk) begin
    table_limit_q <= table_limit;
    init_band     <= pred.band;
    init_limit    <= table_limit_q;
  end

  // -------------------------------------------------------------------------
  // Coder
  // -------------------------------------------------------------------------

  coder_vote_t coder_copies [3];

  for (genvar i = 0; i < 3; i++) begin : gen_coder_copies
    assign coder_copies[i] = '{
      start:       states[i].start,
      raw:         holds[i].raw,
      init_valid:  states[i].init_valid,
      coder_flush: states[i].coder_flush,
      coder_clear: states[i].coder_clear
    };
  end

  hsi_lane_vote #(.WIDTH($bits(coder_vote_t))) vote_coder (
    .a(coder_copies[0]), .b(coder_copies[1]), .c(coder_copies[2]), .y(coder)
  );

  assign start       = coder.start;
  assign coder_raw   = coder.raw;
  assign coder_init  = coder.init_valid;
  assign coder_flush = coder.coder_flush;
  assign coder_clear = coder.coder_clear;

  // -------------------------------------------------------------------------
  // Packetizer
  // -------------------------------------------------------------------------

  pkt_vote_t pkt_copies [3];

  for (genvar i = 0; i < 3; i++) begin : gen_pkt_copies
    assign pkt_copies[i] = '{
      phase:      states[i].phase,
      desc_shown: states[i].desc_shown,
      sent:       states[i].sent,
      frame:      holds[i].frame[FRAME_BITS-1:LINE_BITS],
      words:      descs[i].words,
      desc_frame: descs[i].frame[FRAME_BITS-1:LINE_BITS],
      status:     descs[i].status,
      cause:      descs[i].cause
    };
  end

  hsi_lane_vote #(.WIDTH($bits(pkt_vote_t))) vote_packetizer (
    .a(pkt_copies[0]), .b(pkt_copies[1]), .c(pkt_copies[2]), .y(pkt)
  );

  // Segment registers of a single copy
  // They inform the coder's word limit at its start, the frame check of
  // the line headers and the trailer of their own segment, so an upset
  // spoils at most that segment. The frame numbers of the open segment and
  // of the descriptor stay in the copies, so that an upset cannot relabel
  // a segment. The time stamps hold the supervisor's SECDED codeword, which
  // the packetizer corrects in the trailer. The line and sample counts are
  // taken from the voted position, which in the cycle after the push is
  // still that of the last issue.
  logic [7:0]                    segment_mode;
  logic [7:0]                    desc_mode;
  logic [6:0]                    desc_lines;
  logic [19:0]                   desc_samples;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      segment_time <= '0;
      segment_mode <= '0;
      desc_time    <= '0;
      desc_mode    <= '0;
      desc_lines   <= '0;
      desc_samples <= '0;
    end else begin
      if (pkt.phase == PHASE_LATCH) begin
        segment_time <= time_code;
        segment_mode <= active_mode;
      end
      if (pkt.sent) begin
        desc_time    <= segment_time;
        desc_mode    <= segment_mode;
        desc_lines   <= pred.row + 7'(pred.band != '0 || pred.column != '0);
        desc_samples <= scaled(20'(pred.row), NCOLS * NBANDS) + scaled(20'(pred.column), NBANDS)
                        + 20'(pred.band);
      end
    end

  // A size limit of 4 MiB or more saturates the word limit. The limit has
  // no reset, so that the saturation uses the flip-flops' set input, and
  // the coder takes it only at start, after LATCH.
  always_ff @(posedge clk)
    if (pkt.phase == PHASE_LATCH && active_size_limit[23:22] != '0)
      word_limit <= '1;
    else if (pkt.phase == PHASE_LATCH)
      word_limit <= active_size_limit[21:3];

  // Frame of the line-header check
  // HUNT leaves at the boundary header that the copies take their frame
  // from, which is then the last one loaded here.
  always_ff @(posedge clk)
    if (pkt.phase == PHASE_HUNT)
      check_frame <= rd_data[FRAME_BITS-1:LINE_BITS];

  assign desc = '{
    words:      pkt.words,
    frame:      {pkt.desc_frame, LINE_BITS'(0)},
    time_code:  desc_time,
    mode:       desc_mode,
    status:     pkt.status,
    cause:      pkt.cause,
    lines:      desc_lines,
    samples:    desc_samples
  };

  assign open_valid = !(pkt.phase inside {PHASE_HUNT, PHASE_REQUEST});
  assign open_frame = {pkt.frame, LINE_BITS'(0)};
  assign desc_valid = pkt.desc_shown;

  // -------------------------------------------------------------------------
  // Register file
  // -------------------------------------------------------------------------

  regs_vote_t regs_copies [3];

  for (genvar i = 0; i < 3; i++) begin : gen_regs_copies
    assign regs_copies[i] = '{
      phase:     states[i].phase,
      sent:      states[i].sent,
      truncated: states[i].truncated,
      cause:     states[i].cause,
      frame:     holds[i].frame[FRAME_BITS-1:LINE_BITS]
    };
  end

  hsi_lane_vote #(.WIDTH($bits(regs_vote_t))) vote_registers (
    .a(regs_copies[0]), .b(regs_copies[1]), .c(regs_copies[2]), .y(regs)
  );

  assign seg_request  = regs.phase == PHASE_REQUEST;
  assign seg_frame    = {regs.frame, LINE_BITS'(0)};
  assign segment_sent = regs.sent;

  // One pulse per truncated segment, and RAM and FIFO faults while idle
  always_comb begin
    fault_cause = '0;
    if (regs.sent && regs.truncated)
      fault_cause = regs.cause;
    if (regs.phase inside {PHASE_HUNT, PHASE_REQUEST}) begin
      fault_cause[CAUSE_RAM_DOUBLE] |= (regs.phase == PHASE_HUNT && rd_head_double)
                                       || pred_double || coder_double;
      fault_cause[CAUSE_FIFO_RESET] |= fifo_reset;
    end
  end

endmodule
