// ---------------------------------------------------------------------------
// DP16KD.sv
// Block RAM model for the synthesized netlist
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

// Covers the two modes that the Yosys block RAM mapper writes: true dual
// port at 18 bits with byte enables on AD1:AD0, and 36-bit simple dual port
// with writes on port A (byte enables on ADA3:ADA0, data on DIB:DIA) and
// reads on port B (data on DOB:DOA). Any other setting stops the run.
// verilator lint_off UNUSEDPARAM
// verilator lint_off UNUSEDSIGNAL
// verilator lint_off MULTIDRIVEN
module DP16KD #(
  parameter DATA_WIDTH_A        = 18,
  parameter DATA_WIDTH_B        = 18,
  parameter REGMODE_A           = "NOREG",
  parameter REGMODE_B           = "NOREG",
  parameter RESETMODE           = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter CSDECODE_A          = "0b000",
  parameter CSDECODE_B          = "0b000",
  parameter WRITEMODE_A         = "NORMAL",
  parameter WRITEMODE_B         = "NORMAL",
  parameter CLKAMUX             = "CLKA",
  parameter CLKBMUX             = "CLKB",
  parameter GSR                 = "ENABLED",
  parameter INIT_DATA           = "STATIC",
  parameter WID                 = 0,
  parameter [319:0] INITVAL_00 = '0, INITVAL_01 = '0, INITVAL_02 = '0, INITVAL_03 = '0,
  parameter [319:0] INITVAL_04 = '0, INITVAL_05 = '0, INITVAL_06 = '0, INITVAL_07 = '0,
  parameter [319:0] INITVAL_08 = '0, INITVAL_09 = '0, INITVAL_0A = '0, INITVAL_0B = '0,
  parameter [319:0] INITVAL_0C = '0, INITVAL_0D = '0, INITVAL_0E = '0, INITVAL_0F = '0,
  parameter [319:0] INITVAL_10 = '0, INITVAL_11 = '0, INITVAL_12 = '0, INITVAL_13 = '0,
  parameter [319:0] INITVAL_14 = '0, INITVAL_15 = '0, INITVAL_16 = '0, INITVAL_17 = '0,
  parameter [319:0] INITVAL_18 = '0, INITVAL_19 = '0, INITVAL_1A = '0, INITVAL_1B = '0,
  parameter [319:0] INITVAL_1C = '0, INITVAL_1D = '0, INITVAL_1E = '0, INITVAL_1F = '0,
  parameter [319:0] INITVAL_20 = '0, INITVAL_21 = '0, INITVAL_22 = '0, INITVAL_23 = '0,
  parameter [319:0] INITVAL_24 = '0, INITVAL_25 = '0, INITVAL_26 = '0, INITVAL_27 = '0,
  parameter [319:0] INITVAL_28 = '0, INITVAL_29 = '0, INITVAL_2A = '0, INITVAL_2B = '0,
  parameter [319:0] INITVAL_2C = '0, INITVAL_2D = '0, INITVAL_2E = '0, INITVAL_2F = '0,
  parameter [319:0] INITVAL_30 = '0, INITVAL_31 = '0, INITVAL_32 = '0, INITVAL_33 = '0,
  parameter [319:0] INITVAL_34 = '0, INITVAL_35 = '0, INITVAL_36 = '0, INITVAL_37 = '0,
  parameter [319:0] INITVAL_38 = '0, INITVAL_39 = '0, INITVAL_3A = '0, INITVAL_3B = '0,
  parameter [319:0] INITVAL_3C = '0, INITVAL_3D = '0, INITVAL_3E = '0, INITVAL_3F = '0
) (
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  CEA, OCEA, CLKA, WEA, RSTA,
  input  CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  CEB, OCEB, CLKB, WEB, RSTB,
  input  CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  localparam bit WIDE = DATA_WIDTH_A == 36;

  // ------------------------------------------------------------------------
  // Settings check
  // ------------------------------------------------------------------------

  initial begin
    if (!((DATA_WIDTH_A == 18 && DATA_WIDTH_B == 18) || (DATA_WIDTH_A == 36 && DATA_WIDTH_B == 36)))
      $fatal(1, "DP16KD model: widths %0d and %0d not modeled", DATA_WIDTH_A, DATA_WIDTH_B);
    if (REGMODE_A != "NOREG" || REGMODE_B != "NOREG")
      $fatal(1, "DP16KD model: output registers not modeled");
    if (CSDECODE_A != "0b000" || CSDECODE_B != "0b000")
      $fatal(1, "DP16KD model: chip-select decode not modeled");
    if (RESETMODE != "SYNC" && RESETMODE != "ASYNC")
      $fatal(1, "DP16KD model: RESETMODE %s", RESETMODE);
  end

  // ------------------------------------------------------------------------
  // Ports and contents
  // ------------------------------------------------------------------------

  logic [17:0] data_a, data_b, out_a, out_b;
  logic [13:0] address_a, address_b;
  logic        clock_a, clock_b, select_a, select_b;

  assign data_a    = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  assign data_b    = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  assign address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  assign address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  assign clock_a   = CLKAMUX == "INV" ? ~CLKA : CLKA;
  assign clock_b   = CLKBMUX == "INV" ? ~CLKB : CLKB;
  assign select_a  = {CSA2, CSA1, CSA0} == 3'b000;
  assign select_b  = {CSB2, CSB1, CSB0} == 3'b000;

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = out_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = out_b;

  // Rows of 18 bits, as in INITVAL. A 36-bit word holds rows 2n and 2n+1.
  logic [17:0] rows [1024];

  localparam bit [64*320-1:0] INIT = {
    INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
    INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
    INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
    INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
    INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
    INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
    INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
    INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00};

  // Each INITVAL holds 16 rows in 20-bit fields
  initial
    for (int row = 0; row < 1024; row++)
      rows[row] = INIT[row * 20 +: 18];

  function automatic logic [17:0] merge(logic [17:0] old, logic [17:0] data, logic [1:0] enables);
    return {enables[1] ? data[17:9] : old[17:9], enables[0] ? data[8:0] : old[8:0]};
  endfunction

  // ------------------------------------------------------------------------
  // Ports
  // ------------------------------------------------------------------------

  // Memory writes are nonblocking, so a read in the same time step on the
  // other port returns the old word.
  logic [9:0] row_a, row_b;
  logic [8:0] word_a, word_b;

  assign row_a  = address_a[13:4];
  assign row_b  = address_b[13:4];
  assign word_a = address_a[13:5];
  assign word_b = address_b[13:5];

  generate
    if (WIDE) begin : wide

      always @(posedge clock_a)
        if (CEA && WEA && select_a) begin
          rows[{word_a, 1'b0}] <= merge(rows[{word_a, 1'b0}], data_a, address_a[1:0]);
          rows[{word_a, 1'b1}] <= merge(rows[{word_a, 1'b1}], data_b, address_a[3:2]);
        end

      if (RESETMODE == "ASYNC") begin : async_reset
        always @(posedge clock_b or posedge RSTB)
          if (RSTB)
            {out_b, out_a} <= '0;
          else if (CEB && select_b)
            {out_b, out_a} <= {rows[{word_b, 1'b1}], rows[{word_b, 1'b0}]};
      end else begin : sync_reset
        always @(posedge clock_b)
          if (RSTB)
            {out_b, out_a} <= '0;
          else if (CEB && select_b)
            {out_b, out_a} <= {rows[{word_b, 1'b1}], rows[{word_b, 1'b0}]};
      end

    end else begin : dual

      if (RESETMODE == "ASYNC") begin : async_reset
        always @(posedge clock_a or posedge RSTA)
          if (RSTA)
            out_a <= '0;
          else if (CEA && select_a)
            out_a <= port_read(out_a, rows[row_a], data_a, address_a[1:0], WEA, WRITEMODE_A);

        always @(posedge clock_b or posedge RSTB)
          if (RSTB)
            out_b <= '0;
          else if (CEB && select_b)
            out_b <= port_read(out_b, rows[row_b], data_b, address_b[1:0], WEB, WRITEMODE_B);
      end else begin : sync_reset
        always @(posedge clock_a)
          if (RSTA)
            out_a <= '0;
          else if (CEA && select_a)
            out_a <= port_read(out_a, rows[row_a], data_a, address_a[1:0], WEA, WRITEMODE_A);

        always @(posedge clock_b)
          if (RSTB)
            out_b <= '0;
          else if (CEB && select_b)
            out_b <= port_read(out_b, rows[row_b], data_b, address_b[1:0], WEB, WRITEMODE_B);
      end

      always @(posedge clock_a)
        if (CEA && WEA && select_a)
          rows[row_a] <= merge(rows[row_a], data_a, address_a[1:0]);

      always @(posedge clock_b)
        if (CEB && WEB && select_b)
          rows[row_b] <= merge(rows[row_b], data_b, address_b[1:0]);

    end
  endgenerate

  // Output of a port after a read or a write, by WRITEMODE
  function automatic logic [17:0] port_read(logic [17:0] out, logic [17:0] old, logic [17:0] data,
                                            logic [1:0] enables, logic write, string mode);
    if (!write)
      return old;
    if (mode == "READBEFOREWRITE")
      return old;
    if (mode == "WRITETHROUGH")
      return merge(old, data, enables);
    return out;
  endfunction

endmodule
// verilator lint_on MULTIDRIVEN
// verilator lint_on UNUSEDSIGNAL
// verilator lint_on UNUSEDPARAM
