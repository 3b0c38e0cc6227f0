// ---------------------------------------------------------------------------
// hsi_copy_reg.sv
// Register kept as its own copy for one reader
// ---------------------------------------------------------------------------

// A signal that fans out across the die is taken into one of these beside
// each reader. The module keeps its hierarchy, so synthesis does not merge
// the copies of one signal back into a single register.
(* keep_hierarchy *)
module hsi_copy_reg #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  always_ff @(posedge clk or posedge rst)
    if (rst)
      q <= '0;
    else
      q <= d;

endmodule
