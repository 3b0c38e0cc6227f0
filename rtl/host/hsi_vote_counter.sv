// ---------------------------------------------------------------------------
// hsi_vote_counter.sv
// Incrementer of the two-of-three vote of a counter
// ---------------------------------------------------------------------------

module hsi_vote_counter #(
  parameter int               WIDTH  = 8,
  parameter logic [WIDTH-1:0] PRESET = '0
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic [WIDTH-1:0] c,
  input  logic             clear,
  input  logic             enable,
  output logic [WIDTH-1:0] count,
  output logic             carry
);

`ifdef SYNTHESIS

  // ------------------------------------------------------------------------
  // Carry chain with the vote in its LUTs
  // ------------------------------------------------------------------------

  // The LUT of each carry half forms the majority of the three copies as
  // its propagate term, or the preset bit while clear is high, so neither
  // the vote nor the clear costs a LUT of its own. The first half injects
  // the enable as a carry unless clear is high, and the last one passes the
  // top carry out through its sum, which keeps the chain's COUT inside the
  // chain. The generate term of a half (its LUT at C = D = 0) is zero
  // whenever the propagate term is, so no half starts a carry of its own.
  //
  // An odd width gets a half that only propagates, placed beside the
  // injecting one. Synthesis drops a cell whose inputs are all constant, and
  // with the pad at the top the carry out of a 15-bit count was lost.
  localparam int FIRST  = 1 + WIDTH % 2;
  localparam int HALVES = FIRST + WIDTH + 1;
  localparam int CELLS  = HALVES / 2;

  // LUT of a counter bit, inputs A = clear, B, C, D = the three copies
  function automatic logic [15:0] bit_init(input logic preset);
    logic [15:0] init;
    for (int k = 0; k < 16; k++)
      init[k] = k[0] ? preset : ((k[1] & k[2]) | (k[1] & k[3]) | (k[2] & k[3]));
    return init;
  endfunction

  function automatic logic [15:0] half_init(input int half);
    if (half == 0)
      return 16'h0002;
    if (half < FIRST)
      return 16'hFFFF;
    if (half < FIRST + WIDTH)
      return bit_init(PRESET[half - FIRST]);
    return 16'h0000;
  endfunction

  logic [HALVES-1:0] in_a;
  logic [HALVES-1:0] in_b;
  logic [HALVES-1:0] in_c;
  logic [HALVES-1:0] in_d;
  logic [HALVES-1:0] sum;
  logic [CELLS:0]    chain;

  always_comb begin
    in_a = '0;
    in_b = '0;
    in_c = '0;
    in_d = '0;
    in_a[0] = enable;
    in_b[0] = clear;
    in_c[0] = 1'b1;
    in_d[0] = 1'b1;
    in_a[FIRST +: WIDTH] = {WIDTH{clear}};
    in_b[FIRST +: WIDTH] = a;
    in_c[FIRST +: WIDTH] = b;
    in_d[FIRST +: WIDTH] = c;
  end

  assign chain[0] = 1'b0;

  for (genvar i = 0; i < CELLS; i++) begin : stage
    CCU2C #(
      .INIT0     (half_init(2*i)),
      .INIT1     (half_init(2*i + 1)),
      .INJECT1_0 ("NO"),
      .INJECT1_1 ("NO")
    ) carry_cell (
      .CIN  (chain[i]),
      .A0   (in_a[2*i]),     .B0 (in_b[2*i]),     .C0 (in_c[2*i]),     .D0 (in_d[2*i]),
      .A1   (in_a[2*i + 1]), .B1 (in_b[2*i + 1]), .C1 (in_c[2*i + 1]), .D1 (in_d[2*i + 1]),
      .S0   (sum[2*i]),
      .S1   (sum[2*i + 1]),
      .COUT (chain[i + 1])
    );
  end

  assign count = sum[FIRST +: WIDTH];
  assign carry = sum[HALVES - 1];

`else

  // ------------------------------------------------------------------------
  // Reference model
  // ------------------------------------------------------------------------

  logic [WIDTH-1:0] voted;

  assign voted          = (a & b) | (a & c) | (b & c);
  assign {carry, count} = clear ? {1'b0, PRESET} : {1'b0, voted} + (WIDTH + 1)'(enable);

`endif

endmodule

`ifdef SYNTHESIS

// Carry cell of the ECP5 library. read_slang elaborates before synth_ecp5
// loads the cell library, so the cell is declared here as a black box, which
// the library's model replaces.
(* blackbox *)
module CCU2C #(
  parameter [15:0] INIT0     = 16'h0000,
  parameter [15:0] INIT1     = 16'h0000,
  parameter        INJECT1_0 = "YES",
  parameter        INJECT1_1 = "YES"
) (
  input  CIN,
  input  A0, B0, C0, D0,
  input  A1, B1, C1, D1,
  output S0, S1,
  output COUT
);
endmodule

`endif
