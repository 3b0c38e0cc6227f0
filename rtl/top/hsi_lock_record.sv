// ---------------------------------------------------------------------------
// hsi_lock_record.sv
// Open segments kept through a PLL loss of lock
// ---------------------------------------------------------------------------

module hsi_lock_record
  import hsi_pkg::*;
#(
  parameter int SEG_LINES = 64
) (
  input  logic                    osc_clk,
  input  logic                    por,
  input  logic                    pll_locked,
  input  logic                    core_clk,
  input  logic                    core_rst,
  input  logic [7:0]              active_mode,
  input  logic [7:0]              open_valid,
  // A segment opens on a multiple of SEG_LINES, so the low frame bits are
  // zero and are not kept.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [8*FRAME_BITS-1:0] open_frame,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [7:0]              out_pop,
  input  logic [7:0]              lane_desc_valid,
  input  seg_desc_t               lane_desc [8],
  output logic [7:0]              lane_desc_pop,
  output logic [7:0]              desc_valid,
  output seg_desc_t               desc [8],
  input  logic [7:0]              desc_pop,
  output logic [7:0]              closed
);

  localparam int SHIFT       = $clog2(SEG_LINES);
  localparam int SEGMENT     = FRAME_BITS - SHIFT;
  localparam int PACKETS     = WORDS_BITS - 6;
  localparam int RECORD_BITS = 1 + SEGMENT + PACKETS;

  // ========================================================================
  // Core side
  // ========================================================================

  // Words taken by the packetizer from each lane's open segment. While a
  // descriptor is pending every word taken belongs to it, so the count
  // restarts there. An open segment leaves only in full data packets, so
  // the upper bits count its packets.
  logic [WORDS_BITS-1:0] taken [8];

  for (genvar i = 0; i < NLANES; i++) begin : count
    always_ff @(posedge core_clk or posedge core_rst)
      if (core_rst)
        taken[i] <= '0;
      else if (lane_desc_valid[i])
        taken[i] <= '0;
      else
        taken[i] <= taken[i] + WORDS_BITS'(out_pop[i]);
  end

  // ========================================================================
  // Oscillator side
  // ========================================================================

  // Each lane's open flag, segment and packet count change at most once
  // per data packet, so they are sampled without a handshake. A sample is
  // kept only when it equals the one before, which a capture during a
  // change never does. The record freezes in the cycle after pll_locked
  // falls, which is the cycle in which the core reset is asserted, so the
  // last kept samples predate the reset.
  logic [RECORD_BITS-1:0] sample   [8];
  logic [RECORD_BITS-1:0] previous [8];
  logic [RECORD_BITS-1:0] stored   [8];
  logic [7:0]             pending;
  // verilator lint_off PROCASSINIT
  logic [7:0]             done_toggle = '0;
  // verilator lint_on PROCASSINIT
  logic [7:0]             done_level;
  logic [7:0]             done_last;
  logic [7:0]             done_seen;
  logic                   locked_before;

  // The pop returns as a toggle that no core reset clears, because a core
  // reset between the pop and its arrival here would otherwise leave the
  // flag pending and send the closing trailer twice.
  hsi_sync2 #(.WIDTH (8)) done_sync (.clk (osc_clk), .rst (por), .d (done_toggle), .q (done_level));

  always_ff @(posedge osc_clk or posedge por)
    if (por)
      done_last <= '0;
    else
      done_last <= done_level;

  assign done_seen = done_level ^ done_last;

  always_ff @(posedge osc_clk or posedge por)
    if (por)
      locked_before <= 1'b0;
    else
      locked_before <= pll_locked;

  for (genvar i = 0; i < NLANES; i++) begin : keep
    always_ff @(posedge osc_clk) begin
      sample[i]   <= {open_valid[i], open_frame[FRAME_BITS*i + SHIFT +: SEGMENT],
                      taken[i][WORDS_BITS-1 -: PACKETS]};
      previous[i] <= sample[i];
    end

    always_ff @(posedge osc_clk or posedge por)
      if (por) begin
        stored[i]  <= '0;
        pending[i] <= 1'b0;
      end else begin
        if (pll_locked && !pending[i] && sample[i] == previous[i])
          stored[i] <= sample[i];
        if (locked_before && !pll_locked)
          pending[i] <= stored[i][RECORD_BITS-1];
        else if (done_seen[i])
          pending[i] <= 1'b0;
      end
  end

  // ========================================================================
  // Closing descriptors
  // ========================================================================

  // The synchronizer is held clear through the core reset, so a closing
  // descriptor appears only once the packetizer runs again. The stored
  // segment and count stay still from the freeze until the pending flag
  // clears, and the core takes them into registers of its own, so the
  // crossing ends at a register and not inside the packetizer.
  logic [7:0]             offered;
  logic [RECORD_BITS-2:0] held [8];

  hsi_sync2 #(.WIDTH (8)) pending_sync (.clk (core_clk), .rst (core_rst), .d (pending), .q (offered));

  // A closing descriptor is offered only while the lane has given no word
  // since the core reset, so that an upset of the pending flag cannot close
  // a segment whose packets are leaving. It is then dropped as if popped.
  logic [7:0] armed;
  logic [7:0] offering;
  logic [7:0] done;

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst)
      armed <= '1;
    else
      armed <= armed & ~out_pop;

  assign offering = offered & armed;

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      done   <= '0;
      closed <= '0;
    end else begin
      closed <= offering & ~done & desc_pop;
      done   <= offered & (done | desc_pop | ~armed);
    end

  // The toggle has no reset and starts from its configuration value of
  // zero. It flips in the cycle in which done is set, so a core reset in
  // the next cycle cannot lose it.
  always_ff @(posedge core_clk)
    done_toggle <= done_toggle ^ (offered & ~done & (desc_pop | ~armed));

  for (genvar i = 0; i < NLANES; i++) begin : offer
    seg_desc_t closing;

    always_ff @(posedge core_clk)
      held[i] <= stored[i][RECORD_BITS-2:0];

    // The lane's own descriptor is all zero from the core reset until the
    // lane closes a segment, which takes far longer than the closing, so
    // only the fields that differ are replaced. Its time stamp, line and
    // sample fields pass through as zero.
    always_comb begin
      closing = lane_desc[i];
      if (offering[i]) begin
        closing.words                    = {held[i][PACKETS-1:0], 6'b0};
        closing.frame                    = {held[i][PACKETS +: SEGMENT], SHIFT'(0)};
        closing.mode                     = active_mode;
        closing.status[STATUS_TRUNCATED] = 1'b1;
        closing.status[STATUS_UNKNOWN]   = 1'b1;
        closing.cause[CAUSE_PLL_LOCK]    = 1'b1;
      end
    end

    // The lane is in HUNT while its closing descriptor is offered, and its
    // own descriptor waits behind it.
    assign desc_valid[i]    = offering[i] ? !done[i] : lane_desc_valid[i];
    assign desc[i]          = closing;
    assign lane_desc_pop[i] = desc_pop[i] && !offering[i];
  end

endmodule
