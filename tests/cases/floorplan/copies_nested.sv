// ---------------------------------------------------------------------------
// copies_nested.sv
// Kept copies holding a kept select module
// ---------------------------------------------------------------------------

(* keep_hierarchy *)
module step_select (
  input  logic        select,
  input  logic [15:0] first,
  input  logic [15:0] second,
  output logic [15:0] y
);

  assign y = select ? second : first;

endmodule

(* keep_hierarchy *)
module counter_copy (
  input  logic        clk,
  input  logic        select,
  input  logic [15:0] step,
  output logic [15:0] count
);

  logic [15:0] chosen;

  step_select pick (.select, .first (step), .second (~step), .y (chosen));

  always_ff @(posedge clk)
    count <= count + chosen;

endmodule

module copies_nested (
  input  logic        clk,
  input  logic        select,
  input  logic [15:0] step,
  output logic [15:0] count
);

  logic [15:0] count_0, count_1, count_2;

  counter_copy counter_0 (.clk, .select, .step, .count (count_0));
  counter_copy counter_1 (.clk, .select, .step, .count (count_1));
  counter_copy counter_2 (.clk, .select, .step, .count (count_2));

  assign count = (count_0 & count_1) | (count_1 & count_2) | (count_0 & count_2);

endmodule
