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
  // after its pointer moves. The read side counts from the committed
  // pointer to avoid reading an address in the cycle it is written.

  logic [9:0] write_pointer;
  logic [9:0] committed_pointer;
  logic [9:0] read_pointer;
  logic [9:0] readable;
  logic       read_issue;

  // Adding 512 modulo 1024 flips bit 9, so the free count takes a single
  // subtraction and full is a compare.
  assign readable = committed_pointer - read_pointer;
  assign full     = (write_pointer ^ read_pointer) == 10'h200;
  assign free     = (read_pointer ^ 10'h200) - write_pointer;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      write_pointer     <= '0;
      committed_pointer <= '0;
      read_pointer      <= '0;
    end else begin
      committed_pointer <= write_pointer;
      if (write && !full)
        write_pointer <= write_pointer + 1'b1;
      if (read_issue)
        read_pointer <= read_pointer + 1'b1;
    end
  end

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
  logic        store;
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

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      store <= 1'b0;
    else
      store <= write && !full;
  end

  always_ff @(posedge clk) begin
    store_address <= write_pointer[8:0];
    store_data    <= write_data;
  end

  // Scrubber ports
  logic        scrub_read;
  logic        scrub_write;
  logic [8:0]  scrub_address;
  logic        scrub_issued;

  // The write select is the registered store, and the read select is the
  // read issue that already drives the read enable.
  logic        memory_write;
  logic [8:0]  memory_write_address;
  logic [71:0] memory_write_word;
  logic [8:0]  memory_read_address;

  assign memory_write         = store || scrub_write;
  assign memory_write_address = store ? store_address : scrub_address;
  assign memory_write_word    = encoded;
  assign memory_read_address  = read_issue ? read_pointer[8:0] : scrub_address;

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
  assign read_issue = readable != '0 && (!ram_valid || raw_load);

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
  // one cycle later. A read issue of the word in the write-back cycle takes
  // the old word, which is counted on its way out instead. A walk count that
  // meets an output correction waits a cycle.
  logic repair_count;
  logic repair_waiting;
  logic repair_single;

  assign repair_single = (repair_count && !scrub_issued) || repair_waiting;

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

  // The walk reads in cycles without a read issue, and uses the encoder and
  // writes back in cycles without a store. Only a word between the read
  // pointer and the committed pointer is written back, and a store to its
  // address or its read issue before the write-back cycle cancels it. A read
  // issue in the write-back cycle itself is harmless, because both versions
  // decode to the same data. The occupied test is taken in every idle cycle,
  // so its last value is the one of the read cycle.

  localparam logic [2:0] SCRUB_IDLE     = 3'd0;
  localparam logic [2:0] SCRUB_FETCH    = 3'd1;
  localparam logic [2:0] SCRUB_ENCODE   = 3'd2;
  localparam logic [2:0] SCRUB_SYNDROME = 3'd3;
  localparam logic [2:0] SCRUB_CHECK    = 3'd4;
  localparam logic [2:0] SCRUB_SEEK     = 3'd5;
  localparam logic [2:0] SCRUB_WRITE    = 3'd6;

  logic [2:0]  scrub_step;
  logic        scrub_occupied;
  logic        scrub_cancel;
  logic        scrub_hit;
  logic        scrub_fix;
  logic        scrub_done;
  logic        scrub_single;
  logic        scrub_data_error;
  logic [7:0]  scrub_recheck;
  logic [6:0]  scrub_syndrome;
  logic        scrub_odd;
  logic [6:0]  scrub_position;
  logic        scrub_skip;

  // Walk and write-back events, observed only by testbenches
  /* verilator lint_off UNUSEDSIGNAL */
  logic        scrub_pass;
  logic        scrub_corrected;
  /* verilator lint_on UNUSEDSIGNAL */

  // A read issue of the address is seen a cycle late, to keep the read
  // issue off the walk's control. It still blocks the write-back in the
  // following cycle, before the freed address can be stored again.
  always_ff @(posedge clk)
    scrub_issued <= read_issue && read_pointer[8:0] == scrub_address;

  assign scrub_read  = scrub_step == SCRUB_IDLE && !read_issue;
  assign scrub_hit   = (store && store_address == scrub_address) || scrub_issued;
  assign scrub_write = scrub_step == SCRUB_WRITE && !store && !scrub_cancel && !scrub_issued;
  assign scrub_fix   = scrub_single && scrub_occupied && !scrub_cancel;
  assign scrub_done  = (scrub_step == SCRUB_CHECK && !scrub_fix)
                       || (scrub_step == SCRUB_WRITE && scrub_cancel)
                       || scrub_write;

  // The check bits are recomputed by the write encoder and the syndrome is
  // formed in register stages. A data bit in error is then found by walking
  // a single one up a shift register, one codeword position per cycle, and
  // the write-back flips it on its way into the encoder. This trades up to
  // 70 cycles in a step with a write-back for a 64-way syndrome decoder.
  assign scrub_single     = scrub_odd && 32'(scrub_syndrome) <= 71;
  assign scrub_data_error = (scrub_syndrome & (scrub_syndrome - 7'd1)) != '0;
  assign scrub_skip       = ((scrub_position + 7'd1) & scrub_position) == '0;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      scrub_step      <= SCRUB_IDLE;
      scrub_address   <= '0;
      scrub_pass      <= 1'b0;
      scrub_corrected <= 1'b0;
    end else begin
      scrub_pass      <= 1'b0;
      scrub_corrected <= scrub_write;
      if (scrub_done) begin
        scrub_step    <= SCRUB_IDLE;
        scrub_address <= scrub_address + 1'b1;
        scrub_pass    <= scrub_address == '1;
      end else begin
        case (scrub_step)
          SCRUB_IDLE:     if (scrub_read) scrub_step <= SCRUB_FETCH;
          SCRUB_FETCH:    scrub_step <= SCRUB_ENCODE;
          SCRUB_ENCODE:   if (!store) scrub_step <= SCRUB_SYNDROME;
          SCRUB_SYNDROME: scrub_step <= SCRUB_CHECK;
          SCRUB_CHECK:    scrub_step <= scrub_data_error ? SCRUB_SEEK : SCRUB_WRITE;
          SCRUB_SEEK:     if (scrub_position == scrub_syndrome) scrub_step <= SCRUB_WRITE;
          default:        ;
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (scrub_step == SCRUB_IDLE) begin
      scrub_occupied <= 10'(scrub_address - read_pointer[8:0]) < readable;
      scrub_cancel   <= store && store_address == scrub_address;
    end else if (scrub_hit) begin
      scrub_cancel   <= 1'b1;
    end
    if (scrub_step == SCRUB_FETCH)
      scrub_raw <= memory_q;
    if (scrub_step == SCRUB_ENCODE && !store)
      scrub_recheck <= encoded[71:64];
    if (scrub_step == SCRUB_SYNDROME) begin
      scrub_syndrome <= scrub_raw[70:64] ^ scrub_recheck[6:0];
      scrub_odd      <= ^{scrub_raw[71:64], scrub_recheck};
    end
  end

  // Position 3 holds data bit 0, and positions 4, 8, 16, 32 and 64 hold check
  // bits, so the one stays put when the position reaches one of them.
  always_ff @(posedge clk) begin
    if (scrub_step == SCRUB_IDLE) begin
      scrub_flip     <= '0;
      scrub_position <= 7'd3;
    end else if (scrub_step == SCRUB_CHECK) begin
      scrub_flip[0]  <= scrub_data_error;
    end else if (scrub_step == SCRUB_SEEK && scrub_position != scrub_syndrome) begin
      scrub_position <= scrub_position + 7'd1;
      if (!scrub_skip)
        scrub_flip <= {scrub_flip[62:0], 1'b0};
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (pop && !out_valid)
      $error("hsi_coder_fifo: pop while empty");
    if (store && read_issue && store_address == read_pointer[8:0])
      $error("hsi_coder_fifo: read and store collide");
  end
`endif

endmodule
