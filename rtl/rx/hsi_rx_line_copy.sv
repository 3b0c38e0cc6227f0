// ---------------------------------------------------------------------------
// hsi_rx_line_copy.sv
// One copy of a receiver's line states and delay control
// ---------------------------------------------------------------------------

(* keep_hierarchy *)
module hsi_rx_line_copy
  import hsi_pkg::*;
  import hsi_rx_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  line_state_t  [2:0]   lines,
  input  delay_state_t [2:0]   delays,
  input  logic                 word_valid,
  input  logic                 is_train,
  input  logic                 is_start,
  input  logic                 last_sample,
  input  logic                 line_sync,
  input  logic                 idle,
  input  logic                 dropped,
  input  logic                 header_taken,
  input  logic                 req_seen,
  input  logic [6:0]           offered,
  output line_state_t          state,
  output delay_state_t         delay
);

  // Own vote
  line_state_t  v;
  delay_state_t d;

  hsi_vote #(.WIDTH ($bits(line_state_t))) line_vote (
    .a (lines[0]), .b (lines[1]), .c (lines[2]), .y (v)
  );

  hsi_vote #(.WIDTH ($bits(delay_state_t))) delay_vote (
    .a (delays[0]), .b (delays[1]), .c (delays[2]), .y (d)
  );

  // The quad count runs from the offered value down to -3, through the
  // quads of the moves and then the four waiting quads.
  localparam logic [QUAD_BITS-1:0] LAST_QUAD = QUAD_BITS'(-3);

  // Conditions
  logic                 apply_start;
  logic                 quad_end;
  logic                 apply_done;
  logic [QUAD_BITS:0]   quads_zero;
  logic [QUAD_BITS-1:0] quads_down;

  assign apply_start = req_seen != d.ack
                       && ((v.phase == TAIL && is_train) || v.phase == HUNT
                           || (v.phase == BLANK && (!v.settings_ok || idle)));
  assign quad_end    = v.count == 2'd3;
  assign apply_done  = v.phase == APPLY && quad_end && v.quads == LAST_QUAD;

  // Decrement in LUTs, cheaper here than a carry chain behind a load mux
  assign quads_zero[0] = 1'b1;
  for (genvar i = 0; i < QUAD_BITS; i++) begin : down
    assign quads_zero[i+1] = quads_zero[i] && !v.quads[i];
    assign quads_down[i]   = v.quads[i] ^ quads_zero[i];
  end

  // -------------------------------------------------------------------------
  // Line states
  // -------------------------------------------------------------------------

  line_state_t n;

  always_comb begin
    n = v;

    // The count runs through the delay sequence and counts training words
    // in HUNT. It rests at zero in every other phase.
    if (apply_start)
      n.count = '0;
    else if (v.phase == LOAD || v.phase == APPLY || (v.phase == HUNT && is_train))
      n.count = v.count + 1'b1;
    else if (v.phase != HUNT || word_valid)
      n.count = '0;

    // The offered value does not change while a request is pending.
    if (v.phase == LOAD)
      n.quads = QUAD_BITS'(offered);
    else if (quad_end)
      n.quads = quads_down;

    if (apply_start)
      n.phase = LOAD;
    else
      case (v.phase)
        LOAD:
          if (quad_end)
            n.phase = APPLY;

        APPLY:
          if (apply_done) begin
            n.phase       = HUNT;
            n.settings_ok = 1'b1;
          end

        HUNT:
          if (is_train && quad_end)
            n.phase = BLANK;

        BLANK:
          if (is_start) begin
            n.phase = v.settings_ok ? LINE : SKIP;
            n.half  = 1'b0;
          end else if (word_valid && !is_train)
            n.phase = HUNT;

        LINE, SKIP:
          if (line_sync)
            n.phase = BLANK;
          else if (dropped && v.phase == LINE)
            n.phase = SKIP;
          else if (word_valid) begin
            n.half = !v.half;
            if (last_sample)
              n.phase = TAIL;
          end

        default:
          if (is_train)
            n.phase = BLANK;
          else if (word_valid)
            n.phase = HUNT;
      endcase

    // Flags of the next header word, kept when the FIFO refuses it. A long
    // line sets the flag only with settings, because a line without them is
    // skipped and a refused line has set it already.
    if (header_taken) begin
      n.abnormal = 1'b0;
      n.changed  = 1'b0;
    end
    if ((line_sync && v.phase == LINE) || dropped
        || (v.phase == TAIL && word_valid && !is_train && v.settings_ok))
      n.abnormal = 1'b1;
    if (apply_done && offered != d.applied)
      n.changed = 1'b1;

    // Delay line pins
    n.loadn = v.phase != LOAD;
    n.move  = v.phase == APPLY && !v.quads[QUAD_BITS-1] && !quads_zero[QUAD_BITS] && !v.count[1];
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state       <= '0;
      state.phase <= HUNT;
      state.loadn <= 1'b1;
    end else
      state <= n;

  // -------------------------------------------------------------------------
  // Delay setting
  // -------------------------------------------------------------------------

  delay_state_t next_delay;

  always_comb begin
    next_delay = d;
    if (apply_done) begin
      next_delay.ack     = !d.ack;
      next_delay.applied = offered;
    end
  end

  // The acknowledge and the applied value describe the delay line, which no
  // reset changes, so they are cleared only at configuration.
  initial
    delay = '0;

  always_ff @(posedge clk)
    delay <= next_delay;

endmodule
