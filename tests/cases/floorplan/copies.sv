// ---------------------------------------------------------------------------
// copies.sv
// Three kept accumulator copies for the floorplan check
// ---------------------------------------------------------------------------

(* keep_hierarchy *)
module accumulator_copy (
  input  logic        clk,
  input  logic [15:0] value,
  input  logic [15:0] offset,
  output logic [15:0] sum,
  output logic [15:0] offset_q
);

  always_ff @(posedge clk) begin
    sum      <= sum + value;
    offset_q <= offset;
  end

endmodule

module copies (
  input  logic        clk,
  input  logic [15:0] value,
  input  logic [15:0] base,
  output logic [15:0] sum,
  output logic [15:0] offset
);

  logic [15:0] sum_0, sum_1, sum_2;
  logic [15:0] offset_0, offset_1, offset_2;
  logic [15:0] shared;

  // shared carry chain registered in every copy
  assign shared = value + base;

  accumulator_copy accumulator_0 (.clk, .value, .offset (shared), .sum (sum_0), .offset_q (offset_0));
  accumulator_copy accumulator_1 (.clk, .value, .offset (shared), .sum (sum_1), .offset_q (offset_1));
  accumulator_copy accumulator_2 (.clk, .value, .offset (shared), .sum (sum_2), .offset_q (offset_2));

  assign sum    = (sum_0 & sum_1) | (sum_1 & sum_2) | (sum_0 & sum_2);
  assign offset = (offset_0 & offset_1) | (offset_1 & offset_2) | (offset_0 & offset_2);

endmodule
