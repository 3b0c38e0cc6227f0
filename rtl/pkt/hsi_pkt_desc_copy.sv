// ---------------------------------------------------------------------------
// hsi_pkt_desc_copy.sv
// One copy of the packet descriptor FIFO
// ---------------------------------------------------------------------------

(* keep_hierarchy *)
module hsi_pkt_desc_copy
  import hsi_packet_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 core_rst,
  input  logic                 core_clear,
  input  logic                 push,
  input  desc_entry_t          push_entry,
  input  logic                 retire,
  // Only the pointers of the other copies are read here
  /* verilator lint_off UNUSEDSIGNAL */
  input  desc_core_t [2:0]     core_copies,
  /* verilator lint_on UNUSEDSIGNAL */
  output desc_core_t           core_side,

  input  logic                 tx_sclk,
  input  logic                 tx_rst,
  input  logic                 tx_clear,
  input  logic                 pop,
  input  logic                 ack,
  input  logic                 ack_damaged,
  /* verilator lint_off UNUSEDSIGNAL */
  input  desc_tx_t [2:0]       tx_copies,
  /* verilator lint_on UNUSEDSIGNAL */
  output desc_tx_t             tx_side
);

  (* ram_style = "logic" *) logic [2:0]         taps     [DESC_DEPTH];
  (* ram_style = "logic" *) logic               trailers [DESC_DEPTH];
  (* ram_style = "logic" *) logic [6:0]         lengths  [DESC_DEPTH];
  (* ram_style = "logic" *) logic               damage  [DESC_DEPTH];
  logic [DESC_ADDR:0] wr_gray;
  logic [DESC_ADDR:0] wr_gray_late;
  logic [DESC_ADDR:0] wr_gray_shown;
  logic [DESC_ADDR:0] ack_gray;

  // ------------------------------------------------------------------------
  // Core side
  // ------------------------------------------------------------------------

  logic [DESC_ADDR:0] wr_voted;
  logic [DESC_ADDR:0] retire_voted;
  logic [DESC_ADDR:0] wr_ptr;
  logic [DESC_ADDR:0] retire_ptr;
  logic [DESC_ADDR:0] ack_seen;
  logic [DESC_ADDR:0] wr_next;

  hsi_vote #(.WIDTH(2 * (DESC_ADDR+1))) core_vote (
    .a ({core_copies[0].wr_ptr, core_copies[0].retire_ptr}),
    .b ({core_copies[1].wr_ptr, core_copies[1].retire_ptr}),
    .c ({core_copies[2].wr_ptr, core_copies[2].retire_ptr}),
    .y ({wr_voted, retire_voted})
  );

  assign wr_next = wr_voted + (DESC_ADDR+1)'(push);

  // The pointer is shown to tx_sclk two cycles late, after the packet's
  // last word has reached the memory through the write stage. The two late
  // stages are not cleared, because they flush in two cycles and the tx
  // side stays in reset for much longer than that.
  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      wr_ptr        <= '0;
      wr_gray       <= '0;
      wr_gray_late  <= '0;
      wr_gray_shown <= '0;
      retire_ptr    <= '0;
    end else begin
      wr_ptr        <= core_clear ? '0 : wr_next;
      wr_gray       <= core_clear ? '0 : desc_gray(wr_next);
      wr_gray_late  <= wr_gray;
      wr_gray_shown <= wr_gray_late;
      retire_ptr    <= core_clear ? '0 : retire_voted + (DESC_ADDR+1)'(retire);
    end

  always_ff @(posedge core_clk)
    if (push) begin
      taps[wr_voted[DESC_ADDR-1:0]]     <= push_entry.tap;
      trailers[wr_voted[DESC_ADDR-1:0]] <= push_entry.trailer;
      lengths[wr_voted[DESC_ADDR-1:0]]  <= push_entry.words;
    end

  // Acknowledge pointer crossing
  // Two stages beyond the synchronizer keep a pointer that a tx reset has
  // torn from reaching the retire logic before the reset is seen. Only the
  // last stage is cleared, since the source is held at zero through the tx
  // reset and the earlier stages flush long before it ends.
  (* async_reg = "true" *) logic [DESC_ADDR:0] ack_meta;
  (* async_reg = "true" *) logic [DESC_ADDR:0] ack_stable;
  logic [DESC_ADDR:0] ack_delay;

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      ack_meta   <= '0;
      ack_stable <= '0;
      ack_delay  <= '0;
      ack_seen   <= '0;
    end else begin
      ack_meta   <= ack_gray;
      ack_stable <= ack_meta;
      ack_delay  <= ack_stable;
      ack_seen   <= core_clear ? '0 : ack_delay;
    end

  // Entry reads
  // The eight-way selection packs its halves into the slice muxes.
  if (DESC_DEPTH != 8) begin : g_depth_check
    $error("the entry reads select one of eight entries");
  end

  logic [7:0][4:0] retire_fields;
  logic [7:0][6:0] entry_lengths;
  logic [4:0]      retire_entry;
  logic [6:0]      rd_length;

  for (genvar i = 0; i < 8; i++) begin : g_entry
    assign retire_fields[i] = {taps[i], trailers[i], damage[i]};
    assign entry_lengths[i] = lengths[i];
  end

  hsi_pkt_select #(.WIDTH(5)) retire_select (
    .lane (retire_voted[DESC_ADDR-1:0]), .data (retire_fields), .y (retire_entry)
  );

  assign core_side = '{wr_ptr:         wr_ptr,
                       retire_ptr:     retire_ptr,
                       ack_seen:       ack_seen,
                       retire_tap:     retire_entry[4:2],
                       retire_trailer: retire_entry[1],
                       retire_damaged: retire_entry[0]};

  // ------------------------------------------------------------------------
  // tx side
  // ------------------------------------------------------------------------

  logic [DESC_ADDR:0] rd_voted;
  logic [DESC_ADDR:0] ack_voted;
  logic [DESC_ADDR:0] rd_ptr;
  logic [DESC_ADDR:0] ack_ptr;
  logic [DESC_ADDR:0] wr_seen;
  logic [DESC_ADDR:0] ack_next;

  hsi_vote #(.WIDTH(2 * (DESC_ADDR+1))) tx_vote (
    .a ({tx_copies[0].rd_ptr, tx_copies[0].ack_ptr}),
    .b ({tx_copies[1].rd_ptr, tx_copies[1].ack_ptr}),
    .c ({tx_copies[2].rd_ptr, tx_copies[2].ack_ptr}),
    .y ({rd_voted, ack_voted})
  );

  assign ack_next = ack_voted + (DESC_ADDR+1)'(ack);

  always_ff @(posedge tx_sclk or posedge tx_rst)
    if (tx_rst) begin
      rd_ptr   <= '0;
      ack_ptr  <= '0;
      ack_gray <= '0;
    end else if (tx_clear) begin
      rd_ptr   <= '0;
      ack_ptr  <= '0;
      ack_gray <= '0;
    end else begin
      rd_ptr   <= rd_voted + (DESC_ADDR+1)'(pop);
      ack_ptr  <= ack_next;
      ack_gray <= desc_gray(ack_next);
    end

  always_ff @(posedge tx_sclk)
    if (ack)
      damage[ack_voted[DESC_ADDR-1:0]] <= ack_damaged;

  // Write pointer crossing, cleared at the last stage as above
  (* async_reg = "true" *) logic [DESC_ADDR:0] wr_meta;
  (* async_reg = "true" *) logic [DESC_ADDR:0] wr_stable;
  logic [DESC_ADDR:0] wr_delay;

  always_ff @(posedge tx_sclk or posedge tx_rst)
    if (tx_rst) begin
      wr_meta   <= '0;
      wr_stable <= '0;
      wr_delay  <= '0;
      wr_seen   <= '0;
    end else begin
      wr_meta   <= wr_gray_shown;
      wr_stable <= wr_meta;
      wr_delay  <= wr_stable;
      wr_seen   <= tx_clear ? '0 : wr_delay;
    end

  hsi_pkt_select #(.WIDTH(7)) length_select (
    .lane (rd_voted[DESC_ADDR-1:0]), .data (entry_lengths), .y (rd_length)
  );

  assign tx_side = '{rd_ptr:   rd_ptr,
                     ack_ptr:  ack_ptr,
                     wr_seen:  wr_seen,
                     rd_words: rd_length};

endmodule
