// ---------------------------------------------------------------------------
// tb_fault_rx.sv
// Receiver copy upsets against a clean twin
// ---------------------------------------------------------------------------

`timescale 1ps / 1ps

module rx_env #(
  parameter int NBANDS = 8
) (
  input  logic       rx_eclk,
  input  logic       rx_sclk,
  input  logic       rx_rst,
  input  logic       por,
  input  logic       core_clk,
  input  logic       core_rst,
  input  logic       sync_pad,
  input  logic [7:0] tap_pad
);

  logic [7:0]      fifo_wr_valid;
  logic [8*29-1:0] fifo_wr_data;
  logic [7:0]      settings_changed;
  logic            rx_activity;
  logic            sync_activity;

  hsi_rx #(.NBANDS(NBANDS)) dut (
    .rx_eclk, .rx_sclk, .rx_rst, .por, .sync_pad, .tap_pad,
    .fifo_wr_valid, .fifo_wr_data,
    .fifo_wr_ready (8'hFF),
    .core_clk, .core_rst,
    .lane_delay    ({8{7'd3}}),
    .settings_changed, .rx_activity, .sync_activity
  );

endmodule

module tb_fault_rx;

  import hsi_pkg::*;

  localparam int NBANDS       = 8;
  localparam int SAMPLES      = NCOLS * NBANDS;
  localparam int PERIOD_WORDS = SAMPLES + 120;
  localparam int FIRST_WORD   = 200;

  logic       rx_eclk  = 1'b0;
  logic       rx_sclk  = 1'b0;
  logic       core_clk = 1'b0;
  logic       rx_rst   = 1'b1;
  logic       por      = 1'b1;
  logic       core_rst = 1'b1;
  logic       sync_pad = 1'b0;
  logic [7:0] tap_pad  = '0;
  int         cycle;

  // Edge clock 200 MHz and its divided clock, bits centred between edges
  always #2500 rx_eclk = !rx_eclk;
  always @(posedge rx_eclk) rx_sclk <= !rx_sclk;
  always #6667 core_clk = !core_clk;

  rx_env #(.NBANDS(NBANDS)) clean (
    .rx_eclk, .rx_sclk, .rx_rst, .por, .core_clk, .core_rst, .sync_pad, .tap_pad
  );

  rx_env #(.NBANDS(NBANDS)) fault (
    .rx_eclk, .rx_sclk, .rx_rst, .por, .core_clk, .core_rst, .sync_pad, .tap_pad
  );

  `include "flip_frame.svh"
  `include "flip_line.svh"

  string mode;
  string phase;
  string group;
  int    flop;
  int    copies;
  int    at;
  int    lines;
  int    took;
  int    line;
  int    sample;

  // The flip took when the flipped copy now differs from an untouched one
  function automatic int first_copy(input int mask, input bit set);
    for (int copy = 0; copy < 3; copy++)
      if (mask[copy] == set)
        return copy;
    return 0;
  endfunction

  // -------------------------------------------------------------------------
  // Sensor lines, training word between them
  // -------------------------------------------------------------------------

  function automatic logic [13:0] tap_word(int tap, longint word);
    longint line;
    longint offset;
    line   = (word - FIRST_WORD) / PERIOD_WORDS;
    offset = (word - FIRST_WORD) % PERIOD_WORDS;
    if (word < FIRST_WORD || line >= lines || offset > SAMPLES)
      return TRAIN_WORD;
    if (offset == 0)
      return START_WORD;
    return 14'((offset * 97 + tap * 1031 + line * 7) % 16000 + 200);
  endfunction

  function automatic logic sync_bit(longint position);
    longint line;
    longint offset;
    if (position < 14 * FIRST_WORD - 24)
      return 1'b0;
    line   = (position - (14 * FIRST_WORD - 24)) / (14 * PERIOD_WORDS);
    offset = (position - (14 * FIRST_WORD - 24)) % (14 * PERIOD_WORDS);
    return line < lines && offset < 100;
  endfunction

  longint bit_position = 0;

  initial begin
    #1250;
    forever begin
      for (int tap = 0; tap < 8; tap++)
        tap_pad[tap] = tap_word(tap, bit_position / 14)[13 - bit_position % 14];
      sync_pad = sync_bit(bit_position);
      bit_position++;
      #2500;
    end
  end

  // -------------------------------------------------------------------------
  // Comparison
  // -------------------------------------------------------------------------

  int mismatches;
  int first_mismatch;
  int headers;
  int last_frame;

  always @(negedge rx_sclk) begin
    if (!rx_rst) begin
      cycle <= cycle + 1;
      if (clean.fifo_wr_valid !== fault.fifo_wr_valid || clean.fifo_wr_data !== fault.fifo_wr_data
          || clean.sync_activity !== fault.sync_activity || clean.rx_activity !== fault.rx_activity) begin
        if (mismatches == 0) begin
          first_mismatch = cycle;
          $display("MISMATCH rx cycle %0d clean %h %h fault %h %h", cycle, clean.fifo_wr_valid,
                   clean.fifo_wr_data, fault.fifo_wr_valid, fault.fifo_wr_data);
        end
        mismatches++;
      end
      if (clean.fifo_wr_valid[0] && clean.fifo_wr_data[28]) begin
        headers++;
        last_frame = int'(clean.fifo_wr_data[25:0]);
      end
    end
  end

  // Lanes other than the flipped one, the delay taps and the settings, for
  // the flips of single registers that may change their own lane
  localparam int LANE = 3;

  logic [7:0] others;
  int         other_mismatches;

  assign others = 8'hFF & ~(8'd1 << LANE);

  always @(negedge rx_sclk)
    if (!rx_rst)
      for (int i = 0; i < 8; i++)
        if (others[i] && (clean.fifo_wr_valid[i] !== fault.fifo_wr_valid[i]
                          || clean.fifo_wr_data[29*i +: 29] !== fault.fifo_wr_data[29*i +: 29]))
          other_mismatches++;

  // Words of the flipped lane, both runs
  logic [28:0] clean_words [$];
  logic [28:0] fault_words [$];

  always @(negedge rx_sclk)
    if (!rx_rst) begin
      if (clean.fifo_wr_valid[LANE])
        clean_words.push_back(clean.fifo_wr_data[29*LANE +: 29]);
      if (fault.fifo_wr_valid[LANE])
        fault_words.push_back(fault.fifo_wr_data[29*LANE +: 29]);
    end

  // Delay line taps of every lane
  logic [6:0] clean_taps [8];
  logic [6:0] fault_taps [8];

  for (genvar i = 0; i < 8; i++) begin : taps
    assign clean_taps[i] = 7'(clean.dut.pad[i].delay.taps);
    assign fault_taps[i] = 7'(fault.dut.pad[i].delay.taps);
  end

  always @(negedge rx_sclk)
    if (!rx_rst && clean_taps != fault_taps) begin
      if (mismatches == 0)
        $display("MISMATCH delay taps at rx cycle %0d", cycle);
      mismatches++;
      other_mismatches++;
    end

  always @(negedge core_clk)
    if (clean.settings_changed !== fault.settings_changed) begin
      if (mismatches == 0)
        $display("MISMATCH settings_changed at %0t", $time);
      mismatches++;
      other_mismatches++;
    end

  // -------------------------------------------------------------------------
  // Lines as the lane controller takes them
  // -------------------------------------------------------------------------

  // A line of the flipped run is good when it equals the clean line of its
  // frame. Otherwise it must be flagged: abnormal-end bit in its header,
  // fewer words than a line (a header where a sample is due), or more words
  // whose first line's worth equals the clean line (a sample where a header
  // is due, or words that the controller drops after a segment's last
  // line). A frame without a line is a frame jump. Every other line is
  // changed silently.
  localparam int LINE_WORDS = SAMPLES / 2;

  int lines_flagged;
  int lines_silent;
  int last_line_equal;

  function automatic int line_end(ref logic [28:0] words [$], input int head);
    int next;
    next = head + 1;
    while (next < words.size() && !words[next][28])
      next++;
    return next;
  endfunction

  task automatic judge_lines();
    int clean_head;
    int clean_end;
    int fault_head;
    int fault_end;
    int length;
    int found;
    int same;
    int prefix;

    clean_head = 0;
    while (clean_head < clean_words.size()) begin
      clean_end  = line_end(clean_words, clean_head);
      found      = 0;
      fault_head = 0;
      while (fault_head < fault_words.size()) begin
        fault_end = line_end(fault_words, fault_head);
        length    = fault_end - fault_head;
        if (fault_words[fault_head][28]
            && fault_words[fault_head][25:0] == clean_words[clean_head][25:0]) begin

          // Equal, and equal in the first line's worth of words
          same   = int'(length == clean_end - clean_head);
          prefix = int'(length > LINE_WORDS + 1 && clean_end - clean_head == LINE_WORDS + 1);
          for (int k = 0; k < length; k++)
            if (clean_head + k >= clean_end || fault_words[fault_head + k] !== clean_words[clean_head + k]) begin
              same = 0;
              if (k <= LINE_WORDS)
                prefix = 0;
            end

          if (found != 0) begin
            lines_silent++;
            $display("SILENT second line of frame %0d", fault_words[fault_head][25:0]);
          end else if (same == 0) begin
            if (fault_words[fault_head][26] || length < LINE_WORDS + 1 || prefix != 0)
              lines_flagged++;
            else begin
              lines_silent++;
              $display("SILENT line of frame %0d, %0d words", fault_words[fault_head][25:0],
                       length - 1);
            end
          end
          if (clean_end == clean_words.size())
            last_line_equal = same;
          found++;
        end
        fault_head = fault_end;
      end
      if (found == 0)
        lines_flagged++;
      clean_head = clean_end;
    end
  endtask

  // -------------------------------------------------------------------------
  // Sequence
  // -------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("mode=%s", mode)) mode = "clean";
    if (!$value$plusargs("phase=%s", phase)) phase = "any";
    if (!$value$plusargs("group=%s", group)) group = "frame";
    if (!$value$plusargs("flop=%d", flop)) flop = 0;
    if (!$value$plusargs("copies=%d", copies)) copies = 1;
    if (!$value$plusargs("at=%d", at)) at = 3000;
    if (!$value$plusargs("lines=%d", lines)) lines = 6;
    if (!$value$plusargs("line=%d", line)) line = 1;
    if (!$value$plusargs("sample=%d", sample)) sample = 0;
    other_mismatches = 0;
    lines_flagged    = 0;
    lines_silent     = 0;
    last_line_equal  = 0;
    cycle = 0;
    took = 0;
    mismatches = 0;
    headers = 0;
    last_frame = -1;

    #100000;
    por      = 1'b0;
    core_rst = 1'b0;
    #50000;
    rx_rst = 1'b0;

    // A flip in the delay sequence waits for APPLY in the first line copy
    // of the flipped lane and lands the given number of cycles into it.
    if (mode == "flop") begin
      if (phase == "apply") begin
        wait (fault.dut.lane[LANE].receiver.lines[0].phase == hsi_rx_pkg::APPLY);
        repeat (at) @(negedge rx_sclk);
      end else
        wait (cycle >= at);
      @(negedge rx_sclk);
      if (group == "line") begin
        for (int copy = 0; copy < 3; copy++)
          if (copies[copy])
            flip_line(copy, flop);
        took = int'(flip_line_read(first_copy(copies, 1), flop)
                    !== flip_line_read(first_copy(copies, 0), flop));
        $display("INJECT line flop %0d %s copies %0d at cycle %0d took %0d", flop,
                 flip_line_name(flop), copies, cycle, took);
      end else begin
        for (int copy = 0; copy < 3; copy++)
          if (copies[copy])
            flip_frame(copy, flop);
        took = int'(flip_frame_read(first_copy(copies, 1), flop)
                    !== flip_frame_read(first_copy(copies, 0), flop));
        $display("INJECT frame flop %0d %s copies %0d at cycle %0d took %0d", flop,
                 flip_frame_name(flop), copies, cycle, took);
      end
    end

    // Sample count of the lane, a single register: one bit flipped when the
    // given sample of the given line arrives at the pad
    if (mode == "count") begin
      wait (bit_position >= 14 * (FIRST_WORD + line * PERIOD_WORDS + 1 + sample));
      @(negedge rx_sclk);
      if (flop < $bits(fault.dut.lane[LANE].receiver.samples_left)) begin
        fault.dut.lane[LANE].receiver.samples_left[flop] =
          ~fault.dut.lane[LANE].receiver.samples_left[flop];
        took = 1;
      end
      $display("INJECT sample count bit %0d line %0d sample %0d at cycle %0d took %0d", flop,
               line, sample, cycle, took);
    end

    // Pair phase of all three line copies, right after a sample pair is
    // written, which the copies cannot outvote
    if (mode == "half") begin
      wait (bit_position >= 14 * (FIRST_WORD + line * PERIOD_WORDS + 1 + sample));
      @(posedge fault.fifo_wr_valid[LANE]);
      @(negedge rx_sclk);
      fault.dut.lane[LANE].receiver.line_0.state.half = ~fault.dut.lane[LANE].receiver.line_0.state.half;
      fault.dut.lane[LANE].receiver.line_1.state.half = ~fault.dut.lane[LANE].receiver.line_1.state.half;
      fault.dut.lane[LANE].receiver.line_2.state.half = ~fault.dut.lane[LANE].receiver.line_2.state.half;
      took = 1;
      $display("INJECT pair phase line %0d at cycle %0d", line, cycle);
    end

    wait (cycle >= (FIRST_WORD + lines * PERIOD_WORDS) * 14 / 4 + 2000);
    judge_lines();
    $display("SUMMARY mode %s mismatches %0d first %0d headers %0d last_frame %0d took %0d other %0d flagged %0d silent %0d last_equal %0d count_bits %0d",
             mode, mismatches, mismatches != 0 ? first_mismatch : -1, headers, last_frame, took,
             other_mismatches, lines_flagged, lines_silent, last_line_equal,
             $bits(fault.dut.lane[LANE].receiver.samples_left));
    $finish;
  end

endmodule
