// ---------------------------------------------------------------------------
// tb_fault_host.sv
// Register file upsets against a clean twin
// ---------------------------------------------------------------------------

`timescale 1ps / 1ps

// ===========================================================================
// Host port with eight emulated lanes
// ===========================================================================

module host_env #(
  parameter int NBANDS = 8
) (
  input  logic core_clk,
  input  logic core_rst,
  input  logic por,
  input  logic spi_sck,
  input  logic spi_cs_n,
  input  logic spi_mosi,
  input  int   cycle
);

  logic             spi_miso;
  logic             irq;
  logic [8:0]       reset_toggle;
  logic [63:0]      time_stamp;
  logic [7:0]       seg_request;
  logic [8*26-1:0]  seg_frame;
  logic [7:0]       seg_grant;
  logic [7:0]       active_mode;
  logic [23:0]      active_size_limit;
  logic [7:0]       table_band;
  logic [5:0]       table_limit;
  logic [8*7-1:0]   lane_delay;
  logic [7:0]       segment_sent;
  logic [8*8-1:0]   fault_cause;
  logic [7:0]       ecc_corrected;

  hsi_host #(.NBANDS(NBANDS)) dut (
    .core_clk, .core_rst,
    .core_por      (por),
    .por,
    .spi_sck, .spi_cs_n, .spi_mosi, .spi_miso, .irq,
    .pll_locked    (1'b1),
    .sensor_active (1'b1),
    .core_held     (core_rst),
    .rx_held       (1'b0),
    .tx_held       (1'b0),
    .reset_toggle,
    .time_stamp,
    .pps_time      (64'h0000_0000_1234_5678),
    .seg_request, .seg_frame, .seg_grant,
    .active_mode, .active_size_limit, .table_band, .table_limit, .lane_delay,
    .segment_sent, .fault_cause, .ecc_corrected
  );

  always_ff @(posedge core_clk or posedge por)
    if (por)
      time_stamp <= 64'h0000_0042_0000_0000;
    else
      time_stamp <= time_stamp + 1'b1;

  // Each lane asks for segment k from cycle 2000 + 2500 k on, and drops the
  // request at its grant. Lane events follow a fixed schedule.
  for (genvar i = 0; i < 8; i++) begin : g_lane
    int segment;

    always_ff @(posedge core_clk or posedge core_rst)
      if (core_rst) begin
        segment                <= 0;
        seg_request[i]         <= 1'b0;
        seg_frame[26*i +: 26]  <= '0;
      end else begin
        if (seg_grant[i]) begin
          seg_request[i] <= 1'b0;
          segment        <= segment + 1;
        end else if (!seg_request[i] && cycle >= 2000 + 2500 * segment + 41 * i) begin
          seg_request[i]        <= 1'b1;
          seg_frame[26*i +: 26] <= 26'(64 * segment);
        end
      end

    assign segment_sent[i]         = cycle % 1500 == 100 * i + 7;
    assign fault_cause[8*i +: 8]   = cycle % 2900 == 300 * i + 11 ? 8'(1 << i) : 8'h00;
    assign ecc_corrected[i]        = cycle % 700 == 50 * i + 3;
  end

endmodule

// ===========================================================================
// Twin hosts, SPI traffic, injection and comparison
// ===========================================================================

module tb_fault_host;

  localparam int NBANDS = 8;

  logic core_clk = 1'b0;
  logic core_rst = 1'b1;
  logic por      = 1'b1;
  logic spi_sck  = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  int   cycle;

  always #6667 core_clk = !core_clk;

  host_env #(.NBANDS(NBANDS)) clean (
    .core_clk, .core_rst, .por, .spi_sck, .spi_cs_n, .spi_mosi, .cycle
  );

  host_env #(.NBANDS(NBANDS)) fault (
    .core_clk, .core_rst, .por, .spi_sck, .spi_cs_n, .spi_mosi, .cycle
  );

  `include "flip_regs.svh"

  // -------------------------------------------------------------------------
  // Options
  // -------------------------------------------------------------------------

  string mode;
  string ram;
  string field;
  int    target;
  int    flop;
  int    copies;
  int    at;
  int    address;
  int    bit_first;
  int    bit_second;
  int    bits;
  int    cycles;

  // -------------------------------------------------------------------------
  // Comparison
  // -------------------------------------------------------------------------

  typedef struct packed {
    logic             spi_miso;
    logic             irq;
    logic [2:0]       reset_vote;
    logic [7:0]       seg_grant;
    logic [7:0]       active_mode;
    logic [23:0]      active_size_limit;
    logic [7:0]       table_band;
    logic [5:0]       table_limit;
    logic [8*7-1:0]   lane_delay;
  } host_out_t;

  host_out_t clean_out;
  host_out_t fault_out;
  int        mismatches;
  int        first_mismatch;
  int        grants;
  int        single_seen;
  int        double_seen;
  int        writebacks;
  int        read_errors;
  int        irq_extra;
  int        copy_toggles;
  int        forced;
  int        copy_hit;
  int        state_differs;
  bit        settled;

  // Each supervisor copy takes the reset toggles of one register-file copy
  // and votes after its synchronizer, so the toggles are compared as voted.
  function automatic logic [2:0] toggle_vote(input logic [8:0] toggle);
    return (toggle[2:0] & toggle[5:3]) | (toggle[2:0] & toggle[8:6]) | (toggle[5:3] & toggle[8:6]);
  endfunction

  assign clean_out = '{clean.spi_miso, clean.irq, toggle_vote(clean.reset_toggle), clean.seg_grant,
                       clean.active_mode, clean.active_size_limit, clean.table_band,
                       clean.table_limit, clean.lane_delay};
  assign fault_out = '{fault.spi_miso, fault.irq, toggle_vote(fault.reset_toggle), fault.seg_grant,
                       fault.active_mode, fault.active_size_limit, fault.table_band,
                       fault.table_limit, fault.lane_delay};

  always @(negedge core_clk) begin
    if (!por) begin
      cycle <= cycle + 1;
      if (clean_out !== fault_out) begin
        if (mismatches == 0) begin
          first_mismatch = cycle;
          $display("MISMATCH cycle %0d clean %h fault %h", cycle, clean_out, fault_out);
        end
        mismatches++;
      end
      grants      += $countones(clean.seg_grant);
      // band 6 is rewritten late, and its second commit may still be pending
      if (cycle >= cycles - 20 && clean.table_limit != 6'(clean.table_band * 5 + 3)
          && !(clean.table_band == 8'd6 && clean.table_limit == 6'd63)) begin
        $display("READ ERROR band %0d broadcast limit %0d", clean.table_band, clean.table_limit);
        read_errors++;
      end
      single_seen += int'(fault.dut.copy_0.single_a || fault.dut.copy_0.single_b);
      double_seen += int'(fault.dut.copy_0.double_a || fault.dut.copy_0.double_b);
      writebacks  += int'(fault.dut.copy_0.writeback);
      irq_extra   += int'(fault.irq && !clean.irq);
      copy_toggles += int'(fault.reset_toggle != clean.reset_toggle);
      if (settled)
        state_differs += int'(fault.dut.state_0 != clean.dut.state_0
                              || fault.dut.state_1 != clean.dut.state_1
                              || fault.dut.state_2 != clean.dut.state_2);
    end
  end

  // MISO changes on the falling SCK edge, so it is also compared there
  always @(posedge spi_sck)
    if (clean.spi_miso !== fault.spi_miso) begin
      if (mismatches == 0)
        $display("MISMATCH miso at %0t", $time);
      mismatches++;
    end

  // -------------------------------------------------------------------------
  // SPI frames, mode 0 at 10 MHz
  // -------------------------------------------------------------------------

  task automatic spi_frame(input logic [7:0] command, input logic [15:0] address,
                           input logic [31:0] data, output logic [31:0] read);
    logic [63:0] bits_out;
    int          count;
    bits_out = {command, address, data, 8'h00};
    count    = command == 8'h03 ? 64 : 56;
    read     = '0;
    spi_cs_n = 1'b0;
    #100000;
    for (int i = 0; i < count; i++) begin
      spi_mosi = command == 8'h03 && i >= 24 ? 1'b0 : bits_out[63 - i];
      #50000;
      spi_sck = 1'b1;
      if (i >= 32)
        read = {read[30:0], clean.spi_miso};
      #50000;
      spi_sck = 1'b0;
    end
    #100000;
    spi_cs_n = 1'b1;
    #2000000;
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    spi_frame(8'h02, address, data, unused);
  endtask

  task automatic read_register(input logic [15:0] address, input logic [31:0] expected,
                               input logic [31:0] mask);
    logic [31:0] value;
    spi_frame(8'h03, address, 32'h0, value);
    if ((value & mask) !== (expected & mask)) begin
      $display("READ ERROR %h gave %h, expected %h", address, value, expected);
      read_errors++;
    end
  endtask

  // -------------------------------------------------------------------------
  // Band table flips
  // -------------------------------------------------------------------------

  task automatic flip_table(input int copy, input int where, input int index);
    case (copy)
      0: fault.dut.copy_0.table_memory[where][index] = ~fault.dut.copy_0.table_memory[where][index];
      1: fault.dut.copy_1.table_memory[where][index] = ~fault.dut.copy_1.table_memory[where][index];
      2: fault.dut.copy_2.table_memory[where][index] = ~fault.dut.copy_2.table_memory[where][index];
      default: ;
    endcase
  endtask


  // The flip took when the flipped copy now differs from an untouched one
  function automatic int first_copy(input int mask, input bit set);
    for (int copy = 0; copy < 3; copy++)
      if (mask[copy] == set)
        return copy;
    return 0;
  endfunction

  int took;

  task automatic inject();
    wait (cycle >= at);
    @(negedge core_clk);
    for (int copy = 0; copy < 3; copy++)
      if (copies[copy]) begin
        if (mode == "flop")
          flip_regs(copy, flop);
        else begin
          flip_table(copy, address, bit_first);
          if (bits == 2)
            flip_table(copy, address, bit_second);
        end
      end
    if (mode == "flop") begin
      took = int'(flip_regs_read(first_copy(copies, 1), flop)
                  !== flip_regs_read(first_copy(copies, 0), flop));
      $display("INJECT flop %0d %s copies %0d at cycle %0d took %0d", flop, flip_regs_name(flop),
               copies, cycle, took);
    end
    else
      $display("INJECT table word %0d bits %0d %0d count %0d copies %0d at cycle %0d",
               address, bit_first, bit_second, bits, copies, cycle);
  endtask

  // -------------------------------------------------------------------------
  // Forced votes
  // -------------------------------------------------------------------------

  // Bit 6 of tap 3's LANE_DELAY and bit 0 of the active mode, in the own
  // vote of copy 0, 1 or 2 (targets 0 to 2) or in the vote of the reader
  // outside the copies (3 for the receivers' delays, 4 for the lanes'
  // settings), and bit 2 of lane 3's segment count in the vote inside the
  // incrementer of copy 0, 1 or 2. The forced value is the complement of
  // the clean one.
  task automatic force_vote();
    wait (cycle >= at);
    @(negedge core_clk);
    #1;
    forced = 1;
    case ({field, ":", $sformatf("%0d", target)})
      "lane_delay:0":  force fault.dut.copy_0.v.lane_delay[27] = !clean.dut.copy_0.v.lane_delay[27];
      "lane_delay:1":  force fault.dut.copy_1.v.lane_delay[27] = !clean.dut.copy_1.v.lane_delay[27];
      "lane_delay:2":  force fault.dut.copy_2.v.lane_delay[27] = !clean.dut.copy_2.v.lane_delay[27];
      "lane_delay:3":  force fault.dut.lane_delay[27] = !clean.dut.lane_delay[27];
      "mode_active:0": force fault.dut.copy_0.v.mode_active[0] = !clean.dut.copy_0.v.mode_active[0];
      "mode_active:1": force fault.dut.copy_1.v.mode_active[0] = !clean.dut.copy_1.v.mode_active[0];
      "mode_active:2": force fault.dut.copy_2.v.mode_active[0] = !clean.dut.copy_2.v.mode_active[0];
      "mode_active:4": force fault.dut.active_mode[0] = !clean.dut.active_mode[0];
      "segments:0":    force fault.dut.copy_0.lane_count[3].segments_count.voted[2] =
                         !clean.dut.copy_0.lane_count[3].segments_count.voted[2];
      "segments:1":    force fault.dut.copy_1.lane_count[3].segments_count.voted[2] =
                         !clean.dut.copy_1.lane_count[3].segments_count.voted[2];
      "segments:2":    force fault.dut.copy_2.lane_count[3].segments_count.voted[2] =
                         !clean.dut.copy_2.lane_count[3].segments_count.voted[2];
      default:         forced = 0;
    endcase
    @(negedge core_clk);
    copy_hit = int'(fault.dut.state_0 != clean.dut.state_0 || fault.dut.state_1 != clean.dut.state_1
                    || fault.dut.state_2 != clean.dut.state_2);
    #1;
    release fault.dut.copy_0.v.lane_delay[27];
    release fault.dut.copy_1.v.lane_delay[27];
    release fault.dut.copy_2.v.lane_delay[27];
    release fault.dut.lane_delay[27];
    release fault.dut.copy_0.v.mode_active[0];
    release fault.dut.copy_1.v.mode_active[0];
    release fault.dut.copy_2.v.mode_active[0];
    release fault.dut.active_mode[0];
    release fault.dut.copy_0.lane_count[3].segments_count.voted[2];
    release fault.dut.copy_1.lane_count[3].segments_count.voted[2];
    release fault.dut.copy_2.lane_count[3].segments_count.voted[2];
    $display("INJECT vote %s target %0d at cycle %0d forced %0d", field, target, cycle, forced);
    repeat (2) @(negedge core_clk);
    settled = 1'b1;
  endtask

  // A band-table word is restored when every copy holds the clean twin's word
  function automatic int table_restored();
    return int'(fault.dut.copy_0.table_memory[address] == clean.dut.copy_0.table_memory[address]
             && fault.dut.copy_1.table_memory[address] == clean.dut.copy_0.table_memory[address]
             && fault.dut.copy_2.table_memory[address] == clean.dut.copy_0.table_memory[address]);
  endfunction

  // -------------------------------------------------------------------------
  // Sequence
  // -------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("mode=%s", mode)) mode = "clean";
    if (!$value$plusargs("flop=%d", flop)) flop = 0;
    if (!$value$plusargs("copies=%d", copies)) copies = 1;
    if (!$value$plusargs("at=%d", at)) at = 5000;
    if (!$value$plusargs("address=%d", address)) address = 256 + 3;
    if (!$value$plusargs("bit=%d", bit_first)) bit_first = 0;
    if (!$value$plusargs("bit2=%d", bit_second)) bit_second = bit_first + 1;
    if (!$value$plusargs("bits=%d", bits)) bits = 1;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 17000;
    if (!$value$plusargs("field=%s", field)) field = "lane_delay";
    if (!$value$plusargs("target=%d", target)) target = 0;

    cycle = 0;
    took = 0;
    mismatches = 0;
    grants = 0;
    single_seen = 0;
    double_seen = 0;
    writebacks = 0;
    read_errors = 0;
    irq_extra = 0;
    copy_toggles = 0;
    forced = 0;
    copy_hit = 0;
    state_differs = 0;
    settled = 1'b0;

    repeat (5) @(posedge core_clk);
    por = 1'b0;
    repeat (5) @(posedge core_clk);
    core_rst = 1'b0;

    fork
      if (mode == "vote") force_vote();
      else if (mode != "clean") inject();
    join_none

    // the band table clear takes 512 cycles
    wait (cycle >= 600);

    write_register(16'h0008, 32'h0000_005A);
    write_register(16'h000C, 32'h0012_3458);
    write_register(16'h0020, 32'h0000_0011);
    write_register(16'h0024, 32'h0000_0022);
    for (int z = 0; z < NBANDS; z++)
      write_register(16'h0800 + 16'(4 * z), 32'(z * 5 + 3));
    write_register(16'h0014, 32'h0000_0001);
    read_register(16'h0000, 32'h4853_4901, '1);
    read_register(16'h0008, 32'h0000_005A, '1);
    read_register(16'h0800 + 16'(4 * 3), 32'd18, '1);
    read_register(16'h0024, 32'h0000_0022, '1);
    read_register(16'h0014, 32'h0000_0001, 32'h0);
    write_register(16'h0018, 32'h0000_00FF);
    read_register(16'h0108, 32'h0, 32'h0);
    read_register(16'h0040, 32'h0, 32'h0);
    read_register(16'h0044, 32'h0000_0042, '1);
    write_register(16'h0010, 32'h0000_0002);
    read_register(16'h0004, 32'h0000_0003, 32'h0000_0003);
    write_register(16'h0800 + 16'(4 * 6), 32'd63);
    write_register(16'h0014, 32'h0000_0001);
    read_register(16'h0800 + 16'(4 * 6), 32'd63, '1);
    read_register(16'h0018, 32'h0, 32'h0);
    read_register(16'h002C, 32'h0, '1);
    read_register(16'h0008, 32'h0000_005A, '1);

    wait (cycle >= cycles);
    $display("SUMMARY mode %s mismatches %0d first %0d grants %0d read_errors %0d single %0d double %0d writebacks %0d restored %0d irq_extra %0d copy_toggles %0d took %0d forced %0d copy_hit %0d state_differs %0d end_cycle %0d",
             mode, mismatches, mismatches != 0 ? first_mismatch : -1, grants, read_errors,
             single_seen, double_seen, writebacks, table_restored(), irq_extra, copy_toggles, took,
             forced, copy_hit, state_differs, cycle);
    $finish;
  end

endmodule
