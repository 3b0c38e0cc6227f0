// ---------------------------------------------------------------------------
// ccu2c_alu_map.v
// Carry chains with the constant carry-in held in the chain
// ---------------------------------------------------------------------------

// A chain whose carry-in is a constant would otherwise get a whole CCU2C in
// front of it from nextpnr (the carry feed-in). Here the first half of the
// first CCU2C makes the carry-in and the sum bits start in its second half,
// so an odd width costs no extra cell. With an even width the last half is
// left over and brings the carry-out to S1, which saves nextpnr's feed-out.
// A carry-in from logic falls through to the Yosys map.
//
// Synthesis ties the unused CIN of the first cell to 0, and nextpnr would
// still add its feed-in for that constant. flow/trim_carry_ends.py must
// therefore run before packing, or the map costs more cells than it saves.

(* techmap_celltype = "$alu" *)
module _70_ccu2c_alu_constant_carry (A, B, CI, BI, X, Y, CO);
	parameter A_SIGNED = 0;
	parameter B_SIGNED = 0;
	parameter A_WIDTH  = 1;
	parameter B_WIDTH  = 1;
	parameter Y_WIDTH  = 1;

	parameter _TECHMAP_CONSTMSK_CI_ = 0;

	(* force_downto *)
	input  [A_WIDTH-1:0] A;
	(* force_downto *)
	input  [B_WIDTH-1:0] B;
	(* force_downto *)
	output [Y_WIDTH-1:0] X, Y;
	input                CI, BI;
	(* force_downto *)
	output [Y_WIDTH-1:0] CO;

	wire _TECHMAP_FAIL_ = Y_WIDTH <= 4 || !_TECHMAP_CONSTMSK_CI_;

	// Half 0 makes the carry-in, half k+1 holds bit k, and a last spare
	// half (even widths only) passes the carry-out to its sum output.
	localparam HALVES = Y_WIDTH + 1;
	localparam CELLS  = (HALVES + 1) / 2;
	localparam SPARE  = 2 * CELLS - HALVES;

	localparam [15:0] INIT_BIT       = 16'b1001011010101010;
	localparam [15:0] INIT_CARRY_IN  = 16'h000A;
	localparam [15:0] INIT_CARRY_OUT = 16'h0000;

	(* force_downto *)
	wire [Y_WIDTH-1:0] A_buf, B_buf;
	\$pos #(.A_SIGNED(A_SIGNED), .A_WIDTH(A_WIDTH), .Y_WIDTH(Y_WIDTH)) A_conv (.A(A), .Y(A_buf));
	\$pos #(.A_SIGNED(B_SIGNED), .A_WIDTH(B_WIDTH), .Y_WIDTH(Y_WIDTH)) B_conv (.A(B), .Y(B_buf));

	(* force_downto *)
	wire [Y_WIDTH-1:0] BB = BI ? ~B_buf : B_buf;

	// Inputs and outputs of every half
	(* force_downto *)
	wire [2*CELLS-1:0] half_a = {{SPARE{1'b1}}, A_buf, CI};
	(* force_downto *)
	wire [2*CELLS-1:0] half_b = {{SPARE{1'b1}}, B_buf, 1'b1};
	(* force_downto *)
	wire [2*CELLS-1:0] half_c = {{SPARE{1'b1}}, {Y_WIDTH{BI}}, 1'b1};
	(* force_downto *)
	wire [2*CELLS-1:0] half_sum;
	(* force_downto *)
	wire [CELLS-1:0]   cell_carry;

	function [15:0] half_init(input integer half);
		if (half == 0)
			half_init = INIT_CARRY_IN;
		else if (half <= Y_WIDTH)
			half_init = INIT_BIT;
		else
			half_init = INIT_CARRY_OUT;
	endfunction

	genvar i;
	generate for (i = 0; i < CELLS; i = i + 1) begin:slice
		if (i == 0) begin:head
			CCU2C #(
				.INIT0(half_init(0)),
				.INIT1(half_init(1)),
				.INJECT1_0("NO"),
				.INJECT1_1("NO")
			) ccu2c_i (
				.CIN(1'bx),
				.A0(half_a[0]), .B0(half_b[0]), .C0(half_c[0]), .D0(1'b1),
				.A1(half_a[1]), .B1(half_b[1]), .C1(half_c[1]), .D1(1'b1),
				.S0(half_sum[0]), .S1(half_sum[1]),
				.COUT(cell_carry[0])
			);
		end else if (i == CELLS - 1 && SPARE) begin:tail
			CCU2C #(
				.INIT0(half_init(2*i)),
				.INIT1(half_init(2*i+1)),
				.INJECT1_0("NO"),
				.INJECT1_1("NO")
			) ccu2c_i (
				.CIN(cell_carry[i-1]),
				.A0(half_a[2*i]),   .B0(half_b[2*i]),   .C0(half_c[2*i]),   .D0(1'b1),
				.A1(half_a[2*i+1]), .B1(half_b[2*i+1]), .C1(half_c[2*i+1]), .D1(1'b1),
				.S0(half_sum[2*i]), .S1(half_sum[2*i+1])
			);
		end else begin:body
			CCU2C #(
				.INIT0(half_init(2*i)),
				.INIT1(half_init(2*i+1)),
				.INJECT1_0("NO"),
				.INJECT1_1("NO")
			) ccu2c_i (
				.CIN(cell_carry[i-1]),
				.A0(half_a[2*i]),   .B0(half_b[2*i]),   .C0(half_c[2*i]),   .D0(1'b1),
				.A1(half_a[2*i+1]), .B1(half_b[2*i+1]), .C1(half_c[2*i+1]), .D1(1'b1),
				.S0(half_sum[2*i]), .S1(half_sum[2*i+1]),
				.COUT(cell_carry[i])
			);
		end
	end endgenerate

	// Bit k sits in half k+1, so an even k ends a cell and its carry is the
	// cell carry. An odd k ends inside a cell and its carry is rebuilt in
	// logic, which is removed when nothing reads it.
	(* force_downto *)
	wire [Y_WIDTH:0] carry_in = {CO, CI};

	generate for (i = 0; i < Y_WIDTH; i = i + 1) begin:bit
		assign Y[i] = half_sum[i+1];
		if (i == Y_WIDTH - 1 && SPARE)
			assign CO[i] = half_sum[i+2];
		else if (i % 2 == 0)
			assign CO[i] = cell_carry[i/2];
		else
			assign CO[i] = (A_buf[i] && BB[i]) || (carry_in[i] && (A_buf[i] || BB[i]));
	end endgenerate

	assign X = A_buf ^ BB;
endmodule
