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

  // Reset states
  localparam logic [1:0] HOLD  = 2'b00;
  localparam logic [1:0] CLEAR = 2'b01;
  localparam logic [1:0] RUN   = 2'b10;

  function automatic logic [PTR-1:0] from_gray(input logic [PTR-1:0] gray);
    logic [PTR-1:0] binary;
    binary[PTR-1] = gray[PTR-1];
    for (int i = PTR - 2; i >= 0; i--)
      binary[i] = binary[i+1] ^ gray[i];
    return binary;
  endfunction

  // Copy states are {reset state, pointer, header seen, full} on the write
  // side, {reset state, pointer} on the read side and the walk's {step,
  // offset, cancel, fix}. The Gray pointers of the copies are kept beside
  // them and are not voted.

  // Write side state, voted from the copies
  logic [2:0][14:0]    write_copies;
  logic [2:0][PTR-1:0] write_grays;
  logic [14:0]         write_voted;
  logic [1:0]          write_state;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [PTR-1:0]      write_pointer;
  /* verilator lint_on UNUSEDSIGNAL */
  logic             write_synced;
  logic             write_full;
  logic [1:0]       read_state_seen;
  logic [PTR-1:0]   read_gray_seen;
  logic             write_accept;

  // Read side state, voted from the copies
  logic [2:0][12:0]    read_copies;
  logic [2:0][PTR-1:0] read_grays;
  logic [12:0]         read_voted;
  logic [2:0]       read_going;
  logic [1:0]       read_state;
  logic [PTR-1:0]   read_pointer;
  logic [PTR-1:0]   read_gray;
  logic             read_stays;
  logic [1:0]       write_state_seen;
  logic [PTR-1:0]   write_gray_seen;
  logic             read_running;
  logic             read_available;
  logic             fetching;
  logic             fetched;
  logic             repair_pending;
  logic             head_valid;
  logic             head_single;
  logic             head_double;
  logic [DATA-1:0]  head_data;
  logic [DATA-1:0]  decoded;
  logic             decoded_single;
  logic             decoded_double;
  logic             pop;

  // Scrubber state
  logic [2:0][16:0] walk_copies;
  logic [16:0]      walk_voted;
  logic [2:0]       walk_read;
  logic [2:0]       walk_write;
  logic [2:0]       walk_done;
  logic             walk_passed;
  logic [4:0]       scrub_step;
  logic [ADDR-1:0]  scrub_offset;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]       scrub_flags;
  logic             scrub_done;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [ADDR-1:0]  scrub_address;
  logic             scrub_slot;
  logic             scrub_read;
  logic             scrub_write;

  // Walk and write-back events, observed only by testbenches
  /* verilator lint_off UNUSEDSIGNAL */
  logic            scrub_pass;
  logic            scrub_corrected;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [DATA-1:0] scrub_data;
  logic [PTR-1:0]  write_seen_binary;
  logic [PTR-1:0]  scrub_level;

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

  // Each read copy's state and Gray pointer cross alone and are voted here
  logic [2:0][1:0]     read_state_copies;
  logic [2:0][PTR-1:0] read_gray_copies;
  logic [2:0][1:0]     read_state_crossed;
  logic [2:0][PTR-1:0] read_gray_crossed;

  for (genvar k = 0; k < 3; k++) begin : g_read_source
    assign read_state_copies[k] = read_copies[k][12:11];
    assign read_gray_copies[k]  = read_grays[k];
  end

  hsi_sync2 #(.WIDTH (6)) read_state_sync (
    .clk (wr_clk), .rst (1'b0), .d (read_state_copies), .q (read_state_crossed)
  );

  hsi_sync2 #(.WIDTH (3 * PTR)) read_pointer_sync (
    .clk (wr_clk), .rst (1'b0), .d (read_gray_copies), .q (read_gray_crossed)
  );

  hsi_vote #(.WIDTH (2 + PTR)) read_seen_vote (
    .a ({read_state_crossed[0], read_gray_crossed[0]}),
    .b ({read_state_crossed[1], read_gray_crossed[1]}),
    .c ({read_state_crossed[2], read_gray_crossed[2]}),
    .y ({read_state_seen, read_gray_seen})
  );

  hsi_in_fifo_write_copy write_0 (
    .clk (wr_clk), .rst (wr_rst), .copies (write_copies), .other_state (read_state_seen),
    .other_gray (read_gray_seen), .valid (wr_valid), .header (wr_data[DATA-1]),
    .state (write_copies[0]), .gray (write_grays[0])
  );
  hsi_in_fifo_write_copy write_1 (
    .clk (wr_clk), .rst (wr_rst), .copies (write_copies), .other_state (read_state_seen),
    .other_gray (read_gray_seen), .valid (wr_valid), .header (wr_data[DATA-1]),
    .state (write_copies[1]), .gray (write_grays[1])
  );
  hsi_in_fifo_write_copy write_2 (
    .clk (wr_clk), .rst (wr_rst), .copies (write_copies), .other_state (read_state_seen),
    .other_gray (read_gray_seen), .valid (wr_valid), .header (wr_data[DATA-1]),
    .state (write_copies[2]), .gray (write_grays[2])
  );

  hsi_vote #(.WIDTH (15)) write_vote (
    .a (write_copies[0]), .b (write_copies[1]), .c (write_copies[2]), .y (write_voted)
  );

  assign {write_state, write_pointer, write_synced, write_full} = write_voted;

  // Data is dropped until the first header word after the reset unit
  // restarted, so the core never sees the tail of a broken line.
  assign wr_ready      = write_state == RUN && !write_full;
  assign write_accept  = wr_valid && wr_ready && (write_synced || wr_data[DATA-1]);
  assign write_enable  = write_accept;
  assign write_address = write_pointer[ADDR-1:0];

  hsi_secded_enc #(.DATA (DATA)) write_encoder (.data (wr_data), .word (write_word));

  // -------------------------------------------------------------------------
  // Read side
  // -------------------------------------------------------------------------

  logic [2:0][1:0]     write_state_copies;
  logic [2:0][PTR-1:0] write_gray_copies;
  logic [2:0][1:0]     write_state_crossed;
  logic [2:0][PTR-1:0] write_gray_crossed;

  for (genvar k = 0; k < 3; k++) begin : g_write_source
    assign write_state_copies[k] = write_copies[k][14:13];
    assign write_gray_copies[k]  = write_grays[k];
  end

  hsi_sync2 #(.WIDTH (6)) write_state_sync (
    .clk (rd_clk), .rst (1'b0), .d (write_state_copies), .q (write_state_crossed)
  );

  hsi_sync2 #(.WIDTH (3 * PTR)) write_pointer_sync (
    .clk (rd_clk), .rst (1'b0), .d (write_gray_copies), .q (write_gray_crossed)
  );

  hsi_vote #(.WIDTH (2 + PTR)) write_seen_vote (
    .a ({write_state_crossed[0], write_gray_crossed[0]}),
    .b ({write_state_crossed[1], write_gray_crossed[1]}),
    .c ({write_state_crossed[2], write_gray_crossed[2]}),
    .y ({write_state_seen, write_gray_seen})
  );

  hsi_in_fifo_read_copy read_0 (
    .clk (rd_clk), .rst (rd_rst), .copies (read_copies), .other_state (write_state_seen),
    .pop, .running (read_going[0]), .state (read_copies[0]), .gray (read_grays[0])
  );
  hsi_in_fifo_read_copy read_1 (
    .clk (rd_clk), .rst (rd_rst), .copies (read_copies), .other_state (write_state_seen),
    .pop, .running (read_going[1]), .state (read_copies[1]), .gray (read_grays[1])
  );
  hsi_in_fifo_read_copy read_2 (
    .clk (rd_clk), .rst (rd_rst), .copies (read_copies), .other_state (write_state_seen),
    .pop, .running (read_going[2]), .state (read_copies[2]), .gray (read_grays[2])
  );

  hsi_vote #(.WIDTH (13)) read_vote (
    .a (read_copies[0]), .b (read_copies[1]), .c (read_copies[2]), .y (read_voted)
  );

  hsi_vote #(.WIDTH (PTR)) read_gray_vote (
    .a (read_grays[0]), .b (read_grays[1]), .c (read_grays[2]), .y (read_gray)
  );

  hsi_vote #(.WIDTH (1)) read_going_vote (
    .a (read_going[0]), .b (read_going[1]), .c (read_going[2]), .y (read_stays)
  );

  assign {read_state, read_pointer} = read_voted;

  assign read_running   = read_state == RUN;
  assign read_available = read_gray != write_gray_seen;
  assign pop            = rd_pop && head_valid;

  // Head word
  // The head word stays in the occupied window until it is popped, so its
  // corrected copy may be written back. The write-back happens before the
  // word is offered, which keeps it strictly ahead of the pointer update
  // that frees the address.
  // The walk address is the read pointer plus the walk's offset, so the
  // head address is the same sum with the offset held at zero, and no
  // multiplexer follows the adder.
  assign read_address  = read_pointer[ADDR-1:0]
                         + (scrub_read || scrub_write ? scrub_offset : ADDR'(0));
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
    end else if (!read_stays) begin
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

  // Step, offset, cancel and fix flag are kept in three copies
  // (hsi_in_fifo_walk_copy), and the port takes the vote of their requests.
  // The walk uses only cycles in which a held or fetched head word rules
  // out a fetch. These are known from registers, so the port's address and
  // enables never wait for the pointer compare. The walk pauses while the
  // FIFO is empty, when no word needs it.
  localparam int CHECK = 2;

  // The occupied window, from the write pointer seen before the walk read
  always_ff @(posedge rd_clk)
    write_seen_binary <= from_gray(write_gray_seen);

  assign scrub_level = write_seen_binary - read_pointer;

  assign scrub_slot = read_running && !repair_pending && (head_valid || fetching || fetched);

  hsi_in_fifo_walk_copy walk_0 (
    .clk (rd_clk), .rst (rd_rst), .copies (walk_copies), .slot (scrub_slot),
    .running (read_stays), .pop, .repair (repair_enable), .level (scrub_level),
    .single (decoded_single), .scrub_read (walk_read[0]), .scrub_write (walk_write[0]),
    .done (walk_done[0]), .state (walk_copies[0])
  );
  hsi_in_fifo_walk_copy walk_1 (
    .clk (rd_clk), .rst (rd_rst), .copies (walk_copies), .slot (scrub_slot),
    .running (read_stays), .pop, .repair (repair_enable), .level (scrub_level),
    .single (decoded_single), .scrub_read (walk_read[1]), .scrub_write (walk_write[1]),
    .done (walk_done[1]), .state (walk_copies[1])
  );
  hsi_in_fifo_walk_copy walk_2 (
    .clk (rd_clk), .rst (rd_rst), .copies (walk_copies), .slot (scrub_slot),
    .running (read_stays), .pop, .repair (repair_enable), .level (scrub_level),
    .single (decoded_single), .scrub_read (walk_read[2]), .scrub_write (walk_write[2]),
    .done (walk_done[2]), .state (walk_copies[2])
  );

  // Port requests
  hsi_vote #(.WIDTH (3)) walk_request_vote (
    .a ({walk_read[0], walk_write[0], walk_done[0]}),
    .b ({walk_read[1], walk_write[1], walk_done[1]}),
    .c ({walk_read[2], walk_write[2], walk_done[2]}),
    .y ({scrub_read, scrub_write, scrub_done})
  );

  // Datapath control
  hsi_vote #(.WIDTH (17)) walk_state_vote (
    .a (walk_copies[0]), .b (walk_copies[1]), .c (walk_copies[2]), .y (walk_voted)
  );

  assign {scrub_step, scrub_offset, scrub_flags} = walk_voted;

  // The copies count the walk address from the read pointer, so the port
  // adds the two.
  assign scrub_address = read_pointer[ADDR-1:0] + scrub_offset;
  assign walk_passed   = read_stays && scrub_done && scrub_address == '1;

  always_ff @(posedge rd_clk or posedge rd_rst)
    if (rd_rst) begin
      scrub_pass      <= 1'b0;
      scrub_corrected <= 1'b0;
    end else begin
      scrub_pass      <= walk_passed;
      scrub_corrected <= scrub_write;
    end

  // The word read for the walk reaches the head decoder in CHECK. No head
  // fetch can be under way then, because the walk read took the port.
  always_ff @(posedge rd_clk)
    if (scrub_step[CHECK])
      scrub_data <= decoded;

  // Write side reset
  // A running read side that sees the write side leave RUN knows that the
  // write side was reset, because the read side itself did not ask for it.
  always_ff @(posedge rd_clk or posedge rd_rst)
    if (rd_rst)
      reset_fault <= 1'b0;
    else
      reset_fault <= read_running && (write_state_seen == HOLD || write_state_seen == CLEAR);

