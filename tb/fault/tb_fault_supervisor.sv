// ---------------------------------------------------------------------------
// tb_fault_supervisor.sv
// Supervisor upsets against a clean twin
// ---------------------------------------------------------------------------

`timescale 1ps / 1ps

module supervisor_env #(
  parameter int RX_SETTLE  = 200,
  parameter int CLOCK_LOST = 50,
  parameter int SYNC_LOST  = 1000
) (
  input  logic       osc_clk,
  input  logic       reset_n,
  input  logic       pps,
  input  logic       pll_lock,
  input  logic       core_clk,
  input  logic       tx_sclk,
  input  logic       rx_sclk,
  input  logic [8:0] reset_toggle,
  input  logic       sync_activity
);

  logic        tx_stop;
  logic        tx_div_rst;
  logic        rx_stop;
  logic        rx_div_rst;
  logic        por;
  logic        core_por;
  logic        core_rst;
  logic        tx_rst;
  logic        rx_rst;
  logic        pll_locked;
  logic        sensor_active;
  logic        core_held;
  logic        rx_held;
  logic        tx_held;
  logic        heartbeat;
  logic        sensor_lost;
  logic        sync_missing;
  logic [63:0] time_stamp;
  logic [71:0] time_code;
  logic [63:0] pps_time;

  hsi_supervisor #(
    .RX_SETTLE (RX_SETTLE), .CLOCK_LOST (CLOCK_LOST), .SYNC_LOST (SYNC_LOST)
  ) dut (
    .osc_clk, .reset_n, .pps, .pll_lock, .core_clk, .tx_sclk, .rx_sclk,
    .tx_stop, .tx_div_rst, .rx_stop, .rx_div_rst,
    .por, .core_por, .core_rst, .tx_rst, .rx_rst,
    .reset_toggle, .sync_activity,
    .pll_locked, .sensor_active, .core_held, .rx_held, .tx_held, .heartbeat,
    .sensor_lost, .sync_missing, .time_stamp, .time_code, .pps_time
  );

endmodule

module tb_fault_supervisor;

  logic       osc_clk  = 1'b0;
  logic       core_clk = 1'b0;
  logic       tx_sclk  = 1'b0;
  logic       rx_sclk  = 1'b0;
  logic       reset_n  = 1'b0;
  logic       pps      = 1'b0;
  logic       pll_lock = 1'b0;
  logic [8:0] reset_toggle = '0;
  logic [8:0] fault_toggle;
  logic       sync_activity = 1'b0;
  logic       rx_running = 1'b1;
  logic       sync_running = 1'b1;
  int         cycle;

  always #20000 osc_clk = !osc_clk;
  always #6667 core_clk = !core_clk;
  always #5000 tx_sclk = !tx_sclk;
  always #5000 if (rx_running) rx_sclk = !rx_sclk;

  supervisor_env clean (
    .osc_clk, .reset_n, .pps, .pll_lock, .core_clk, .tx_sclk, .rx_sclk,
    .reset_toggle, .sync_activity
  );

  supervisor_env fault (
    .osc_clk, .reset_n, .pps, .pll_lock, .core_clk, .tx_sclk, .rx_sclk,
    .reset_toggle (fault_toggle), .sync_activity
  );

  `include "flip_supervisor.svh"

  string mode;
  int    flop;
  int    copies;
  int    at;
  int    cycles;
  int    glitch_copy;
  int    target;
  string field;
  int    forced;
  int    copy_hit;

  // -------------------------------------------------------------------------
  // Comparison on every clock
  // -------------------------------------------------------------------------

  typedef struct packed {
    logic        tx_stop;
    logic        tx_div_rst;
    logic        rx_stop;
    logic        rx_div_rst;
    logic        por;
    logic        core_por;
    logic        core_rst;
    logic        tx_rst;
    logic        rx_rst;
    logic        pll_locked;
    logic        sensor_active;
    logic        core_held;
    logic        rx_held;
    logic        tx_held;
    logic        heartbeat;
    logic        sensor_lost;
    logic        sync_missing;
    logic [63:0] time_stamp;
    logic [71:0] time_code;
    logic [63:0] pps_time;
  } supervisor_out_t;

  supervisor_out_t clean_out;
  supervisor_out_t fault_out;
  int              mismatches;
  int              first_mismatch;
  int              events [6];

  assign clean_out = '{clean.tx_stop, clean.tx_div_rst, clean.rx_stop, clean.rx_div_rst,
                       clean.por, clean.core_por, clean.core_rst, clean.tx_rst, clean.rx_rst,
                       clean.pll_locked, clean.sensor_active, clean.core_held, clean.rx_held,
                       clean.tx_held, clean.heartbeat, clean.sensor_lost, clean.sync_missing,
                       clean.time_stamp, clean.time_code, clean.pps_time};
  assign fault_out = '{fault.tx_stop, fault.tx_div_rst, fault.rx_stop, fault.rx_div_rst,
                       fault.por, fault.core_por, fault.core_rst, fault.tx_rst, fault.rx_rst,
                       fault.pll_locked, fault.sensor_active, fault.core_held, fault.rx_held,
                       fault.tx_held, fault.heartbeat, fault.sensor_lost, fault.sync_missing,
                       fault.time_stamp, fault.time_code, fault.pps_time};

  task automatic compare(input string clock);
    if (clean_out !== fault_out) begin
      if (mismatches == 0) begin
        first_mismatch = cycle;
        $display("MISMATCH %s cycle %0d clean %h fault %h", clock, cycle, clean_out, fault_out);
      end
      mismatches++;
    end
  endtask

  always @(negedge osc_clk) begin
    cycle <= cycle + 1;
    compare("osc");
  end
  always @(negedge core_clk) compare("core");
  always @(negedge tx_sclk) compare("tx");
  always @(negedge rx_sclk) compare("rx");

  // Events seen by the clean twin, so that the run is known to reach them
  logic [5:0] last_levels;
  always @(negedge osc_clk) begin
    logic [5:0] levels;
    levels = {clean.core_rst, clean.rx_rst, clean.tx_rst, clean.sensor_lost,
              clean.sync_missing, clean.pll_locked};
    for (int i = 0; i < 6; i++)
      if (levels[i] && !last_levels[i])
        events[i]++;
    last_levels <= levels;
  end

  // -------------------------------------------------------------------------
  // Injection
  // -------------------------------------------------------------------------

  // The faulty twin takes the same toggles, except in a glitch run, where
  // the toggles of one copy are inverted for one core cycle.
  logic [8:0] glitch;
  assign fault_toggle = reset_toggle ^ glitch;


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
    @(negedge osc_clk);
    if (mode == "flop") begin
      for (int copy = 0; copy < 3; copy++)
        if (copies[copy])
          flip_supervisor(copy, flop);
      took = int'(flip_supervisor_read(first_copy(copies, 1), flop)
                  !== flip_supervisor_read(first_copy(copies, 0), flop));
      $display("INJECT flop %0d %s copies %0d at cycle %0d took %0d", flop,
               flip_supervisor_name(flop), copies, cycle, took);
    end else begin
      @(posedge core_clk);
      glitch = 9'b111 << (3 * glitch_copy);
      @(posedge core_clk);
      glitch = '0;
      $display("INJECT toggle glitch copy %0d at cycle %0d", glitch_copy, cycle);
    end
  endtask

  // Bit 40 of the counter (voted inside its incrementer) or bit 3 of the
  // core reset timer in the own vote of copy 0, 1 or 2, forced to the
  // complement of the clean value for one oscillator cycle
  task automatic force_vote();
    wait (cycle >= at);
    @(negedge osc_clk);
    #1;
    forced = 1;
    case ({field, ":", $sformatf("%0d", target)})
      "counter:0":     force fault.dut.copy_0.time_count.voted[40] = !clean.dut.copy_0.time_count.voted[40];
      "counter:1":     force fault.dut.copy_1.time_count.voted[40] = !clean.dut.copy_1.time_count.voted[40];
      "counter:2":     force fault.dut.copy_2.time_count.voted[40] = !clean.dut.copy_2.time_count.voted[40];
      "core_timer:0":  force fault.dut.copy_0.v.core_timer[3] = !clean.dut.copy_0.v.core_timer[3];
      "core_timer:1":  force fault.dut.copy_1.v.core_timer[3] = !clean.dut.copy_1.v.core_timer[3];
      "core_timer:2":  force fault.dut.copy_2.v.core_timer[3] = !clean.dut.copy_2.v.core_timer[3];
      default:         forced = 0;
    endcase
    @(negedge osc_clk);
    copy_hit = int'(fault.dut.state_0 != clean.dut.state_0 || fault.dut.state_1 != clean.dut.state_1
                    || fault.dut.state_2 != clean.dut.state_2);
    #1;
    release fault.dut.copy_0.time_count.voted[40];
    release fault.dut.copy_1.time_count.voted[40];
    release fault.dut.copy_2.time_count.voted[40];
    release fault.dut.copy_0.v.core_timer[3];
    release fault.dut.copy_1.v.core_timer[3];
    release fault.dut.copy_2.v.core_timer[3];
    $display("INJECT vote %s target %0d at cycle %0d forced %0d", field, target, cycle, forced);
  endtask

  // -------------------------------------------------------------------------
  // Sequence in oscillator cycles
  // -------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("mode=%s", mode)) mode = "clean";
    if (!$value$plusargs("flop=%d", flop)) flop = 0;
    if (!$value$plusargs("copies=%d", copies)) copies = 1;
    if (!$value$plusargs("at=%d", at)) at = 3000;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 16000;
    if (!$value$plusargs("glitch=%d", glitch_copy)) glitch_copy = 0;
    if (!$value$plusargs("target=%d", target)) target = 0;
    if (!$value$plusargs("field=%s", field)) field = "counter";
    forced = 0;
    copy_hit = 0;
    cycle = 0;
    took = 0;
    mismatches = 0;
    events = '{0, 0, 0, 0, 0, 0};
    last_levels = '0;
    glitch = '0;

    fork
      if (mode == "vote") force_vote();
      else if (mode != "clean") inject();
    join_none

    fork
      begin
        wait (cycle >= 10);  reset_n = 1'b1;
        wait (cycle >= 100); pll_lock = 1'b1;
        wait (cycle >= 3000); reset_toggle ^= 9'b001_001_001;
        wait (cycle >= 4500); reset_toggle ^= 9'b010_010_010;
        wait (cycle >= 6000); reset_toggle ^= 9'b100_100_100;
        wait (cycle >= 7000); rx_running = 1'b0;
        wait (cycle >= 8000); rx_running = 1'b1;
        wait (cycle >= 9000); sync_running = 1'b0;
        wait (cycle >= 12000); sync_running = 1'b1;
        wait (cycle >= 13000); pll_lock = 1'b0;
        wait (cycle >= 13200); pll_lock = 1'b1;
      end
      forever begin
        @(negedge osc_clk);
        if (sync_running && cycle % 400 == 0)
          sync_activity = !sync_activity;
        pps = cycle % 2000 >= 1000 && cycle % 2000 < 1010;
      end
    join_none

    wait (cycle >= cycles);
    $display("SUMMARY mode %s mismatches %0d first %0d core_resets %0d rx_resets %0d tx_resets %0d sensor_lost %0d sync_missing %0d locks %0d took %0d forced %0d copy_hit %0d",
             mode, mismatches, mismatches != 0 ? first_mismatch : -1, events[5], events[4],
             events[3], events[2], events[1], events[0], took, forced, copy_hit);
    $finish;
  end

endmodule
