// ---------------------------------------------------------------------------
// hsi_coder_pack.sv
// Bit packer into 64-bit output words
// ---------------------------------------------------------------------------

module hsi_coder_pack (
  input  logic        clk,
  input  logic        rst,
  input  logic        restart,

  input  logic        in_valid,
  input  logic [13:0] in_value,
  input  logic [5:0]  in_length,
  input  logic        in_pad,
  input  logic        in_done,

  output logic        word_valid,
  output logic [63:0] word,
  output logic        done
);

  // ---------------------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------------------

  logic        take_valid;
  logic [13:0] take_value;
  logic [5:0]  take_length;
  logic        take_pad;
  logic        take_done;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      take_valid <= 1'b0;
    else
      take_valid <= in_valid && !restart;
  end

  always_ff @(posedge clk) begin
    take_value  <= in_value;
    take_length <= in_length;
    take_pad    <= in_pad;
    take_done   <= in_done;
  end

  // ---------------------------------------------------------------------------
  // Stage A: end position
  // ---------------------------------------------------------------------------

  // Values are right-aligned with implicit leading zeros, so a value ends at
  // bit fill + length of a 64-bit window, counted from the most significant
  // bit. The first 32 bits of the window are the open half word, and a value
  // that reaches past them completes it. A pad request ends a half word that
  // is not empty.

  logic [4:0]  fill;
  logic [5:0]  end_position;

  assign end_position = take_pad ? ((fill == '0) ? 6'd0 : 6'd32) : 6'(fill) + take_length;

  logic        a_valid;
  logic [13:0] a_value;
  logic [5:0]  a_shift;
  logic        a_emit;
  logic        a_pad;
  logic        a_done;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      fill    <= '0;
      a_valid <= 1'b0;
      a_done  <= 1'b0;
    end else if (restart) begin
      fill    <= '0;
      a_valid <= 1'b0;
      a_done  <= 1'b0;
    end else begin
      a_valid <= take_valid && !take_done;
      a_done  <= take_valid && take_done;
      if (take_valid && !take_done)
        fill <= end_position[4:0];
    end
  end

  always_ff @(posedge clk) begin
    a_value <= take_pad ? 14'd0 : take_value;
    a_shift <= 6'd0 - end_position;
    a_emit  <= end_position[5];
    a_pad   <= take_pad;
  end

  // ---------------------------------------------------------------------------
  // Stage B: place the value, collect half words
  // ---------------------------------------------------------------------------

  // A completed half word goes to the upper or lower half of the output word
  // without a multiplexer. A pad with only the upper half filled clears the
  // lower half, and one with no half word open emits nothing.

  logic [31:0] current;
  logic [63:0] placed;
  logic [63:0] window;
  logic [31:0] unit;
  logic        half;

  assign placed = {50'd0, a_value} << a_shift;
  assign window = {current, 32'd0} | placed;
  assign unit   = window[63:32];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      half       <= 1'b0;
      word_valid <= 1'b0;
      done       <= 1'b0;
    end else if (restart) begin
      half       <= 1'b0;
      word_valid <= 1'b0;
      done       <= 1'b0;
    end else begin
      word_valid <= a_valid && (half ? a_emit || a_pad : a_emit && a_pad);
      done       <= a_done;
      if (a_valid)
        half <= !a_pad && (half ^ a_emit);
    end
  end

  // The open half word is cleared at every restart before it is used, so it
  // has no asynchronous reset and its clear costs no logic.
  always_ff @(posedge clk) begin
    if (restart)
      current <= '0;
    else if (a_valid)
      current <= a_emit ? window[31:0] : unit;
  end

  always_ff @(posedge clk) begin
    if (a_valid && a_emit && !half)
      word[63:32] <= unit;
    if (a_valid && a_pad && !half)
      word[31:0] <= '0;
    else if (a_valid && half && (a_emit || a_pad))
      word[31:0] <= unit;
  end

endmodule
