// ---------------------------------------------------------------------------
// hsi_lane.sv
// One lane: input FIFO, predictor, coder, controller
// ---------------------------------------------------------------------------

module hsi_lane
  import hsi_pkg::*;
#(
  parameter int NBANDS    = 160,
  parameter int SEG_LINES = 64
) (
  input  logic                  core_clk,
  input  logic                  core_rst,
  input  logic                  rx_clk,
  input  logic                  rx_rst,
  input  logic [2:0]            tap,
  input  logic                  wr_valid,
  input  logic [28:0]           wr_data,
  output logic                  wr_ready,
  output logic                  seg_request,
  output logic [FRAME_BITS-1:0] seg_frame,
  input  logic                  seg_grant,
  input  logic [7:0]            active_mode,
  input  logic [23:0]           active_size_limit,
  input  logic [71:0]           time_code,
  input  logic [7:0]            table_band,
  input  logic [5:0]            table_limit,
  input  logic                  settings_changed,
  input  logic                  sensor_lost,
  input  logic                  sync_missing,
  input  logic                  packet_double,
  output logic                  open_valid,
  output logic [FRAME_BITS-1:0] open_frame,
  output logic                  out_valid,
  output logic [63:0]           out_data,
  input  logic                  out_pop,
  output logic [9:0]            out_level,
  output logic                  desc_valid,
  output seg_desc_t             desc,
  input  logic                  desc_pop,
  output logic [7:0]            fault_cause,
  output logic                  segment_sent,
  output logic                  ecc_corrected
);

  // Input FIFO
  logic        fifo_valid;
  logic [28:0] fifo_data;
  logic        fifo_pop;
  logic        fifo_single;
  logic        fifo_double;
  logic        fifo_reset;

  hsi_in_fifo in_fifo (
    .wr_clk      (rx_clk),
    .wr_rst      (rx_rst),
    .wr_valid,
    .wr_data,
    .wr_ready,
    .rd_clk      (core_clk),
    .rd_rst      (core_rst),
    .rd_valid    (fifo_valid),
    .rd_data     (fifo_data),
    .rd_pop      (fifo_pop),
    .ecc_single  (fifo_single),
    .ecc_double  (fifo_double),
    .reset_fault (fifo_reset)
  );

  // Read-ahead
  // The FIFO shows its next word four cycles after a pop, but the controller
  // takes the second sample of a word three cycles after the first and pops
  // at the odd band, so two words are held ahead of it. A double-bit error
  // stays with its word and reaches the controller when that word is popped.
  //
  // Each controller copy keeps the count and the pending pop, and the pair
  // moves here from a vote of the three, a cycle after the pop, so that no
  // controller vote reaches a register of the lane in its own cycle.
  //
  // The held words are encoded again with the FIFO's error flag as data bit
  // 29 and decoded at the head, so an upset of a held word is corrected and
  // two upsets in one word are charged as a RAM double error.
  logic [28:0]     rd_data;
  logic            rd_head_double;
  logic [2:0][2:0] ahead;
  logic [1:0]      ahead_count;
  logic            pop_pending;
  logic            head_valid;
  logic [36:0]     fifo_word;
  logic [36:0]     ahead_word [2];
  logic [29:0]     head_data;
  logic            head_single;
  logic            head_double;
  logic            held_single;

  hsi_lane_vote #(.WIDTH(3)) vote_ahead (
    .a(ahead[0]), .b(ahead[1]), .c(ahead[2]), .y({ahead_count, pop_pending})
  );

  assign fifo_pop   = fifo_valid && (ahead_count != 2'd2 || pop_pending);
  assign head_valid = ahead_count != '0 && !pop_pending;

  hsi_secded_enc #(.DATA(30)) ahead_encoder (
    .data ({fifo_double, fifo_data}),
    .word (fifo_word)
  );

  always_ff @(posedge core_clk) begin
    if (pop_pending)
      ahead_word[0] <= ahead_word[1];
    if (fifo_pop) begin
      if (ahead_count == {1'b0, pop_pending})
        ahead_word[0] <= fifo_word;
      else
        ahead_word[1] <= fifo_word;
    end
  end

  hsi_secded_dec #(.DATA(30)) head_decoder (
    .word   (ahead_word[0]),
    .data   (head_data),
    .single (head_single),
    .double (head_double)
  );

  // A corrected head word is counted once, in the cycle after its pop.
  assign rd_data        = head_data[28:0];
  assign rd_head_double = head_valid && (head_data[29] || head_double);
  assign held_single    = pop_pending && head_single;

  // Controller
  logic                  issue;
  logic [13:0]           sample;
  logic [7:0]            band;
  logic [6:0]            column;
  logic [5:0]            row;
  logic                  last;
  logic                  raw;
  logic                  init_valid;
  logic [7:0]            init_band;
  logic [5:0]            init_limit;
  logic                  pred_clear;
  logic                  pred_busy;
  logic                  pred_single;
  logic                  pred_double;
  logic                  start;
  logic                  coder_raw;
  logic                  coder_init;
  logic [WORDS_BITS-1:0] word_limit;
  logic                  coder_flush;
  logic                  coder_clear;
  logic                  seg_done;
  logic [WORDS_BITS-1:0] seg_words;
  logic                  limit_hit;
  logic                  overflow;
  logic [9:0]            fifo_free;
  logic                  coder_single;
  logic                  coder_double;

  hsi_lane_ctrl #(.NBANDS(NBANDS), .SEG_LINES(SEG_LINES)) ctrl (
    .clk          (core_clk),
    .rst          (core_rst),
    .fifo_valid,
    .rd_data,
    .rd_head_double,
    .ahead,
    .fifo_reset,
    .seg_request,
    .seg_frame,
    .seg_grant,
    .active_mode,
    .active_size_limit,
    .time_code,
    .table_band,
    .table_limit,
    .settings_changed,
    .sensor_lost,
    .sync_missing,
    .packet_double,
    .issue,
    .sample,
    .band,
    .column,
    .row,
    .last,
    .raw,
    .init_valid,
    .init_band,
    .init_limit,
    .pred_clear,
    .pred_busy,
    .pred_double,
    .start,
    .coder_raw,
    .coder_init,
    .word_limit,
    .coder_flush,
    .coder_clear,
    .seg_done,
    .seg_words,
    .limit_hit,
    .overflow,
    .fifo_free,
    .coder_double,
    .open_valid,
    .open_frame,
    .desc_valid,
    .desc,
    .desc_pop,
    .fault_cause,
    .segment_sent
  );

  // Predictor
  logic        mapped_valid;
  logic [15:0] mapped;
  logic [7:0]  mapped_band;
  logic        mapped_first;
  logic        mapped_last;

  hsi_predictor #(.NBANDS(NBANDS)) predictor (
    .clk          (core_clk),
    .rst          (core_rst),
    .issue,
    .sample,
    .band,
    .column,
    .row,
    .last,
    .raw,
    .init_valid,
    .init_band,
    .init_limit,
    .clear        (pred_clear),
    .mapped_valid,
    .mapped,
    .mapped_band,
    .mapped_first,
    .mapped_last,
    .busy         (pred_busy),
    .ecc_single   (pred_single),
    .ecc_double   (pred_double)
  );

  // Coder
  hsi_coder #(.NBANDS(NBANDS), .SEG_LINES(SEG_LINES)) coder (
    .clk          (core_clk),
    .rst          (core_rst),
    .tap,
    .start,
    .raw          (coder_raw),
    .word_limit,
    .init_valid   (coder_init),
    .init_band,
    .init_limit,
    .mapped_valid,
    .mapped,
    .mapped_band,
    .mapped_first,
    .mapped_last,
    .flush        (coder_flush),
    .clear        (coder_clear),
    .seg_done,
    .seg_words,
    .limit_hit,
    .overflow,
    .fifo_free,
    .out_pop,
    .out_valid,
    .out_data,
    .ecc_single   (coder_single),
    .ecc_double   (coder_double)
  );

  // Words waiting in the output FIFO
  assign out_level = 10'd512 - fifo_free;

  // Corrected errors
  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst)
      ecc_corrected <= 1'b0;
    else
      ecc_corrected <= fifo_single || held_single || pred_single || coder_single;

endmodule
