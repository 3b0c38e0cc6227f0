// ---------------------------------------------------------------------------
// hsi_coder.sv
// Entropy coder, header writer, packer and output FIFO
// ---------------------------------------------------------------------------

module hsi_coder #(
  parameter int NBANDS    = 160,
  parameter int SEG_LINES = 64
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [2:0]  tap,
  input  logic        start,
  input  logic        raw,
  input  logic [18:0] word_limit,
  input  logic        init_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  init_band,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [5:0]  init_limit,
  input  logic        mapped_valid,
  input  logic [15:0] mapped,
  input  logic [7:0]  mapped_band,
  input  logic        mapped_first,
  input  logic        mapped_last,
  input  logic        flush,
  input  logic        clear,
  output logic        seg_done,
  output logic [18:0] seg_words,
  output logic        limit_hit,
  output logic        overflow,
  output logic [9:0]  fifo_free,
  input  logic        out_pop,
  output logic        out_valid,
  output logic [63:0] out_data,
  output logic        ecc_single,
  output logic        ecc_double
);

  // ---------------------------------------------------------------------------
  // Segment state
  // ---------------------------------------------------------------------------

  typedef enum logic [2:0] {
    CLOSE_NONE,
    CLOSE_WAIT,
    CLOSE_PAD,
    CLOSE_DONE,
    CLOSE_REPORT
  } close_t;

  logic        restart;
  logic        open;
  logic        raw_segment;
  logic [18:0] limit_words;
  close_t      close_step;
  logic        accept;
  logic        coder_busy;
  logic        header_busy;
  logic        word_done;

  assign restart = start || clear;
  assign accept  = mapped_valid && open && close_step == CLOSE_NONE;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      open        <= 1'b0;
      raw_segment <= 1'b0;
      limit_words <= '0;
      close_step  <= CLOSE_NONE;
    end else if (clear) begin
      open       <= 1'b0;
      close_step <= CLOSE_NONE;
    end else if (start) begin
      open        <= 1'b1;
      raw_segment <= raw;
      limit_words <= word_limit;
      close_step  <= CLOSE_NONE;
    end else begin
      case (close_step)
        CLOSE_NONE:
          if (open && (flush || (accept && mapped_last)))
            close_step <= CLOSE_WAIT;
        CLOSE_WAIT:
          if (!coder_busy && !header_busy)
            close_step <= CLOSE_PAD;
        CLOSE_PAD:
          close_step <= CLOSE_DONE;
        CLOSE_DONE:
          close_step <= CLOSE_REPORT;
        CLOSE_REPORT:
          if (word_done) begin
            close_step <= CLOSE_NONE;
            open       <= 1'b0;
          end
        default:
          close_step <= CLOSE_NONE;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Coder and header writer
  // ---------------------------------------------------------------------------

  logic        cw_valid;
  logic [13:0] cw_value;
  logic [5:0]  cw_length;
  logic        cw_accept;
  logic        coder_single;
  logic        coder_double;

  hsi_coder_adapt #(.NBANDS(NBANDS)) adapt (
    .clk        (clk),
    .rst        (rst),
    .restart    (restart),
    .raw        (raw_segment),
    .coding     (open && !raw_segment),
    .in_valid   (accept),
    .in_delta   (mapped[13:0]),
    .in_band    (mapped_band),
    .in_first   (mapped_first),
    .busy       (coder_busy),
    .cw_valid   (cw_valid),
    .cw_value   (cw_value),
    .cw_length  (cw_length),
    .cw_accept  (cw_accept),
    .ecc_single (coder_single),
    .ecc_double (coder_double)
  );

  logic        header_valid;
  logic [13:0] header_value;
  logic [5:0]  header_length;

  hsi_coder_header #(.NBANDS(NBANDS), .SEG_LINES(SEG_LINES)) header (
    .clk          (clk),
    .rst          (rst),
    .begin_header (start && !raw && !clear),
    .abandon      (clear || (start && raw)),
    .closing      (close_step != CLOSE_NONE),
    .tap          (tap),
    .init_valid   (init_valid && open),
    .init_limit   (init_limit),
    .busy         (header_busy),
    .out_valid    (header_valid),
    .out_value    (header_value),
    .out_length   (header_length)
  );

  // ---------------------------------------------------------------------------
  // Packer input
  // ---------------------------------------------------------------------------

  // The header has priority. Codewords wait until the whole header is out,
  // which the init sequence guarantees well before the first codeword.

  logic        pack_valid;
  logic [13:0] pack_value;
  logic [5:0]  pack_length;
  logic        pack_pad;
  logic        pack_done;

  assign cw_accept = cw_valid && !header_busy;

  always_comb begin
    pack_valid  = 1'b0;
    pack_value  = cw_value;
    pack_length = cw_length;
    pack_pad    = 1'b0;
    pack_done   = 1'b0;
    if (header_valid) begin
      pack_valid  = 1'b1;
      pack_value  = header_value;
      pack_length = header_length;
    end else if (cw_accept) begin
      pack_valid = 1'b1;
    end else if (close_step == CLOSE_PAD) begin
      pack_valid = 1'b1;
      pack_pad   = 1'b1;
    end else if (close_step == CLOSE_DONE) begin
      pack_valid = 1'b1;
      pack_done  = 1'b1;
    end
  end

  logic        word_valid;
  logic [63:0] word;

  hsi_coder_pack pack (
    .clk        (clk),
    .rst        (rst),
    .restart    (restart),
    .in_valid   (pack_valid),
    .in_value   (pack_value),
    .in_length  (pack_length),
    .in_pad     (pack_pad),
    .in_done    (pack_done),
    .word_valid (word_valid),
    .word       (word),
    .done       (word_done)
  );

  // ---------------------------------------------------------------------------
  // Size limit and FIFO write
  // ---------------------------------------------------------------------------

  logic        fifo_full;
  logic        fifo_write;
  logic [18:0] words;
  logic        at_limit;

  assign at_limit   = limit_hit || words == limit_words;
  assign fifo_write = word_valid && !at_limit && !fifo_full;

  // The word count is cleared at every start before it is compared, so it
  // has a synchronous clear only. A clear keeps it, because the lane sizes
  // an abandoned segment from it, and a write in the cycle of the clear is
  // still counted.
  always_ff @(posedge clk) begin
    if (start) begin
      words <= '0;
    end else begin
      if (fifo_write)
        words <= words + 1'b1;
    end
  end

  assign seg_words = words;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      limit_hit <= 1'b0;
      overflow  <= 1'b0;
      seg_done  <= 1'b0;
    end else if (restart) begin
      limit_hit <= 1'b0;
      overflow  <= 1'b0;
      seg_done  <= 1'b0;
    end else begin
      if (word_valid && at_limit)
        limit_hit <= 1'b1;
      overflow <= word_valid && !at_limit && fifo_full;
      seg_done <= word_done;
    end
  end

  // ---------------------------------------------------------------------------
  // Output FIFO
  // ---------------------------------------------------------------------------

  logic fifo_single;
  logic fifo_double;

  hsi_coder_fifo fifo (
    .clk        (clk),
    .rst        (rst),
    .write      (fifo_write),
    .write_data (word),
    .full       (fifo_full),
    .free       (fifo_free),
    .pop        (out_pop),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .ecc_single (fifo_single),
    .ecc_double (fifo_double)
  );

  // Merge error pulses. When both memories report in one cycle, the second
  // pulse follows in the next cycle, so the lane's counters lose neither.

  logic single_held;
  logic double_held;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      ecc_single  <= 1'b0;
      ecc_double  <= 1'b0;
      single_held <= 1'b0;
      double_held <= 1'b0;
    end else begin
      ecc_single  <= coder_single || fifo_single || single_held;
      ecc_double  <= coder_double || fifo_double || double_held;
      single_held <= (coder_single && fifo_single) || (single_held && (coder_single || fifo_single));
      double_held <= (coder_double && fifo_double) || (double_held && (coder_double || fifo_double));
    end
  end

`ifndef SYNTHESIS
  // A start during the close would abandon the segment without seg_done.
  always_ff @(posedge clk)
    if (start && close_step != CLOSE_NONE)
      $error("hsi_coder: start before seg_done");

  always_ff @(posedge clk)
    if (accept && !raw_segment && mapped[15:14] != 2'b00)
      $error("hsi_coder: mapped index above 14 bits");
`endif

endmodule
