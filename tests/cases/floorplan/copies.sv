// ---------------------------------------------------------------------------
// copies.sv
// Three kept accumulator copies for the floorplan check
// ---------------------------------------------------------------------------

(* keep_hierarchy *)
module accumulator_copy (
  input  logic        clk,
  input  logic [15:0] value,
  output logic [15:0] sum
);

  always_ff @(posedge clk)
    sum <= sum + value;

endmodule

module copies (
  input  logic        clk,
  input  logic [15:0] value,
  output logic [15:0] sum
);

  logic [15:0] sum_0, sum_1, sum_2;

  accumulator_copy accumulator_0 (.clk, .value, .sum (sum_0));
  accumulator_copy accumulator_1 (.clk, .value, .sum (sum_1));
  accumulator_copy accumulator_2 (.clk, .value, .sum (sum_2));

  assign sum = (sum_0 & sum_1) | (sum_1 & sum_2) | (sum_0 & sum_2);

endmodule