endmodule

// ---------------------------------------------------------------------------
// Reset state step
// ---------------------------------------------------------------------------

// Reset states, Gray coded so that the other side never samples a state
// that was not taken. Own reset clears only the upper bit, which moves
// RUN to HOLD and READY to CLEAR, again one bit at a time.
module hsi_in_fifo_step (
  input  logic [1:0] state,
  input  logic [1:0] other,
  input  logic       own_reset,
  output logic [1:0] next
);

  localparam logic [1:0] HOLD  = 2'b00;
  localparam logic [1:0] CLEAR = 2'b01;
  localparam logic [1:0] READY = 2'b11;
  localparam logic [1:0] RUN   = 2'b10;

  always_comb begin
    next = state;
    case (state)
      HOLD:    if (other != RUN) next = CLEAR;
      CLEAR:   if (!own_reset) next = READY;
      READY:   if (other == READY || other == RUN) next = RUN;
      default: if (other == HOLD || other == CLEAR) next = HOLD;
    endcase
  end

endmodule

// ---------------------------------------------------------------------------
// Write side copy
// ---------------------------------------------------------------------------

(* keep_hierarchy *)
module hsi_in_fifo_write_copy (
  input  logic             clk,
  input  logic             rst,
  input  logic [2:0][14:0] copies,
  input  logic [1:0]       other_state,
  input  logic [10:0]      other_gray,
  input  logic             valid,
  input  logic             header,
  output logic [14:0]      state,
  output logic [10:0]      gray
);

  localparam logic [1:0] HOLD  = 2'b00;
  localparam logic [1:0] CLEAR = 2'b01;
  localparam logic [1:0] RUN   = 2'b10;

  logic [14:0] voted;
  logic [1:0]  state_voted;
  logic [10:0] pointer_voted;
  logic        synced_voted;
  logic        full_voted;
  logic [1:0]  next;
  logic        ready;
  logic        accept;
  logic        clearing;
  logic [10:0] pointer_next;
  logic [10:0] gray_next;

  hsi_vote #(.WIDTH (15)) vote (.a (copies[0]), .b (copies[1]), .c (copies[2]), .y (voted));

  assign {state_voted, pointer_voted, synced_voted, full_voted} = voted;

  hsi_in_fifo_step step (.state (state_voted), .other (other_state), .own_reset (rst), .next);

  assign ready    = state_voted == RUN && !full_voted;
  assign accept   = valid && ready && (synced_voted || header);
  assign clearing = state_voted == HOLD && next == CLEAR;

  // The Gray code is formed again from the voted pointer in every cycle, so
  // it needs no vote of its own.
  assign pointer_next = pointer_voted + 11'(accept);
  assign gray_next    = pointer_next ^ (pointer_next >> 1);

  // Flops without a reset start from their configuration value of zero
  // verilator lint_off PROCASSINIT
  logic        high;
  logic        low = 1'b0;
  logic [10:0] pointer = '0;
  logic [10:0] gray_code = '0;
  logic        synced;
  logic        full = 1'b0;
  // verilator lint_on PROCASSINIT

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      high   <= 1'b0;
      synced <= 1'b0;
    end else begin
      high   <= next[1];
      synced <= state_voted == RUN && (synced_voted || (valid && ready && header));
    end

  // The pointers have no reset. They freeze when the side leaves RUN and
  // return to zero only while the other side is not running, so a reset
  // never shows the other side a pointer jump.
  always_ff @(posedge clk) begin
    low <= next[0];
    if (clearing) begin
      pointer   <= '0;
      gray_code <= '0;
    end else begin
      pointer   <= pointer_next;
      gray_code <= gray_next;
    end
  end

  // Full is registered and so sees a freed word one cycle late, which only
  // delays a write. Outside RUN it is not used and is not cleared.
  always_ff @(posedge clk)
    full <= gray_next == {~other_gray[10:9], other_gray[8:0]};

  assign state = {high, low, pointer, synced, full};
  assign gray  = gray_code;

