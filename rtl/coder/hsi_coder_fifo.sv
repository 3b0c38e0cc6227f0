// ---------------------------------------------------------------------------
// hsi_coder_fifo.sv
// Output FIFO, 512 x 72 with SECDED
// ---------------------------------------------------------------------------

module hsi_coder_fifo (
  input  logic        clk,
  input  logic        rst,

  input  logic        write,
  input  logic [63:0] write_data,
  output logic        full,
  output logic [9:0]  free,

  input  logic        pop,
  output logic        out_valid,
  output logic [63:0] out_data,
  output logic        ecc_single,
  output logic        ecc_double
);

  // ---------------------------------------------------------------------------
  // Pointers
  // ---------------------------------------------------------------------------

  // The written word is registered before the RAM, so a word lands one cycle
  // after it is accepted. The copies hold the read pointer, the count of
  // committed words behind it and the store flag. The read side sees only
  // committed words, to avoid reading an address in the cycle it is written.

  logic [8:0] read_pointer;
  logic [9:0] readable;
  logic [8:0] write_pointer;
  logic       read_issue;
  logic       read_room;
  logic       store;

  // Three copies, each advancing its own vote. The store flag is kept with
  // them because a lost store leaves a stale word behind a counted one.
  logic [2:0][19:0] pointer_copies;
  logic [19:0]      pointer_voted;

  hsi_coder_fifo_pointer_copy pointer_0 (
    .clk, .rst, .copies (pointer_copies), .write, .read_room, .state (pointer_copies[0])
  );
  hsi_coder_fifo_pointer_copy pointer_1 (
    .clk, .rst, .copies (pointer_copies), .write, .read_room, .state (pointer_copies[1])
  );
  hsi_coder_fifo_pointer_copy pointer_2 (
    .clk, .rst, .copies (pointer_copies), .write, .read_room, .state (pointer_copies[2])
  );

  hsi_vote #(.WIDTH (20)) pointer_vote (
    .a (pointer_copies[0]), .b (pointer_copies[1]), .c (pointer_copies[2]), .y (pointer_voted)
  );

  assign {store, readable, read_pointer} = pointer_voted;

  // The count and the store flag together never exceed 512, so full is a
  // compare with constants, and free is 512 - readable - store written as an
  // increment of the complement.
  assign write_pointer = read_pointer + readable[8:0] + 9'(store);
  assign full          = readable[9] || (readable[8:0] == '1 && store);
  assign free          = {readable[9], ~readable[8:0]} + 10'(!store);

  // ---------------------------------------------------------------------------
  // Memory
  // ---------------------------------------------------------------------------

  // A read never meets the store to its address in one cycle, because the
  // read side counts words from the committed pointer. The check is off so
  // that synthesis adds no collision bypass.

  (* no_rw_check *)
  logic [71:0] memory [512];
  logic [71:0] encoded;
  logic [71:0] memory_q;
  logic [8:0]  store_address;
  logic [63:0] store_data;
  logic [71:0] scrub_raw;
  logic [63:0] scrub_flip;

  // The word is encoded after its register, so the walk can use the encoder
  // in every cycle without a store.
  hsi_secded_enc #(.DATA(64)) encoder (
    .data (store ? store_data : scrub_raw[63:0] ^ scrub_flip),
    .word (encoded)
  );

  always_ff @(posedge clk) begin
    store_address <= write_pointer;
    store_data    <= write_data;
  end

  // Scrubber ports
  logic        scrub_read;
  logic        scrub_write;
  logic [8:0]  scrub_address;

  // The write select is the registered store, and the read select is the
  // read issue that already drives the read enable.
  logic        memory_write;
  logic [8:0]  memory_write_address;
  logic [71:0] memory_write_word;
  logic [8:0]  memory_read_address;

  assign memory_write         = store || scrub_write;
  assign memory_write_address = store ? store_address : scrub_address;
  assign memory_write_word    = encoded;
  assign memory_read_address  = read_issue ? read_pointer : scrub_address;

  always_ff @(posedge clk) begin
    if (memory_write)
      memory[memory_write_address] <= memory_write_word;
    if (read_issue || scrub_read)
      memory_q <= memory[memory_read_address];
  end

  // ---------------------------------------------------------------------------
  // Read pipeline: RAM output, raw register, two-word output stage
  // ---------------------------------------------------------------------------

  // Each stage advances when the next one is empty or advancing, and the raw
  // word enters the output stage while its spare entry is empty. The pop then
  // moves only the output stage, and every load behind it comes from
  // registered state, so a late pop never reaches the RAM address. The RAM
  // output holds its word while the raw register is blocked. A stalled reader
  // keeps four words outside the RAM, and free counts them as free.

  logic        ram_valid;
  logic        ram_held;
  logic [71:0] held_word;
  logic        raw_valid;
  logic [71:0] raw_word;
  logic        raw_load;
  logic [63:0] corrected;
  logic        corrected_single;
  logic        corrected_double;

  logic        out_push;
  logic        out_load;
  logic        spare_valid;
  logic [63:0] spare_data;
  logic        spare_single;
  logic        spare_double;
  logic [63:0] next_data;
  logic        next_single;
  logic        next_double;

  assign out_push   = raw_valid && !spare_valid;
  assign raw_load   = ram_valid && (!raw_valid || out_push);
  assign read_room  = !ram_valid || raw_load;
  assign read_issue = readable != '0 && read_room;

  hsi_secded_dec #(.DATA(64)) decoder (
    .word   (raw_word),
    .data   (corrected),
    .single (corrected_single),
    .double (corrected_double)
  );

  // Head word and its spare
  assign out_load    = spare_valid ? pop : out_push && (!out_valid || pop);
  assign next_data   = spare_valid ? spare_data   : corrected;
  assign next_single = spare_valid ? spare_single : corrected_single;
  assign next_double = spare_valid ? spare_double : corrected_double;

  // A walk write-back repairs a live word, so it counts as a corrected error
  // one cycle later. A walk count that meets an output correction waits a
  // cycle.
  logic repair_count;
  logic repair_waiting;
  logic repair_single;

  assign repair_single = repair_count || repair_waiting;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      ram_valid      <= 1'b0;
      raw_valid      <= 1'b0;
      out_valid      <= 1'b0;
      spare_valid    <= 1'b0;
      ecc_single     <= 1'b0;
      ecc_double     <= 1'b0;
      repair_count   <= 1'b0;
      repair_waiting <= 1'b0;
    end else begin
      ram_valid      <= read_issue || (ram_valid && !raw_load);
      raw_valid      <= raw_load || (raw_valid && !out_push);
      out_valid      <= spare_valid || out_push || (out_valid && !pop);
      spare_valid    <= spare_valid ? !pop : out_push && out_valid && !pop;
      ecc_single     <= (out_load && next_single) || repair_single;
      ecc_double     <= out_load && next_double;
      repair_count   <= scrub_write;
      repair_waiting <= repair_single && out_load && next_single;
    end
  end

  always_ff @(posedge clk) begin
    if (raw_load)
      raw_word <= ram_held ? held_word : memory_q;
    if (out_push) begin
      spare_data   <= corrected;
      spare_single <= corrected_single;
      spare_double <= corrected_double;
    end
    if (out_load)
      out_data <= next_data;
  end

  // A scrub read while the RAM output waits for the raw register first moves
  // the waiting word aside, so a stalled reader never blocks the walk.
  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      ram_held <= 1'b0;
    else if (raw_load)
      ram_held <= 1'b0;
    else if (scrub_read && ram_valid)
      ram_held <= 1'b1;
  end

  always_ff @(posedge clk)
    if (scrub_read && ram_valid && !raw_load && !ram_held)
      held_word <= memory_q;

  // ---------------------------------------------------------------------------
  // Scrubber
  // ---------------------------------------------------------------------------

  // Step, offset and fix flag live in three copies
  // (hsi_coder_fifo_walk_copy). The RAM port takes the vote of their
  // requests, and the datapath below follows the vote of their state.

  localparam int IDLE     = 0;
  localparam int FETCH    = 1;
  localparam int ENCODE   = 2;
  localparam int SYNDROME = 3;
  localparam int CHECK    = 4;
  localparam int SEEK     = 5;

  logic [2:0][16:0] walk_copies;
  logic [16:0]      walk_voted;
  logic [2:0]       walk_read;
  logic [2:0]       walk_write;
  logic [2:0]       walk_done;
  logic             walk_stepped;
  logic [6:0]       scrub_step;
  logic [8:0]       scrub_offset;
  logic             scrub_single;
  logic             scrub_data_error;
  logic             scrub_found;
  logic [7:0]       scrub_recheck;
  logic [6:0]       scrub_syndrome;
  logic             scrub_odd;
  logic [6:0]       scrub_position;
  logic             scrub_skip;
  /* verilator lint_off UNUSEDSIGNAL */
  logic             scrub_fix;
  /* verilator lint_on UNUSEDSIGNAL */

  // Walk and write-back events, observed only by testbenches
  /* verilator lint_off UNUSEDSIGNAL */
  logic             scrub_pass;
  logic             scrub_corrected;
  /* verilator lint_on UNUSEDSIGNAL */

  hsi_coder_fifo_walk_copy walk_0 (
    .clk, .rst, .copies (walk_copies), .read_issue, .readable, .store,
    .single (scrub_single), .data_error (scrub_data_error), .found (scrub_found),
    .scrub_read (walk_read[0]), .scrub_write (walk_write[0]), .done (walk_done[0]),
    .state (walk_copies[0])
  );
  hsi_coder_fifo_walk_copy walk_1 (
    .clk, .rst, .copies (walk_copies), .read_issue, .readable, .store,
    .single (scrub_single), .data_error (scrub_data_error), .found (scrub_found),
    .scrub_read (walk_read[1]), .scrub_write (walk_write[1]), .done (walk_done[1]),
    .state (walk_copies[1])
  );
  hsi_coder_fifo_walk_copy walk_2 (
    .clk, .rst, .copies (walk_copies), .read_issue, .readable, .store,
    .single (scrub_single), .data_error (scrub_data_error), .found (scrub_found),
    .scrub_read (walk_read[2]), .scrub_write (walk_write[2]), .done (walk_done[2]),
    .state (walk_copies[2])
  );

  // Port requests
  hsi_vote #(.WIDTH (3)) walk_request_vote (
    .a ({walk_read[0], walk_write[0], walk_done[0]}),
    .b ({walk_read[1], walk_write[1], walk_done[1]}),
    .c ({walk_read[2], walk_write[2], walk_done[2]}),
    .y ({scrub_read, scrub_write, walk_stepped})
  );

  // Datapath control. The copies hold the walk address as an offset from the
  // read pointer, and the RAM address is formed here once.
  hsi_vote #(.WIDTH (17)) walk_state_vote (
    .a (walk_copies[0]), .b (walk_copies[1]), .c (walk_copies[2]), .y (walk_voted)
  );

  assign {scrub_step, scrub_offset, scrub_fix} = walk_voted;
  assign scrub_address = read_pointer + scrub_offset;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      scrub_pass      <= 1'b0;
      scrub_corrected <= 1'b0;
    end else begin
      scrub_pass      <= walk_stepped && scrub_address == '1;
      scrub_corrected <= scrub_write;
    end
  end

  // The check bits are recomputed by the write encoder and the syndrome is
  // formed in register stages. A data bit in error is then found by walking
  // a single one up a shift register, one codeword position per cycle, and
  // the write-back flips it on its way into the encoder. This trades up to
  // 70 cycles in a step with a write-back for a 64-way syndrome decoder.
  assign scrub_single     = scrub_odd && 32'(scrub_syndrome) <= 71;
  assign scrub_data_error = (scrub_syndrome & (scrub_syndrome - 7'd1)) != '0;
  assign scrub_found      = scrub_position == scrub_syndrome;
  assign scrub_skip       = ((scrub_position + 7'd1) & scrub_position) == '0;

  always_ff @(posedge clk) begin
    if (scrub_step[FETCH])
      scrub_raw <= memory_q;
    if (scrub_step[ENCODE] && !store)
      scrub_recheck <= encoded[71:64];
    if (scrub_step[SYNDROME]) begin
      scrub_syndrome <= scrub_raw[70:64] ^ scrub_recheck[6:0];
      scrub_odd      <= ^{scrub_raw[71:64], scrub_recheck};
    end
  end

  // Position 3 holds data bit 0, and positions 4, 8, 16, 32 and 64 hold check
  // bits, so the one stays put when the position reaches one of them.
  always_ff @(posedge clk) begin
    if (scrub_step[IDLE]) begin
      scrub_flip     <= '0;
      scrub_position <= 7'd3;
    end else if (scrub_step[CHECK]) begin
      scrub_flip[0]  <= scrub_data_error;
    end else if (scrub_step[SEEK] && !scrub_found) begin
      scrub_position <= scrub_position + 7'd1;
      if (!scrub_skip)
        scrub_flip <= {scrub_flip[62:0], 1'b0};
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (pop && !out_valid)
      $error("hsi_coder_fifo: pop while empty");
    if (store && read_issue && store_address == read_pointer)
      $error("hsi_coder_fifo: read and store collide");
    if (scrub_write && read_issue && scrub_address == read_pointer)
      $error("hsi_coder_fifo: read and write-back collide");
  end
`endif

endmodule

// ---------------------------------------------------------------------------
// Pointer copy
// ---------------------------------------------------------------------------

(* keep_hierarchy *)
module hsi_coder_fifo_pointer_copy (
  input  logic             clk,
  input  logic             rst,
  input  logic [2:0][19:0] copies,
  input  logic             write,
  input  logic             read_room,
  output logic [19:0]      state
);

  logic [19:0] voted;
  logic        store_voted;
  logic [9:0]  count_voted;
  logic [8:0]  read_voted;
  logic        accept;
  logic        read_issue;
  logic        grow;
  logic        shrink;

  hsi_vote #(.WIDTH (20)) vote (.a (copies[0]), .b (copies[1]), .c (copies[2]), .y (voted));

  assign {store_voted, count_voted, read_voted} = voted;

  // Full when the count and the word in flight make 512
  assign accept     = write && !count_voted[9] && !(count_voted[8:0] == '1 && store_voted);
  assign read_issue = count_voted != '0 && read_room;

  // Both moves in one adder, the decrement as an all-ones operand
  assign grow   = store_voted && !read_issue;
  assign shrink = read_issue && !store_voted;

  logic       store;
  logic [9:0] count;
  logic [8:0] read_pointer;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      store        <= 1'b0;
      count        <= '0;
      read_pointer <= '0;
    end else begin
      store        <= accept;
      count        <= count_voted + {{9{shrink}}, grow || shrink};
      read_pointer <= read_voted + 9'(read_issue);
    end

  assign state = {store, count, read_pointer};

endmodule

// ---------------------------------------------------------------------------
// Walk copy
// ---------------------------------------------------------------------------

// The walk address is held as an offset from the read pointer, which falls
// by one with every read issue, so that the occupancy is a single compare
// with the committed count. The walk reads in cycles without a read issue,
// and writes back in cycles without a store or a read issue. The fix flag is
// set in the read cycle of an occupied word, cleared in any later cycle in
// which the word is no longer occupied, and kept by the check only for a
// single error. A store to the word always clears it first, because the
// word must be read and freed before it can be stored again.
(* keep_hierarchy *)
module hsi_coder_fifo_walk_copy (
  input  logic             clk,
  input  logic             rst,
  input  logic [2:0][16:0] copies,
  input  logic             read_issue,
  input  logic [9:0]       readable,
  input  logic             store,
  input  logic             single,
  input  logic             data_error,
  input  logic             found,
  output logic             scrub_read,
  output logic             scrub_write,
  output logic             done,
  output logic [16:0]      state
);

  localparam int IDLE     = 0;
  localparam int FETCH    = 1;
  localparam int ENCODE   = 2;
  localparam int SYNDROME = 3;
  localparam int CHECK    = 4;
  localparam int SEEK     = 5;
  localparam int WRITE    = 6;

  localparam logic [6:0] AT_IDLE = 7'(1 << IDLE);

  logic [16:0] voted;
  logic [6:0]  step_voted;
  logic [8:0]  offset_voted;
  logic        fix_voted;

  hsi_vote #(.WIDTH (17)) vote (.a (copies[0]), .b (copies[1]), .c (copies[2]), .y (voted));

  assign {step_voted, offset_voted, fix_voted} = voted;

  // Any step code that is not one-hot is taken as idle
  logic legal;
  logic seen;
  logic twice;

  always_comb begin
    seen  = 1'b0;
    twice = 1'b0;
    for (int i = 0; i < 7; i++) begin
      twice = twice || (seen && step_voted[i]);
      seen  = seen || step_voted[i];
    end
    legal = seen && !twice;
  end

  logic occupied;
  logic keep;

  assign occupied    = {1'b0, offset_voted} < readable;
  assign keep        = fix_voted && occupied;
  assign scrub_read  = legal && step_voted[IDLE] && !read_issue;
  assign scrub_write = legal && step_voted[WRITE] && keep && !store && !read_issue;
  assign done        = legal && ((step_voted[CHECK] && !(keep && single))
                                 || (step_voted[WRITE] && !keep)
                                 || scrub_write);

  logic [6:0] step;
  logic [8:0] offset;
  logic       fix;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      step <= AT_IDLE;
    end else if (!legal || done) begin
      step <= AT_IDLE;
    end else begin
      step <= step_voted;
      case (1'b1)
        step_voted[IDLE]:     if (scrub_read) step <= 7'(1 << FETCH);
        step_voted[FETCH]:    step <= 7'(1 << ENCODE);
        step_voted[ENCODE]:   if (!store) step <= 7'(1 << SYNDROME);
        step_voted[SYNDROME]: step <= 7'(1 << CHECK);
        step_voted[CHECK]:    step <= data_error ? 7'(1 << SEEK) : 7'(1 << WRITE);
        step_voted[SEEK]:     if (found) step <= 7'(1 << WRITE);
        default:              ;
      endcase
    end

  // The offset keeps the address while the read pointer moves, and a step
  // that ends moves it to the next address.
  always_ff @(posedge clk or posedge rst)
    if (rst)
      offset <= '0;
    else
      offset <= offset_voted + {{8{read_issue && !done}}, read_issue ^ done};

  always_ff @(posedge clk or posedge rst)
    if (rst)
      fix <= 1'b0;
    else if (!legal || step_voted[IDLE])
      fix <= occupied;
    else if (step_voted[CHECK])
      fix <= keep && single;
    else
      fix <= keep;

  assign state = {step, offset, fix};

endmodule
