// ---------------------------------------------------------------------------
// carry_map_case.v
// Adders and comparators for the CCU2C map check
// ---------------------------------------------------------------------------

module carry_map_case (
  input  wire [11:0] a,
  input  wire [11:0] b,
  input  wire        carry,
  output wire [6:0]  sum_odd,
  output wire [7:0]  difference_even,
  output wire [8:0]  sum_wide,
  output wire [5:0]  decrement,
  output wire [5:0]  increment,
  output wire [4:0]  sum_logic_carry,
  output wire [12:0] sum_signed,
  output wire        below,
  output wire        below_signed,
  output wire        above_constant,
  output wire        above_wide,
  output wire        equal_or_above
);

  // sums
  assign sum_odd         = a[6:0] + b[6:0];
  assign difference_even = a[7:0] - b[7:0];
  assign sum_wide        = a[7:0] + b[7:0];
  assign decrement       = a[5:0] - 6'd1;
  assign increment       = b[5:0] + 6'd5;
  assign sum_logic_carry = a[4:0] + b[4:0] + carry;
  assign sum_signed      = $signed(a) + $signed(b[10:0]);

  // compares
  assign below          = a[7:0] < b[7:0];
  assign below_signed   = $signed(a[5:0]) < $signed(b[4:0]);
  assign above_constant = a[6:0] >= 7'd37;
  assign above_wide     = a > b;
  assign equal_or_above = a[8:0] >= b[8:0];

endmodule