endmodule

// ---------------------------------------------------------------------------
// Read side copy
// ---------------------------------------------------------------------------

(* keep_hierarchy *)
module hsi_in_fifo_read_copy (
  input  logic             clk,
  input  logic             rst,
  input  logic [2:0][12:0] copies,
  input  logic [1:0]       other_state,
  input  logic             pop,
  output logic             running,
  output logic [12:0]      state,
  output logic [10:0]      gray
);

  localparam logic [1:0] HOLD  = 2'b00;
  localparam logic [1:0] CLEAR = 2'b01;
  localparam logic [1:0] RUN   = 2'b10;

  logic [12:0] voted;
  logic [1:0]  state_voted;
  logic [10:0] pointer_voted;
  logic [1:0]  next;
  logic        clearing;
  logic [10:0] pointer_next;

  hsi_vote #(.WIDTH (13)) vote (.a (copies[0]), .b (copies[1]), .c (copies[2]), .y (voted));

  assign {state_voted, pointer_voted} = voted;

  hsi_in_fifo_step step (.state (state_voted), .other (other_state), .own_reset (rst), .next);

  assign running      = next == RUN;
  assign clearing     = state_voted == HOLD && next == CLEAR;
  assign pointer_next = pointer_voted + 11'(pop);

  // Flops without a reset start from their configuration value of zero
  // verilator lint_off PROCASSINIT
  logic        high;
  logic        low = 1'b0;
  logic [10:0] pointer = '0;
  logic [10:0] gray_code = '0;
  // verilator lint_on PROCASSINIT

  always_ff @(posedge clk or posedge rst)
    if (rst)
      high <= 1'b0;
    else
      high <= next[1];

  always_ff @(posedge clk) begin
    low <= next[0];
    if (clearing) begin
      pointer   <= '0;
      gray_code <= '0;
    end else begin
      pointer   <= pointer_next;
      gray_code <= pointer_next ^ (pointer_next >> 1);
    end
  end

  assign state = {high, low, pointer};
  assign gray  = gray_code;

