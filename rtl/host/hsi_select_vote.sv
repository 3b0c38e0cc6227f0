// ---------------------------------------------------------------------------
// hsi_select_vote.sv
// Two-of-three voter gated by a select, for one reader
// ---------------------------------------------------------------------------

// The gate shares the voter's LUT, so a read multiplexer built on the
// outputs needs only an OR of the selected bits. The hierarchy is kept for
// the same reason as in hsi_reader_vote.
(* keep_hierarchy *)
module hsi_select_vote #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic [WIDTH-1:0] c,
  input  logic [WIDTH-1:0] select,
  output logic [WIDTH-1:0] y
);

  assign y = ((a & b) | (a & c) | (b & c)) & select;

endmodule
