// ---------------------------------------------------------------------------
// CCU2C.sv
// Behavioral two-bit carry cell for simulation only
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

// verilator lint_off UNUSEDPARAM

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

  // Each half has a LUT4 as its propagate term and the LUT's first four
  // entries (C = D = 0) as its generate term. An injecting half ignores
  // the carry in and generates none.
  logic propagate_0;
  logic propagate_1;
  logic generate_0;
  logic generate_1;
  logic carry_0;
  logic carry_in_0;
  logic carry_in_1;

  assign propagate_0 = INIT0[{D0, C0, B0, A0}];
  assign propagate_1 = INIT1[{D1, C1, B1, A1}];
  assign generate_0  = (INJECT1_0 == "YES") ? 1'b0 : INIT0[{B0, A0}];
  assign generate_1  = (INJECT1_1 == "YES") ? 1'b0 : INIT1[{B1, A1}];
  assign carry_in_0  = (INJECT1_0 == "YES") ? 1'b0 : CIN;

  assign S0      = propagate_0 ^ carry_in_0;
  assign carry_0 = propagate_0 ? CIN : generate_0;

  assign carry_in_1 = (INJECT1_1 == "YES") ? 1'b0 : carry_0;
  assign S1         = propagate_1 ^ carry_in_1;
  assign COUT       = propagate_1 ? carry_0 : generate_1;

endmodule