endmodule

// ---------------------------------------------------------------------------
// Walk copy
// ---------------------------------------------------------------------------

// The walk address is held as its offset from the read pointer, which
// falls by one at every pop so that the address stays put. The occupancy
// and the pop test then need no subtraction.
// A single-bit error is written back only into the occupied window seen
// from this side, which the write side never touches. The window is taken
// from the write pointer seen before the walk read, so every word in it was
// written before it was read. A word outside it is marked cancelled at the
// read. A pop or a repair of the address before the write-back cycle
// cancels it. A pop in that cycle is harmless, because the write side sees
// the freed address only after the pointer crossing. The write-back is
// encoded at the write port, so ENCODE does no work. It is kept to leave
// the step length alone.
(* keep_hierarchy *)
module hsi_in_fifo_walk_copy (
  input  logic             clk,
  input  logic             rst,
  input  logic [2:0][16:0] copies,
  input  logic             slot,
  input  logic             running,
  input  logic             pop,
  input  logic             repair,
  input  logic [10:0]      level,
  input  logic             single,
  output logic             scrub_read,
  output logic             scrub_write,
  output logic             done,
  output logic [16:0]      state
);

  localparam int IDLE   = 0;
  localparam int FETCH  = 1;
  localparam int CHECK  = 2;
  localparam int ENCODE = 3;
  localparam int WRITE  = 4;

  localparam logic [4:0] AT_IDLE = 5'(1 << IDLE);

  logic [16:0] voted;
  logic [4:0]  step_voted;
  logic [9:0]  offset_voted;
  logic        cancel_voted;
  logic        fix_voted;

  hsi_vote #(.WIDTH (17)) vote (.a (copies[0]), .b (copies[1]), .c (copies[2]), .y (voted));

  assign {step_voted, offset_voted, cancel_voted, fix_voted} = voted;

  // Any step code that is not one-hot is taken as idle
  logic       legal;
  logic       hit;
  logic       advance;
  logic       refused;
  logic [9:0] offset_change;

  always_comb
    case (step_voted)
      5'b00001, 5'b00010, 5'b00100, 5'b01000, 5'b10000: legal = 1'b1;
      default:                                          legal = 1'b0;
    endcase

  assign hit     = (pop || repair) && offset_voted == '0;
  assign refused = cancel_voted || !fix_voted;

  assign scrub_read  = legal && slot && step_voted[IDLE];
  assign scrub_write = legal && slot && step_voted[WRITE] && !refused;
  assign done        = legal && ((step_voted[ENCODE] && !fix_voted)
                                 || (step_voted[WRITE] && refused)
                                 || scrub_write);
  assign advance     = running && done;

  // plus one for a finished step, minus one for a pop
  assign offset_change = {{9{pop && !advance}}, pop ^ advance};

  logic [4:0] step;
  logic [9:0] offset;
  logic       cancel;
  logic       fix;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      step   <= AT_IDLE;
      offset <= '0;
    end else begin
      offset <= offset_voted + offset_change;
      if (!running || !legal || done)
        step <= AT_IDLE;
      else begin
        step <= step_voted;
        case (1'b1)
          step_voted[IDLE]:   if (scrub_read) step <= 5'(1 << FETCH);
          step_voted[FETCH]:  step <= 5'(1 << CHECK);
          step_voted[CHECK]:  step <= 5'(1 << ENCODE);
          step_voted[ENCODE]: step <= 5'(1 << WRITE);
          default:            ;
        endcase
      end
    end

  // The fix flag is set only by the check of this address
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      cancel <= 1'b0;
      fix    <= 1'b0;
    end else begin
      cancel <= cancel_voted || hit;
      fix    <= fix_voted;
      if (scrub_read)
        cancel <= hit || 11'(offset_voted) >= level;
      if (!legal || step_voted[IDLE])
        fix <= 1'b0;
      else if (step_voted[CHECK])
        fix <= single && !cancel_voted;
    end

  assign state = {step, offset, cancel, fix};

endmodule
