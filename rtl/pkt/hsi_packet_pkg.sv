// ---------------------------------------------------------------------------
// hsi_packet_pkg.sv
// Packetizer state records and shared functions
// ---------------------------------------------------------------------------

package hsi_packet_pkg;

  localparam int PKT_ADDR      = 9;
  localparam int PKT_DEPTH     = 1 << PKT_ADDR;
  localparam int DESC_ADDR     = 3;
  localparam int DESC_DEPTH    = 1 << DESC_ADDR;
  localparam int PAYLOAD_WORDS = 64;
  localparam int TRAILER_WORDS = 5;
  localparam int TRAIN_CYCLES  = 256;

  localparam logic [7:0] MARKER = 8'h1D;

  // ------------------------------------------------------------------------
  // Descriptor FIFO entry
  // ------------------------------------------------------------------------

  typedef struct packed {
    logic       trailer;
    logic [6:0] words;                  // header word included
    logic [2:0] tap;
  } desc_entry_t;

  // ------------------------------------------------------------------------
  // Core-side control
  // ------------------------------------------------------------------------

  localparam logic [1:0] SEG_DATA    = 2'd0;
  localparam logic [1:0] SEG_CLOSING = 2'd1;
  localparam logic [1:0] SEG_TRAILER = 2'd2;

  localparam logic [1:0] STEP_SCAN    = 2'd0;
  localparam logic [1:0] STEP_HEADER  = 2'd1;
  localparam logic [1:0] STEP_PAYLOAD = 2'd2;
  localparam logic [1:0] STEP_TRAILER = 2'd3;

  // Decisions for the lane that the scan visits next
  typedef struct packed {
    logic        ready;
    logic        closing;
    logic        trail;
    logic        last;
    logic [5:0]  rest;
  } scan_view_t;

  typedef struct packed {
    logic [7:0][1:0]   phase;
    logic [7:0]        fresh;
    logic [7:0]        busy;
    logic [7:0]        damaged;
    logic [7:0]        closed;
    logic [7:0]        lost;
    scan_view_t        view;
    logic              room_data;
    logic              room_trailer;
    logic              desc_room;
    logic              acked;
    logic [2:0]        acked_tap;
    logic              acked_trailer;
    logic              acked_damaged;
    logic              finished;
    logic              finished_kept;
    logic [2:0]        lane;
    logic [1:0]        step;
    logic              trailer;
    logic [6:0]        length;
    logic [6:0]        count;
    logic              drop;
    logic              wrote;
    logic [PKT_ADDR:0] wr_ptr;
  } core_state_t;

  // What one core copy shows the other two besides its state
  typedef struct packed {
    logic              tx_seen;
    logic [PKT_ADDR:0] rd_seen;
    logic [2:0]        scan_up;
    logic [2:0]        scan_down;
    logic [3:0]        sent;
  } core_peer_t;

  // Core state fields read by the packet words and the write stage
  typedef struct packed {
    logic [7:0]          fresh;
    logic [7:0]          closed;
    logic [7:0]          damaged;
    logic [2:0]          lane;
    logic [1:0]          step;
    logic                trailer;
    logic [6:0]          length;
    logic [2:0]          count;
    logic                wrote;
    logic [PKT_ADDR-1:0] wr_ptr;
  } core_word_t;

  // A selection of fields, so most of the state is not read
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic core_word_t word_fields(core_state_t state);
    core_word_t fields;
    fields.fresh   = state.fresh;
    fields.closed  = state.closed;
    fields.damaged = state.damaged;
    fields.lane    = state.lane;
    fields.step    = state.step;
    fields.trailer = state.trailer;
    fields.length  = state.length;
    fields.count   = state.count[2:0];
    fields.wrote   = state.wrote;
    fields.wr_ptr  = state.wr_ptr[PKT_ADDR-1:0];
    return fields;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // ------------------------------------------------------------------------
  // tx-side control
  // ------------------------------------------------------------------------

  localparam logic [2:0] TX_TRAIN = 3'd0;
  localparam logic [2:0] TX_IDLE  = 3'd1;
  localparam logic [2:0] TX_LEAD1 = 3'd2;
  localparam logic [2:0] TX_LEAD2 = 3'd3;
  localparam logic [2:0] TX_HIGH  = 3'd4;
  localparam logic [2:0] TX_LOW   = 3'd5;
  localparam logic [2:0] TX_CHECK = 3'd6;

  typedef struct packed {
    logic [2:0]        mode;
    logic              popping;
    logic              acking;
    logic              ack_damaged;
    logic              go;
    logic              reading;
    logic [6:0]        words;
    logic [7:0]        emit;                  // also times the training
    logic              damaged;
    logic              aborted;
    logic [PKT_ADDR:0] rd_ptr;
    logic [PKT_ADDR:0] rd_gray;
  } tx_state_t;

  // tx state fields read by the packet FIFO read port and the emission
  typedef struct packed {
    logic [2:0]          mode;
    logic                damaged;
    logic                aborted;
    logic                reading;
    logic [PKT_ADDR-1:0] rd_ptr;
  } tx_line_t;

  // A selection of fields, so most of the state is not read
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic tx_line_t line_fields(tx_state_t state);
    tx_line_t fields;
    fields.mode    = state.mode;
    fields.damaged = state.damaged;
    fields.aborted = state.aborted;
    fields.reading = state.reading;
    fields.rd_ptr  = state.rd_ptr[PKT_ADDR-1:0];
    return fields;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // ------------------------------------------------------------------------
  // Descriptor queue pointers
  // ------------------------------------------------------------------------

  // Core-side outputs of one queue copy
  typedef struct packed {
    logic [DESC_ADDR:0] wr_ptr;
    logic [DESC_ADDR:0] retire_ptr;
    logic [DESC_ADDR:0] ack_seen;
    logic [2:0]         retire_tap;
    logic               retire_trailer;
    logic               retire_damaged;
  } desc_core_t;

  // tx-side outputs of one queue copy
  typedef struct packed {
    logic [DESC_ADDR:0] rd_ptr;
    logic [DESC_ADDR:0] ack_ptr;
    logic [DESC_ADDR:0] wr_seen;
    logic [6:0]         rd_words;
  } desc_tx_t;

  // ------------------------------------------------------------------------
  // Functions
  // ------------------------------------------------------------------------

  // Comparison with a constant, from the low bit up. Written as plain logic
  // because a carry chain takes more cells for a constant limit.
  function automatic logic at_most(logic [PKT_ADDR:0] value, logic [PKT_ADDR:0] limit);
    logic result;
    result = 1'b1;
    for (int i = 0; i <= PKT_ADDR; i++)
      result = limit[i] ? (!value[i] || result) : (!value[i] && result);
    return result;
  endfunction

  function automatic logic [PKT_ADDR:0] to_gray(logic [PKT_ADDR:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [PKT_ADDR:0] from_gray(logic [PKT_ADDR:0] gray);
    logic [PKT_ADDR:0] value;
    value[PKT_ADDR] = gray[PKT_ADDR];
    for (int i = PKT_ADDR - 1; i >= 0; i--)
      value[i] = value[i+1] ^ gray[i];
    return value;
  endfunction

  function automatic logic [DESC_ADDR:0] desc_gray(logic [DESC_ADDR:0] value);
    return value ^ (value >> 1);
  endfunction

  // Reflected CRC-32 (0xEDB88320) over four bytes, first byte in [31:24].
  // The bytes are swapped so that the first byte meets the register's low
  // end, then 32 shifts give one XOR matrix of the 32 inputs.
  function automatic logic [31:0] crc32_step(logic [31:0] crc, logic [31:0] chunk);
    logic [31:0] value;
    value = crc ^ {chunk[7:0], chunk[15:8], chunk[23:16], chunk[31:24]};
    for (int i = 0; i < 32; i++)
      value = (value >> 1) ^ ({32{value[0]}} & 32'hEDB88320);
    return value;
  endfunction

  // Row of the CRC step matrix: register bits that feed bit "row"
  function automatic logic [31:0] crc32_row(logic [4:0] row);
    logic [31:0] mask;
    for (int j = 0; j < 32; j++) begin
      logic [31:0] column;
      column  = crc32_step(32'(1) << j, '0);
      mask[j] = column[row];
    end
    return mask;
  endfunction

  // Position of the n-th set bit of a row, or 32 beyond its last
  function automatic int crc32_term(logic [4:0] row, int n);
    logic [31:0] mask;
    int          seen;
    mask = crc32_row(row);
    seen = 0;
    for (int j = 0; j < 32; j++)
      if (mask[j]) begin
        if (seen == n)
          return j;
        seen++;
      end
    return 32;
  endfunction

  // Position of the n-th chunk bit of one half (0 low, 1 high) that feeds
  // bit "row" of the data term, or 32 beyond its last
  function automatic int crc32_data_term(logic [4:0] row, int half, int n);
    logic [31:0] column;
    int          seen;
    seen = 0;
    for (int j = 16 * half; j < 16 * half + 16; j++) begin
      column = crc32_step('0, 32'(1) << j);
      if (column[row]) begin
        if (seen == n)
          return j;
        seen++;
      end
    end
    return 32;
  endfunction

endpackage
