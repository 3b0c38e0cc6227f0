// ---------------------------------------------------------------------------
// tb_fault_packetizer.sv
// Packetizer upsets against a clean twin
// ---------------------------------------------------------------------------

`timescale 1ps / 1ps

// ===========================================================================
// Packetizer with eight emulated lanes
// ===========================================================================

module packetizer_env
  import hsi_pkg::*;
#(
  parameter int SEG_LINES = 2,
  parameter int SEGMENTS  = 3
) (
  input  logic core_clk,
  input  logic core_rst,
  input  logic tx_sclk,
  input  logic tx_rst,
  input  int   cycle,
  input  logic [71:0] time_flip
);

  logic [7:0]       out_valid;
  logic [8*64-1:0]  out_data;
  logic [7:0]       out_pop;
  logic [8*10-1:0]  out_level;
  logic [7:0]       open_valid;
  logic [8*26-1:0]  open_frame;
  logic [7:0]       desc_valid;
  seg_desc_t        desc [8];
  logic [7:0]       desc_pop;
  logic [7:0]       packet_double;
  logic [3:0]       dl_data_q [8];
  logic [3:0]       dl_frame_q;
  logic [3:0]       dl_clk_q;
  logic             tx_activity;
  logic             ecc_corrected;
  logic [7:0]       misframed;

  hsi_packetizer #(.SEG_LINES(SEG_LINES)) dut (
    .core_clk, .core_rst,
    .out_valid, .out_data, .out_pop, .out_level,
    .open_valid, .open_frame, .desc_valid, .desc, .desc_pop, .packet_double,
    .tx_sclk, .tx_rst,
    .dl_data_q, .dl_frame_q, .dl_clk_q, .tx_activity, .ecc_corrected
  );

  // Lane i codes segment k as 90 + 45 i + 61 k words, one word every
  // 3 + i mod 3 cycles, from cycle 40 + 17 i on. The time stamp of lane 0,
  // segment 1 carries the bits of time_flip.
  for (genvar i = 0; i < 8; i++) begin : g_lane
    int segment;
    int made;
    int sent;
    int pace;
    int words;
    logic [71:0] time_clean;
    logic [71:0] time_code;

    assign words = 90 + 45 * i + 61 * segment;

    hsi_secded_enc #(.DATA (64)) time_encoder (
      .data (64'h0000_0100_0000_0000 + 64'(segment * 1000 + i)), .word (time_clean)
    );

    assign time_code = time_clean ^ (i == 0 && segment == 1 ? time_flip : '0);

    always_ff @(posedge core_clk or posedge core_rst)
      if (core_rst) begin
        segment <= 0;
        made    <= 0;
        sent    <= 0;
        pace    <= 0;
      end else begin
        pace <= pace == 2 + i % 3 ? 0 : pace + 1;
        if (segment < SEGMENTS && cycle >= 40 + 17 * i && made < words && pace == 0)
          made <= made + 1;
        if (out_pop[i])
          sent <= sent + 1;
        if (desc_pop[i]) begin
          segment <= segment + 1;
          made    <= 0;
          sent    <= 0;
        end
      end

    // A segment must close after exactly its descriptor's words
    assign misframed[i] = desc_pop[i] && sent + int'(out_pop[i]) != words;

    assign out_valid[i]           = sent < made;
    assign out_data[64*i +: 64]   = {8'(i), 8'(segment), 16'(sent), 32'(sent * 2654435761 + i * 40503)};
    assign out_level[10*i +: 10]  = 10'(made - sent);
    assign open_valid[i]          = segment < SEGMENTS && cycle >= 40 + 17 * i;
    assign open_frame[26*i +: 26] = 26'(segment * SEG_LINES);
    assign desc_valid[i]          = segment < SEGMENTS && made == words;
    assign desc[i] = '{
      words:      WORDS_BITS'(words),
      frame:      FRAME_BITS'(segment * SEG_LINES),
      time_code:  time_code,
      mode:       8'h00,
      status:     3'b000,
      cause:      8'h00,
      lines:      7'(SEG_LINES),
      samples:    20'(1280)
    };
  end

endmodule

// ===========================================================================
// Twin packetizers, injection and comparison
// ===========================================================================

module tb_fault_packetizer;

  import hsi_packet_pkg::*;

  logic core_clk = 1'b0;
  logic tx_sclk  = 1'b0;
  logic core_rst = 1'b1;
  logic tx_rst   = 1'b1;
  int   cycle;

  always #6667 core_clk = !core_clk;
  always #5000 tx_sclk = !tx_sclk;

  logic [71:0] time_flip = '0;

  packetizer_env clean (.core_clk, .core_rst, .tx_sclk, .tx_rst, .cycle, .time_flip ('0));
  packetizer_env fault (.core_clk, .core_rst, .tx_sclk, .tx_rst, .cycle, .time_flip);

  `include "flip_pkt_core.svh"
  `include "flip_pkt_tx.svh"
  `include "flip_pkt_desc.svh"
  `include "flip_pkt_walk.svh"
  `include "flip_pkt_top.svh"
  `include "force_pkt.svh"

  string mode;
  string group;
  string moment;
  string dump;
  int    flop;
  int    target;
  int    copies;
  int    at;
  int    bits;
  int    bit_first;
  int    bit_second;
  int    cycles;
  int    lanes;
  int    count_lane;

  // -------------------------------------------------------------------------
  // Comparison
  // -------------------------------------------------------------------------

  int mismatches;
  int core_mismatches;
  int first_mismatch;
  int corrected_clean;
  int corrected_fault;
  int double_clean;
  int double_fault;
  int decoded_single;
  int decoded_double;
  int closed;
  int closed_fault;
  int misframed;
  int scrubbed;
  int passes;
  bit ignore_corrected;

  always @(negedge core_clk)
    if (!core_rst) begin
      cycle <= cycle + 1;
      if (clean.out_pop !== fault.out_pop || clean.desc_pop !== fault.desc_pop
          || clean.packet_double !== fault.packet_double
          || (!ignore_corrected && clean.ecc_corrected !== fault.ecc_corrected)) begin
        core_mismatches++;
        if (mismatches == 0) begin
          first_mismatch = cycle;
          $display("MISMATCH core cycle %0d pop %h %h close %h %h lost %h %h", cycle,
                   clean.out_pop, fault.out_pop, clean.desc_pop, fault.desc_pop,
                   clean.packet_double, fault.packet_double);
        end
        mismatches++;
      end
      corrected_clean += int'(clean.ecc_corrected);
      corrected_fault += int'(fault.ecc_corrected);
      double_clean    += $countones(clean.packet_double);
      double_fault    += $countones(fault.packet_double);
      closed          += $countones(clean.desc_pop);
      closed_fault    += $countones(fault.desc_pop);
      scrubbed        += int'(fault.dut.packet_ram.scrub_corrected);
      passes          += int'(fault.dut.packet_ram.scrub_pass);
      if (clean.misframed != '0 || fault.misframed != '0) begin
        if (misframed == 0)
          $display("MISFRAMED core cycle %0d lanes %h %h", cycle, clean.misframed,
                   fault.misframed);
        misframed += $countones(clean.misframed) + $countones(fault.misframed);
      end
    end

  always @(negedge tx_sclk)
    if (!tx_rst) begin
      if (clean.dl_data_q !== fault.dl_data_q || clean.dl_frame_q !== fault.dl_frame_q
          || clean.dl_clk_q !== fault.dl_clk_q || clean.tx_activity !== fault.tx_activity) begin
        if (mismatches == 0) begin
          first_mismatch = cycle;
          $display("MISMATCH tx at core cycle %0d", cycle);
        end
        mismatches++;
      end
      decoded_single += int'(fault.dut.word_single_q);
      decoded_double += int'(fault.dut.word_double_q);
    end

  // -------------------------------------------------------------------------
  // Downlink bytes for the packet checker
  // -------------------------------------------------------------------------

  int dump_file;

  task automatic record(input int env, input logic [3:0] data [8], input logic [3:0] frame);
    for (int k = 0; k < 4; k++)
      if (frame[k])
        $fdisplay(dump_file, "B %0d %02h", env,
                  {data[7][k], data[6][k], data[5][k], data[4][k],
                   data[3][k], data[2][k], data[1][k], data[0][k]});
      else if (k == 0)
        $fdisplay(dump_file, "G %0d", env);
  endtask

  always @(negedge tx_sclk)
    if (!tx_rst && dump_file != 0) begin
      record(0, clean.dl_data_q, clean.dl_frame_q);
      record(1, fault.dl_data_q, fault.dl_frame_q);
    end

  // -------------------------------------------------------------------------
  // Injection
  // -------------------------------------------------------------------------

  // Packet count of the lane being written, or of every lane in the mask
  // (the fault twin is copy 0 and the clean twin copy 1, as for the top)
  task automatic flip_pkt_count(input int copy);
    for (int lane = 0; lane < 8; lane++)
      if (lane == count_lane || lanes[lane]) begin
        if (copy == 0)
          fault.dut.packet_count[lane][flop] = ~fault.dut.packet_count[lane][flop];
        else
          clean.dut.packet_count[lane][flop] = ~clean.dut.packet_count[lane][flop];
      end
  endtask

  task automatic flip_copy(input int copy);
    case (group)
      "count": flip_pkt_count(copy);
      "core": flip_pkt_core(copy, flop);
      "tx":   flip_pkt_tx(copy, flop);
      "desc": flip_pkt_desc(copy, flop);
      "walk": flip_pkt_walk(copy, flop);
      "top":  flip_pkt_top(copy, flop);
      default: $fatal(1, "unknown group %s", group);
    endcase
  endtask

  function automatic string flop_name();
    case (group)
      "count": return $sformatf("packet_count[%0d][%0d]", count_lane, flop);
      "core": return flip_pkt_core_name(flop);
      "tx":   return flip_pkt_tx_name(flop);
      "top":  return flip_pkt_top_name(flop);
      "walk": return flip_pkt_walk_name(flop);
      default: return flip_pkt_desc_name(flop);
    endcase
  endfunction


  // The flip took when the flipped copy now differs from an untouched one
  function automatic int first_copy(input int mask, input bit set);
    for (int copy = 0; copy < 3; copy++)
      if (mask[copy] == set)
        return copy;
    return 0;
  endfunction

  int took;

  function automatic logic read_copy(input int copy);
    case (group)
      "count": return copy == 0 ? fault.dut.packet_count[count_lane][flop]
                                : clean.dut.packet_count[count_lane][flop];
      "core": return flip_pkt_core_read(copy, flop);
      "tx":   return flip_pkt_tx_read(copy, flop);
      "top":  return flip_pkt_top_read(copy, flop);
      "walk": return flip_pkt_walk_read(copy, flop);
      default: return flip_pkt_desc_read(copy, flop);
    endcase
  endfunction

  // Registers held through a packet are upset in its first payload or
  // trailer word
  task automatic wait_moment();
    while (moment == "payload" && !(fault.dut.core_voted.step == STEP_PAYLOAD
                                     && !fault.dut.core_voted.trailer))
      @(negedge core_clk);
    while (moment == "trailer" && !(fault.dut.core_voted.step == STEP_TRAILER
                                     && fault.dut.core_voted.count == 3'(TRAILER_WORDS)))
      @(negedge core_clk);
  endtask

  task automatic inject();
    int where;
    wait (cycle >= at);
    if (mode == "force") begin
      // One vote bit held inverted across exactly one edge of its clock
      @(negedge core_clk);
      wait_moment();
      if (force_pkt_tx(target))
        @(negedge tx_sclk);
      force_pkt(target, flop);
      took = int'(force_pkt_took(target, flop));
      if (force_pkt_tx(target))
        @(negedge tx_sclk);
      else
        @(negedge core_clk);
      release_pkt(target, flop);
      $display("INJECT force %s at cycle %0d took %0d", force_pkt_name(target, flop), cycle, took);
    end else if (mode == "flop") begin
      // tx copies flip between tx_sclk edges, the others between core edges
      if (group == "tx")
        @(negedge tx_sclk);
      else
        @(negedge core_clk);

      wait_moment();
      count_lane = int'(fault.dut.core_voted.lane);
      for (int copy = 0; copy < 3; copy++)
        if (copies[copy])
          flip_copy(copy);
      took = int'(read_copy(first_copy(copies, 1)) !== read_copy(first_copy(copies, 0)));
      $display("INJECT flop %s %0d %s copies %0d at cycle %0d took %0d", group, flop,
               flop_name(), copies, cycle, took);
    end else begin
      if (moment == "walk")
        // the live word after the walk address, at least 96 words ahead of
        // the tx read pointer, so that the walk reaches it first even when
        // it seeks a data bit
        forever begin
          @(negedge core_clk);
          where = (int'(fault.dut.packet_ram.scrub_address) + 1) % 512;
          if (fault.dut.packet_ram.scrub_step[0]
              && ((where - int'(fault.dut.packet_ram.rd_pointer)) & 511) >= 96
              && ((where - int'(fault.dut.packet_ram.rd_pointer)) & 511)
                 < int'(fault.dut.packet_ram.used))
            break;
        end
      else begin
        // the next word written, flipped before the tx side reads it
        forever begin
          @(negedge core_clk);
          if (fault.dut.wr_en_q) begin
            where = int'(fault.dut.wr_addr_q);
            break;
          end
        end
        @(negedge core_clk);
      end
      fault.dut.packet_ram.memory[where][bit_first] = ~fault.dut.packet_ram.memory[where][bit_first];
      if (bits == 2)
        fault.dut.packet_ram.memory[where][bit_second] = ~fault.dut.packet_ram.memory[where][bit_second];
      $display("INJECT ram word %0d bits %0d %0d count %0d at cycle %0d", where, bit_first,
               bit_second, bits, cycle);
    end
  endtask

  // -------------------------------------------------------------------------
  // Sequence
  // -------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("mode=%s", mode)) mode = "clean";
    if (!$value$plusargs("group=%s", group)) group = "core";
    if (!$value$plusargs("moment=%s", moment)) moment = "any";
    if (!$value$plusargs("flop=%d", flop)) flop = 0;
    if (!$value$plusargs("target=%d", target)) target = 0;
    if (!$value$plusargs("copies=%d", copies)) copies = 1;
    if (!$value$plusargs("at=%d", at)) at = 2000;
    if (!$value$plusargs("bits=%d", bits)) bits = 1;
    if (!$value$plusargs("bit=%d", bit_first)) bit_first = 0;
    if (!$value$plusargs("bit2=%d", bit_second)) bit_second = bit_first + 1;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 16000;
    if (!$value$plusargs("lanes=%d", lanes)) lanes = 0;
    if ($value$plusargs("dump=%s", dump))
      dump_file = $fopen(dump, "w");
    ignore_corrected = mode == "ram" || mode == "time";
    if (mode == "time") begin
      // The lane's time codeword, one or two bits, from the start
      time_flip[bit_first] = 1'b1;
      if (bits == 2)
        time_flip[bit_second] = 1'b1;
    end
    cycle = 0;
    took = 0;
    mismatches = 0;
    core_mismatches = 0;
    corrected_clean = 0;
    scrubbed = 0;
    passes = 0;
    corrected_fault = 0;
    double_clean = 0;
    double_fault = 0;
    decoded_single = 0;
    decoded_double = 0;
    closed = 0;
    closed_fault = 0;
    misframed = 0;

    repeat (4) @(posedge core_clk);
    core_rst = 1'b0;
    @(posedge tx_sclk);
    tx_rst = 1'b0;

    fork
      if (mode != "clean" && mode != "time") inject();
    join_none

    wait (cycle >= cycles);
    if (dump_file != 0)
      $fclose(dump_file);
    $display("SUMMARY mode %s mismatches %0d core_mismatches %0d first %0d closed %0d closed_fault %0d misframed %0d corrected_clean %0d corrected_fault %0d single %0d double %0d lost_clean %0d lost_fault %0d took %0d scrubbed %0d passes %0d",
             mode, mismatches, core_mismatches, mismatches != 0 ? first_mismatch : -1, closed,
             closed_fault,
             misframed, corrected_clean,
             corrected_fault, decoded_single, decoded_double, double_clean, double_fault, took,
             scrubbed, passes);
    $finish;
  end

endmodule
