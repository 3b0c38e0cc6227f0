// ---------------------------------------------------------------------------
// hsi_pkt_select.sv
// Eight-way lane selection in four LUTs per bit
// ---------------------------------------------------------------------------

module hsi_pkt_select #(
  parameter int WIDTH = 1
) (
  input  logic [2:0]            lane,
  input  logic [7:0][WIDTH-1:0] data,
  output logic [WIDTH-1:0]      y
);

  // Left to itself, synthesis maps an eight-way mux to six LUTs per bit. The
  // first LUT of each four-way half is kept in its own module, so that the
  // second can reuse its output as the low select bit, and the two halves
  // meet in the slice's own PFUMX rather than in a fifth LUT. The flow maps
  // without wide LUTs, so the mux is instantiated here.
  logic [WIDTH-1:0] low_first, high_first;

  hsi_pkt_select_stage #(.WIDTH(WIDTH)) low_stage (
    .lane (lane[1:0]), .first (data[0]), .second (data[1]), .y (low_first)
  );
  hsi_pkt_select_stage #(.WIDTH(WIDTH)) high_stage (
    .lane (lane[1:0]), .first (data[4]), .second (data[5]), .y (high_first)
  );

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    logic low, high;

    assign low  = lane[1] ? (low_first[i] ? data[3][i] : data[2][i]) : low_first[i];
    assign high = lane[1] ? (high_first[i] ? data[7][i] : data[6][i]) : high_first[i];

    PFUMX halves (.ALUT (high), .BLUT (low), .C0 (lane[2]), .Z (y[i]));
  end

endmodule

// Lane 0 or 1 while lane[1] is low, otherwise lane[0] itself
(* keep_hierarchy *)
module hsi_pkt_select_stage #(
  parameter int WIDTH = 1
) (
  input  logic [1:0]       lane,
  input  logic [WIDTH-1:0] first,
  input  logic [WIDTH-1:0] second,
  output logic [WIDTH-1:0] y
);

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    assign y[i] = lane[1] ? lane[0] : (lane[0] ? second[i] : first[i]);
  end

endmodule

// ECP5 slice mux, absent from the cell library that synthesis reads
`ifdef SYNTHESIS
(* blackbox *)
module PFUMX (
  input  logic ALUT,
  input  logic BLUT,
  input  logic C0,
  output logic Z
);
endmodule
`else
module PFUMX (
  input  logic ALUT,
  input  logic BLUT,
  input  logic C0,
  output logic Z
);

  assign Z = C0 ? ALUT : BLUT;

endmodule
`endif
