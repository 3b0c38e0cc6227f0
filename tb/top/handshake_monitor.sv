// ---------------------------------------------------------------------------
// handshake_monitor.sv
// Descriptor handshake checks of one lane
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module handshake_monitor #(
  parameter int LANE = 0
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               desc_valid,
  input  hsi_pkg::seg_desc_t desc,
  input  logic               desc_pop,
  input  logic               packet_double,
  input  logic               segment_sent,
  input  logic               run_over,
  output int                 violations
);

  // The history is rebuilt from live values for this many cycles after a
  // core reset before any rule is applied again.
  localparam int SETTLE = 2;
  localparam int SHOWN  = 10;

  bit                 armed = 1'b0;
  int                 settle = SETTLE;
  longint             cycle = 0;
  logic               valid_1;
  logic               pop_1, pop_2;
  hsi_pkg::seg_desc_t desc_1;
  bit                 taken;
  int                 sends;

  initial violations = 0;

  function automatic void violation(string text);
    violations++;
    if (violations <= SHOWN)
      $display("HANDSHAKE lane %0d cycle %0d at %0t ns: %s", LANE, cycle, $time, text);
    if (violations == SHOWN)
      $display("HANDSHAKE lane %0d: further violations counted only", LANE);
  endfunction

  always @(posedge clk) begin
    if (rst) begin
      armed   = 1'b1;
      settle  = SETTLE;
      cycle   = 0;
      valid_1 = 1'b0;
      pop_1   = 1'b0;
      pop_2   = 1'b0;
      desc_1  = '0;
      taken   = 1'b0;
      sends   = 0;
    end else if (armed) begin
      cycle++;

      if (settle == 0) begin
        // Pop and the gap behind it
        if (desc_valid && pop_1)
          violation("desc_valid high in the cycle after desc_pop");
        if (desc_valid && pop_2)
          violation("desc_valid high in the second cycle after desc_pop");

        // Pop of a shown descriptor, once
        if (desc_pop && !valid_1)
          violation("desc_pop with desc_valid low in the cycle before");
        else if (desc_pop && taken)
          violation("second desc_pop for one shown descriptor");

        // Stable descriptor
        if (desc_valid && valid_1 && desc !== desc_1)
          violation($sformatf("descriptor changed while shown, %h to %h", desc_1, desc));

        // Lost packet only without a pending descriptor
        if (packet_double && valid_1 && !pop_1)
          violation("packet_double while a descriptor was pending");

        // One segment_sent per shown descriptor
        if (segment_sent && sends != 0)
          violation("segment_sent again before the previous descriptor was shown");
        if (desc_valid && !valid_1 && sends + int'(segment_sent) != 1)
          violation($sformatf("descriptor shown after %0d segment_sent pulses",
                              sends + int'(segment_sent)));
      end else
        settle--;

      // History
      if (desc_valid && !valid_1) begin
        taken = 1'b0;
        sends = 0;
      end else if (segment_sent)
        sends++;
      if (desc_pop)
        taken = 1'b1;
      valid_1 = desc_valid;
      pop_2   = pop_1;
      pop_1   = desc_pop;
      desc_1  = desc;
    end
  end

  // End of a run with an idle downlink
  always @(posedge run_over)
    if (armed && !rst) begin
      if (desc_valid)
        violation("descriptor still shown at the end of the run");
      if (sends != 0)
        violation("descriptor announced by segment_sent but never shown");
    end

endmodule
