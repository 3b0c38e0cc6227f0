// ---------------------------------------------------------------------------
// tb_lock_record.sv
// Lock record closing once through core resets
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_lock_record;
  import hsi_pkg::*;

  localparam int SEG_LINES = 64;

  logic                    osc_clk = 1'b0;
  logic                    core_clk = 1'b0;
  logic                    por = 1'b1;
  logic                    pll_locked = 1'b0;
  logic                    core_rst = 1'b1;
  logic [7:0]              open_valid = '0;
  logic [8*FRAME_BITS-1:0] open_frame = '0;
  logic [7:0]              out_pop = '0;
  logic [7:0]              lane_desc_valid = '0;
  seg_desc_t               lane_desc [8];
  logic [7:0]              lane_desc_pop;
  logic [7:0]              desc_valid;
  seg_desc_t               desc [8];
  logic [7:0]              desc_pop = '0;
  logic [7:0]              closed;

  always #20.0 osc_clk = ~osc_clk;
  always #6.667 core_clk = ~core_clk;

  hsi_lock_record #(.SEG_LINES (SEG_LINES)) dut (
    .osc_clk, .por, .pll_locked, .core_clk, .core_rst, .active_mode (8'h00), .open_valid,
    .open_frame, .out_pop, .lane_desc_valid, .lane_desc, .lane_desc_pop, .desc_valid, .desc,
    .desc_pop, .closed
  );

  initial
    for (int i = 0; i < 8; i++)
      lane_desc[i] = '0;

  int errors = 0;
  int closings;
  bit plant;

  always @(posedge core_clk)
    if (desc_valid[0] && desc_pop[0])
      closings++;

  task automatic osc_cycles(int count);
    repeat (count) @(posedge osc_clk);
  endtask

  // One trial: power-on, a segment of frame 128 open on lane 0 with three
  // data packets taken, a loss of lock, and a core reset of 16 oscillator
  // cycles that starts the given number of core cycles after the pop of
  // the closing descriptor.
  task automatic trial(int offset);
    closings = 0;
    por = 1'b1;
    core_rst = 1'b1;
    pll_locked = 1'b0;
    open_valid = '0;
    desc_pop = '0;
    osc_cycles(4);
    por = 1'b0;
    pll_locked = 1'b1;
    osc_cycles(4);
    @(negedge core_clk);
    core_rst = 1'b0;

    open_valid[0] = 1'b1;
    open_frame[FRAME_BITS-1:0] = FRAME_BITS'(128);
    repeat (3) begin
      repeat (64) begin
        @(negedge core_clk);
        out_pop[0] = 1'b1;
      end
      @(negedge core_clk);
      out_pop[0] = 1'b0;
      osc_cycles(8);
    end

    // Loss of lock and relock
    @(negedge osc_clk);
    pll_locked = 1'b0;
    core_rst = 1'b1;
    open_valid[0] = 1'b0;
    osc_cycles(20);
    pll_locked = 1'b1;
    osc_cycles(20);
    @(negedge core_clk);
    core_rst = 1'b0;

    // Closing descriptor
    fork
      begin
        wait (desc_valid[0]);
        osc_cycles(100);
      end
      osc_cycles(100);
    join_any
    disable fork;
    if (!desc_valid[0]) begin
      $display("MISMATCH offset %0d: no closing descriptor after relock", offset);
      errors++;
      return;
    end
    if (desc[0].frame != FRAME_BITS'(128) || desc[0].words != WORDS_BITS'(192)
        || !desc[0].cause[CAUSE_PLL_LOCK]) begin
      $display("MISMATCH offset %0d: closing descriptor frame %0d words %0d cause %02h",
               offset, desc[0].frame, desc[0].words, desc[0].cause);
      errors++;
    end
    @(negedge core_clk);
    desc_pop[0] = 1'b1;
    @(negedge core_clk);
    desc_pop[0] = 1'b0;

    // Core reset after the pop
    repeat (offset) @(negedge core_clk);
    core_rst = 1'b1;
    osc_cycles(16);
    if (plant)
      dut.pending[0] = 1'b1;
    @(negedge core_clk);
    core_rst = 1'b0;

    osc_cycles(200);
    if (desc_valid[0] || closings != 1) begin
      $display("MISMATCH offset %0d: closing descriptor taken %0d times, offered again %0b",
               offset, closings, desc_valid[0]);
      errors++;
    end
  endtask

  initial begin
    plant = $test$plusargs("plant");
    for (int offset = 0; offset < 8; offset++)
      trial(offset);
    if (errors == 0)
      $display("TEST PASSED tb_lock_record: core reset in each of the 8 cycles after the pop");
    else
      $display("TEST FAILED tb_lock_record: %0d errors", errors);
    $finish;
  end

endmodule
