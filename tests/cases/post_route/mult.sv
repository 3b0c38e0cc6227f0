// ---------------------------------------------------------------------------
// mult.sv
// Registered multiplier for the post-route timing selftest
// ---------------------------------------------------------------------------
// Fabric registers feed a MULT18X18D whose input, pipeline and output
// registers are set by parameters, and an adder after it ends in fabric
// registers, so that paths start and end at the block on both sides.
module mult_case #(
  parameter bit REG_IN   = 1'b0,
  parameter bit REG_PIPE = 1'b0
) (
  input  logic        clk,
  input  logic [17:0] a,
  input  logic [17:0] b,
  output logic [35:0] p
);
  logic [17:0] a_q, b_q;
  logic [35:0] product;

  always_ff @(posedge clk) begin
    a_q <= a;
    b_q <= b;
    p   <= product + 36'd1;
  end

  /* verilator lint_off PINCONNECTEMPTY */
  MULT18X18D #(
    .REG_INPUTA_CLK   (REG_IN ? "CLK0" : "NONE"),
    .REG_INPUTB_CLK   (REG_IN ? "CLK0" : "NONE"),
    .REG_PIPELINE_CLK (REG_PIPE ? "CLK0" : "NONE"),
    .REG_OUTPUT_CLK   ("CLK0"),
    .GSR              ("DISABLED"),
    .RESETMODE        ("ASYNC")
  ) u_mult (
    .A0(a_q[0]), .A1(a_q[1]), .A2(a_q[2]), .A3(a_q[3]), .A4(a_q[4]), .A5(a_q[5]),
    .A6(a_q[6]), .A7(a_q[7]), .A8(a_q[8]), .A9(a_q[9]), .A10(a_q[10]), .A11(a_q[11]),
    .A12(a_q[12]), .A13(a_q[13]), .A14(a_q[14]), .A15(a_q[15]), .A16(a_q[16]), .A17(a_q[17]),
    .B0(b_q[0]), .B1(b_q[1]), .B2(b_q[2]), .B3(b_q[3]), .B4(b_q[4]), .B5(b_q[5]),
    .B6(b_q[6]), .B7(b_q[7]), .B8(b_q[8]), .B9(b_q[9]), .B10(b_q[10]), .B11(b_q[11]),
    .B12(b_q[12]), .B13(b_q[13]), .B14(b_q[14]), .B15(b_q[15]), .B16(b_q[16]), .B17(b_q[17]),
    .C17(1'b0), .C16(1'b0), .C15(1'b0), .C14(1'b0), .C13(1'b0), .C12(1'b0),
    .C11(1'b0), .C10(1'b0), .C9(1'b0), .C8(1'b0), .C7(1'b0), .C6(1'b0),
    .C5(1'b0), .C4(1'b0), .C3(1'b0), .C2(1'b0), .C1(1'b0), .C0(1'b0),
    .SIGNEDA(1'b1), .SIGNEDB(1'b1), .SOURCEA(1'b0), .SOURCEB(1'b0),
    .CLK0(clk), .CLK1(), .CLK2(), .CLK3(),
    .CE0(1'b1), .CE1(), .CE2(), .CE3(),
    .RST0(1'b0), .RST1(), .RST2(), .RST3(),
    .SRIA17(), .SRIA16(), .SRIA15(), .SRIA14(), .SRIA13(), .SRIA12(),
    .SRIA11(), .SRIA10(), .SRIA9(), .SRIA8(), .SRIA7(), .SRIA6(),
    .SRIA5(), .SRIA4(), .SRIA3(), .SRIA2(), .SRIA1(), .SRIA0(),
    .SRIB17(), .SRIB16(), .SRIB15(), .SRIB14(), .SRIB13(), .SRIB12(),
    .SRIB11(), .SRIB10(), .SRIB9(), .SRIB8(), .SRIB7(), .SRIB6(),
    .SRIB5(), .SRIB4(), .SRIB3(), .SRIB2(), .SRIB1(), .SRIB0(),
    .SROA17(), .SROA16(), .SROA15(), .SROA14(), .SROA13(), .SROA12(),
    .SROA11(), .SROA10(), .SROA9(), .SROA8(), .SROA7(), .SROA6(),
    .SROA5(), .SROA4(), .SROA3(), .SROA2(), .SROA1(), .SROA0(),
    .SROB17(), .SROB16(), .SROB15(), .SROB14(), .SROB13(), .SROB12(),
    .SROB11(), .SROB10(), .SROB9(), .SROB8(), .SROB7(), .SROB6(),
    .SROB5(), .SROB4(), .SROB3(), .SROB2(), .SROB1(), .SROB0(),
    .P35(product[35]), .P34(product[34]), .P33(product[33]), .P32(product[32]),
    .P31(product[31]), .P30(product[30]), .P29(product[29]), .P28(product[28]),
    .P27(product[27]), .P26(product[26]), .P25(product[25]), .P24(product[24]),
    .P23(product[23]), .P22(product[22]), .P21(product[21]), .P20(product[20]),
    .P19(product[19]), .P18(product[18]), .P17(product[17]), .P16(product[16]),
    .P15(product[15]), .P14(product[14]), .P13(product[13]), .P12(product[12]),
    .P11(product[11]), .P10(product[10]), .P9(product[9]), .P8(product[8]),
    .P7(product[7]), .P6(product[6]), .P5(product[5]), .P4(product[4]),
    .P3(product[3]), .P2(product[2]), .P1(product[1]), .P0(product[0]),
    .SIGNEDP()
  );
  /* verilator lint_on PINCONNECTEMPTY */
endmodule
