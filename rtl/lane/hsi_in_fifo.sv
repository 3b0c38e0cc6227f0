// ---------------------------------------------------------------------------
// hsi_in_fifo.sv
// Input FIFO from rx_sclk to core, SECDED, one reset unit
// ---------------------------------------------------------------------------

module hsi_in_fifo (
  input  logic        wr_clk,
  input  logic        wr_rst,
  input  logic        wr_valid,
  input  logic [28:0] wr_data,
  output logic        wr_ready,
  input  logic        rd_clk,
  input  logic        rd_rst,
  output logic        rd_valid,
  output logic [28:0] rd_data,
  input  logic        rd_pop,
  output logic        ecc_single,
  output logic        ecc_double,
  output logic        reset_fault
);

  localparam int DATA  = 29;
  localparam int WORD  = 36;
  localparam int ADDR  = 10;
  localparam int PTR   = ADDR + 1;

  // Reset states, Gray coded so that the other side never samples a state
  // that was not taken. Own reset clears only the upper bit, which moves
  // RUN to HOLD and READY to CLEAR, again one bit at a time.
  localparam logic [1:0] HOLD  = 2'b00;
  localparam logic [1:0] CLEAR = 2'b01;
  localparam logic [1:0] READY = 2'b11;
  localparam logic [1:0] RUN   = 2'b10;

  function automatic logic [1:0] next_state(
    input logic [1:0] state,
    input logic [1:0] other,
    input logic       own_reset
  );
    logic [1:0] next;
    next = state;
    case (state)
      HOLD:    if (other != RUN) next = CLEAR;
      CLEAR:   if (!own_reset) next = READY;
      READY:   if (other == READY || other == RUN) next = RUN;
      default: if (other == HOLD || other == CLEAR) next = HOLD;
    endcase
    return next;
  endfunction

  function automatic logic [PTR-1:0] to_gray(input logic [PTR-1:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [PTR-1:0] from_gray(input logic [PTR-1:0] gray);
    logic [PTR-1:0] binary;
    binary[PTR-1] = gray[PTR-1];
    for (int i = PTR - 2; i >= 0; i--)
      binary[i] = binary[i+1] ^ gray[i];
    return binary;
  endfunction

  // Flops without a reset start from their configuration value of zero
  // verilator lint_off PROCASSINIT

  // Write side state
  logic            write_high;
  logic            write_low = 1'b0;
  logic [1:0]      write_state;
  logic [1:0]      write_next;
  logic [1:0]      read_state_seen;
  logic [PTR-1:0]  write_pointer = '0;
  logic [PTR-1:0]  write_gray = '0;
  logic [PTR-1:0]  write_gray_next;
  logic [PTR-1:0]  read_gray_seen;
  logic            write_full;
  logic            write_synced;
  logic            write_accept;

  // Read side state
  logic            read_high;
  logic            read_low = 1'b0;
  logic [1:0]      read_state;
  logic [1:0]      read_next;
  logic [1:0]      write_state_seen;
  logic [PTR-1:0]  read_pointer = '0;
  logic [PTR-1:0]  read_gray = '0;
  logic [PTR-1:0]  write_gray_seen;
  logic            read_running;
  logic            read_available;
  logic            fetching;
  logic            fetched;
  logic            repair_pending;
  logic            head_valid;
  logic            head_single;
  logic            head_double;
  logic [DATA-1:0] head_data;
  logic [DATA-1:0] decoded;
  logic            decoded_single;
  logic            decoded_double;
  logic            pop;

  // Scrubber state
  logic [ADDR-1:0] scrub_address;
  logic [2:0]      scrub_step;
  logic            scrub_slot;
  logic            scrub_read;
  logic            scrub_write;
  logic            scrub_occupied;
  logic            scrub_cancel;
  logic            scrub_hit;
  logic            scrub_fix;
  logic            scrub_single;
  logic            scrub_done;

  // Walk and write-back events, observed only by testbenches
  /* verilator lint_off UNUSEDSIGNAL */
  logic            scrub_pass;
  logic            scrub_corrected;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [DATA-1:0] scrub_data;
  logic [PTR-1:0]  write_seen_binary;
  logic [PTR-1:0]  scrub_level;
  logic [PTR-1:0]  scrub_offset;

  // verilator lint_on PROCASSINIT

  // -------------------------------------------------------------------------
  // Memory
  // -------------------------------------------------------------------------

  // Both ports write, as a true dual-port block RAM does
  // verilator lint_off MULTIDRIVEN
  logic [WORD-1:0] memory [1 << ADDR];
  // verilator lint_on MULTIDRIVEN

  logic            write_enable;
  logic [ADDR-1:0] write_address;
  logic [WORD-1:0] write_word;

  logic            read_enable;
  logic            repair_enable;
  logic [ADDR-1:0] read_address;
  logic [WORD-1:0] repair_word;
  logic [WORD-1:0] read_word;
  logic [WORD-1:0] read_word_held;

  always_ff @(posedge wr_clk)
    if (write_enable)
      memory[write_address] <= write_word;

  always_ff @(posedge rd_clk) begin
    if (repair_enable || scrub_write)
      memory[read_address] <= repair_word;
    if (read_enable || scrub_read)
      read_word <= memory[read_address];
  end

  // The block RAM output is registered once more, because its clock-to-out
  // time leaves too little of the cycle for the decoder.
  always_ff @(posedge rd_clk)
    read_word_held <= read_word;

  // -------------------------------------------------------------------------
  // Write side
  // -------------------------------------------------------------------------

  hsi_sync2 #(.WIDTH (2)) read_state_sync (
    .clk (wr_clk), .rst (1'b0), .d (read_state), .q (read_state_seen)
  );

  hsi_sync2 #(.WIDTH (PTR)) read_pointer_sync (
    .clk (wr_clk), .rst (1'b0), .d (read_gray), .q (read_gray_seen)
  );

  assign write_state = {write_high, write_low};
  assign write_next  = next_state(write_state, read_state_seen, wr_rst);

  always_ff @(posedge wr_clk or posedge wr_rst)
    if (wr_rst)
      write_high <= 1'b0;
    else
      write_high <= write_next[1];

  always_ff @(posedge wr_clk)
    write_low <= write_next[0];

  assign wr_ready = write_state == RUN && !write_full;

  // Data is dropped until the first header word after the reset unit
  // restarted, so the core never sees the tail of a broken line.
  always_ff @(posedge wr_clk or posedge wr_rst)
    if (wr_rst)
      write_synced <= 1'b0;
    else if (write_state != RUN)
      write_synced <= 1'b0;
    else if (wr_valid && wr_ready && wr_data[DATA-1])
      write_synced <= 1'b1;

  assign write_accept  = wr_valid && wr_ready && (write_synced || wr_data[DATA-1]);
  assign write_enable  = write_accept;
  assign write_address = write_pointer[ADDR-1:0];

  hsi_secded_enc #(.DATA (DATA)) write_encoder (.data (wr_data), .word (write_word));

  // The pointers have no reset. They freeze when the side leaves RUN and
  // return to zero only while the other side is not running, so a reset
  // never shows the other side a pointer jump.
  always_comb
    if (write_state == HOLD && write_next == CLEAR)
      write_gray_next = '0;
    else if (write_accept)
      write_gray_next = to_gray(write_pointer + 1'b1);
    else
      write_gray_next = write_gray;

  always_ff @(posedge wr_clk)
    if (write_state == HOLD && write_next == CLEAR)
      write_pointer <= '0;
    else if (write_accept)
      write_pointer <= write_pointer + 1'b1;

  always_ff @(posedge wr_clk)
    write_gray <= write_gray_next;

  // Full is registered and so sees a freed word one cycle late, which only
  // delays a write.
  always_ff @(posedge wr_clk)
    write_full <= write_gray_next == {~read_gray_seen[PTR-1:PTR-2], read_gray_seen[PTR-3:0]};

  // -------------------------------------------------------------------------
  // Read side
  // -------------------------------------------------------------------------

  hsi_sync2 #(.WIDTH (2)) write_state_sync (
    .clk (rd_clk), .rst (1'b0), .d (write_state), .q (write_state_seen)
  );

  hsi_sync2 #(.WIDTH (PTR)) write_pointer_sync (
    .clk (rd_clk), .rst (1'b0), .d (write_gray), .q (write_gray_seen)
  );

  assign read_state   = {read_high, read_low};
  assign read_next    = next_state(read_state, write_state_seen, rd_rst);
  assign read_running = read_state == RUN;

  always_ff @(posedge rd_clk or posedge rd_rst)
    if (rd_rst)
      read_high <= 1'b0;
    else
      read_high <= read_next[1];

  always_ff @(posedge rd_clk)
    read_low <= read_next[0];

  assign read_available = read_gray != write_gray_seen;
  assign pop            = rd_pop && head_valid;

  always_ff @(posedge rd_clk)
    if (read_state == HOLD && read_next == CLEAR) begin
      read_pointer <= '0;
      read_gray    <= '0;
    end else if (pop) begin
      read_pointer <= read_pointer + 1'b1;
      read_gray    <= to_gray(read_pointer + 1'b1);
    end

  // Head word
  // The head word stays in the occupied window until it is popped, so its
  // corrected copy may be written back. The write-back happens before the
  // word is offered, which keeps it strictly ahead of the pointer update
  // that frees the address.
  assign read_address  = (scrub_read || scrub_write) ? scrub_address : read_pointer[ADDR-1:0];
  assign read_enable   = read_running && !head_valid && !fetching && !fetched
                         && !repair_pending && read_available;
  assign repair_enable = read_running && repair_pending;

  hsi_secded_dec #(.DATA (DATA)) read_decoder (
    .word   (read_word_held),
    .data   (decoded),
    .single (decoded_single),
    .double (decoded_double)
  );

  // The head repair and the scrub write-back share one encoder. They never
  // fall in the same cycle, because the walk gives way to a pending repair.
  hsi_secded_enc #(.DATA (DATA)) repair_encoder (
    .data (repair_pending ? head_data : scrub_data),
    .word (repair_word)
  );

  always_ff @(posedge rd_clk or posedge rd_rst)
    if (rd_rst) begin
      fetching       <= 1'b0;
      fetched        <= 1'b0;
      repair_pending <= 1'b0;
      head_valid     <= 1'b0;
    end else if (read_next != RUN) begin
      fetching       <= 1'b0;
      fetched        <= 1'b0;
      repair_pending <= 1'b0;
      head_valid     <= 1'b0;
    end else begin
      fetching <= read_enable;
      fetched  <= fetching;
      if (fetched) begin
        repair_pending <= decoded_single;
        head_valid     <= !decoded_single;
      end else if (repair_pending) begin
        repair_pending <= 1'b0;
        head_valid     <= 1'b1;
      end else if (pop)
        head_valid <= 1'b0;
    end

  always_ff @(posedge rd_clk)
    if (fetched) begin
      head_data   <= decoded;
      head_single <= decoded_single;
      head_double <= decoded_double;
    end

  assign rd_valid   = head_valid;
  assign rd_data    = head_data;
  assign ecc_single = pop && head_single;
  assign ecc_double = pop && head_double;

  // -------------------------------------------------------------------------
  // Scrubber
  // -------------------------------------------------------------------------

  // A single-bit error is written back only into the
  // occupied window seen from this side, which the write side never touches.
  // The window is taken from the write pointer seen before the scrub read,
  // so every word in it was written before it was read. A pop or a repair
  // of the scrubbed address before the write-back cycle cancels it. A pop in
  // that cycle is harmless, because the write side sees the freed address
  // only after the pointer crossing. The write-back is encoded at the write
  // port, so ENCODE does no work. It is kept to leave the step length alone.
  localparam logic [2:0] SCRUB_IDLE   = 3'd0;
  localparam logic [2:0] SCRUB_FETCH  = 3'd1;
  localparam logic [2:0] SCRUB_CHECK  = 3'd2;
  localparam logic [2:0] SCRUB_ENCODE = 3'd3;
  localparam logic [2:0] SCRUB_WRITE  = 3'd4;

  always_ff @(posedge rd_clk)
    write_seen_binary <= from_gray(write_gray_seen);

  assign scrub_level  = write_seen_binary - read_pointer;
  assign scrub_offset = PTR'(scrub_address - read_pointer[ADDR-1:0]);

  // The walk uses only cycles in which a held or fetched head word rules
  // out a fetch. These are known from registers, so the port's address and
  // enables never wait for the pointer compare. The walk pauses while the
  // FIFO is empty, when no word needs it.
  assign scrub_slot  = read_running && !repair_pending && (head_valid || fetching || fetched);
  assign scrub_read  = scrub_slot && scrub_step == SCRUB_IDLE;
  assign scrub_write = scrub_slot && scrub_step == SCRUB_WRITE && !scrub_cancel;
  assign scrub_hit   = (pop && read_pointer[ADDR-1:0] == scrub_address)
                       || (repair_enable && read_pointer[ADDR-1:0] == scrub_address);
  assign scrub_fix   = scrub_single && scrub_occupied && !scrub_cancel;
  assign scrub_done  = (scrub_step == SCRUB_ENCODE && !scrub_fix)
                       || (scrub_step == SCRUB_WRITE && scrub_cancel)
                       || scrub_write;

  always_ff @(posedge rd_clk or posedge rd_rst)
    if (rd_rst) begin
      scrub_step      <= SCRUB_IDLE;
      scrub_address   <= '0;
      scrub_pass      <= 1'b0;
      scrub_corrected <= 1'b0;
    end else begin
      scrub_pass      <= 1'b0;
      scrub_corrected <= scrub_write;
      if (read_next != RUN) begin
        scrub_step <= SCRUB_IDLE;
      end else if (scrub_done) begin
        scrub_step    <= SCRUB_IDLE;
        scrub_address <= scrub_address + 1'b1;
        scrub_pass    <= scrub_address == '1;
      end else begin
        case (scrub_step)
          SCRUB_IDLE:   if (scrub_read) scrub_step <= SCRUB_FETCH;
          SCRUB_FETCH:  scrub_step <= SCRUB_CHECK;
          SCRUB_CHECK:  scrub_step <= SCRUB_ENCODE;
          SCRUB_ENCODE: scrub_step <= SCRUB_WRITE;
          default:      ;
        endcase
      end
    end

  always_ff @(posedge rd_clk) begin
    if (scrub_read) begin
      scrub_occupied <= scrub_offset < scrub_level;
      scrub_cancel   <= scrub_hit;
    end else if (scrub_hit) begin
      scrub_cancel   <= 1'b1;
    end
    // The word read for the walk reaches the head decoder in CHECK. No head
    // fetch can be under way then, because the walk read took the port.
    if (scrub_step == SCRUB_CHECK) begin
      scrub_data   <= decoded;
      scrub_single <= decoded_single;
    end
  end

  // Write side reset
  // A running read side that sees the write side leave RUN knows that the
  // write side was reset, because the read side itself did not ask for it.
  always_ff @(posedge rd_clk or posedge rd_rst)
    if (rd_rst)
      reset_fault <= 1'b0;
    else
      reset_fault <= read_running && (write_state_seen == HOLD || write_state_seen == CLEAR);

endmodule
