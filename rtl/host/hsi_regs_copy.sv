// ---------------------------------------------------------------------------
// hsi_regs_copy.sv
// One copy of the register file and band table
// ---------------------------------------------------------------------------

(* keep_hierarchy *)
module hsi_regs_copy #(
  parameter int NBANDS    = 160,
  parameter int SEG_LINES = 64
) (
  input  logic                        clk,
  input  logic                        por,
  input  logic                        rst,
  input  hsi_host_pkg::regs_t [2:0]   copies,
  output hsi_host_pkg::regs_t         state,

  input  logic                        command_toggle,
  input  logic                        command_tag,
  input  logic                        command_write,
  input  hsi_host_pkg::command_t      command_select,
  input  logic [7:0]                  command_band,
  input  logic [31:0]                 command_data,
  output logic                        event_seen,
  input  logic [2:0]                  events,

  input  logic [31:0]                 time_stamp_high,

  input  logic [7:0]                  seg_request,
  input  logic [8*26-1:0]             seg_frame,
  input  logic [7:0]                  segment_sent,
  input  logic [7:0]                  lane_faulted,
  input  logic [7:0]                  fault_set,
  input  logic [7:0]                  ecc_corrected,

  output logic [hsi_host_pkg::TABLE_WORD-1:0]        word_a,
  output logic [hsi_host_pkg::TABLE_WORD-1:0]        word_b,
  input  logic [2:0][hsi_host_pkg::TABLE_WORD-1:0]   words_a,
  input  logic [2:0][hsi_host_pkg::TABLE_WORD-1:0]   words_b
);

  import hsi_host_pkg::*;

  localparam logic [7:0] LAST_BAND = 8'(NBANDS - 1);
  localparam int         LINE_BITS = $clog2(SEG_LINES);

  regs_t                  v;
  regs_t                  n;
  logic                   event_voted;
  logic                   write;
  logic                   read;
  logic [7:0]             band;
  logic                   host_b_write;
  logic                   host_b_read;
  logic                   park_now;
  logic                   park_write;
  logic                   host_b;
  logic                   park_ready;
  logic                   writeback_ready;
  logic                   other_write;
  logic [8:0]             other_address;
  logic [7:0]             other_data;
  logic                   copy_write;
  logic                   writeback;
  logic                   b_write;
  logic [8:0]             b_address;
  logic [7:0]             b_data;
  logic [8:0]             a_address;
  logic [TABLE_WORD-1:0]  b_word;
  logic [TABLE_WORD-1:0]  word_a_raw;
  logic [TABLE_WORD-1:0]  word_b_raw;
  logic [TABLE_WORD-1:0]  voted_a;
  logic [TABLE_WORD-1:0]  voted_b;
  logic [7:0]             data_a;
  logic [7:0]             data_b;
  logic                   single_a;
  logic                   double_a;
  logic                   single_b;
  logic                   double_b;
  logic                   mismatch_b;
  logic                   request_valid;
  logic [25:0]            request_frame;
  logic                   frame_match;
  logic                   frame_step;
  logic [7:0][15:0]       segments_next;
  logic [7:0][7:0]        faults_next;
  logic [7:0][7:0]        corrected_next;
  logic [7:0]             faults_over;
  logic [7:0]             corrected_over;
  logic                   unused;

  // ------------------------------------------------------------------------
  // Own vote of the three copies
  // ------------------------------------------------------------------------

  hsi_vote #(.WIDTH($bits(regs_t))) state_vote (
    .a (copies[0]), .b (copies[1]), .c (copies[2]), .y (v)
  );

  hsi_vote #(.WIDTH(1)) event_vote (
    .a (events[0]), .b (events[1]), .c (events[2]), .y (event_voted)
  );

  hsi_vote #(.WIDTH(TABLE_WORD)) a_vote (
    .a (words_a[0]), .b (words_a[1]), .c (words_a[2]), .y (voted_a)
  );

  hsi_vote #(.WIDTH(TABLE_WORD)) b_vote (
    .a (words_b[0]), .b (words_b[1]), .c (words_b[2]), .y (voted_b)
  );

  // ------------------------------------------------------------------------
  // Command event
  // ------------------------------------------------------------------------

  // Held in reset with the core, so a command that arrives during a core
  // reset is never executed and its toggle is never echoed.
  hsi_toggle_rx command_rx (
    .clk         (clk),
    .rst         (rst),
    .toggle      (command_toggle),
    .event_pulse (event_seen)
  );

  // The held command is decoded once outside the copies, like the command
  // register itself. Only the event is voted here.
  assign write = event_voted && command_write;
  assign read  = event_voted && !command_write;
  assign band  = command_band;

  // ------------------------------------------------------------------------
  // Band table decode
  // ------------------------------------------------------------------------

  hsi_secded_dec #(.DATA(8)) a_decode (
    .word (voted_a), .data (data_a), .single (single_a), .double (double_a)
  );

  hsi_secded_dec #(.DATA(8)) b_decode (
    .word (voted_b), .data (data_b), .single (single_b), .double (double_b)
  );

  // A word that no copy can restore is left for the host to rewrite, so an
  // uncorrectable word never gets fresh check bits.
  assign mismatch_b = !double_b
                      && (single_b || (words_b[0] ^ words_b[1] | words_b[1] ^ words_b[2]) != '0);

  // ------------------------------------------------------------------------
  // Port B arbitration
  // ------------------------------------------------------------------------

  // Host access first, because a read must answer within the turnaround
  // byte. A preempted copy write is retried from the same band.
  assign host_b_write = write && command_select.band_valid && !v.copy_busy && !v.clear_busy;
  assign park_now     = write && command_select.band_valid && v.copy_busy;
  assign host_b_read  = read && command_select.band_access;
  assign host_b       = host_b_write || host_b_read;
  assign park_write   = park_ready && !host_b;
  assign copy_write   = v.copy_valid && !host_b;
  assign writeback    = writeback_ready && !host_b;

  // The requests behind the host are arbitrated without the command event,
  // which selects last, so that the event stays off the long path into the
  // table. A write-back never hits the word that port A reads in the same
  // cycle.
  assign park_ready      = v.park_valid && !v.copy_busy;
  assign writeback_ready = v.writeback_valid && !v.copy_valid && !park_ready && !v.clear_busy
                           && !v.copy_busy
                           && !(v.writeback_address[8] && v.writeback_address[7:0] == v.broadcast_band);

  always_comb begin
    other_write   = 1'b0;
    other_address = v.scrub_address;
    other_data    = '0;
    if (park_ready) begin
      other_write   = 1'b1;
      other_address = {1'b0, v.park_band};
      other_data    = {2'b00, v.park_limit};
    end else if (v.copy_valid) begin
      other_write   = 1'b1;
      other_address = {1'b1, v.table_band};
      other_data    = {2'b00, v.table_limit};
    end else if (writeback_ready) begin
      other_write   = 1'b1;
      other_address = v.writeback_address;
      other_data    = v.writeback_data;
    end
  end

  always_comb begin
    b_write   = other_write;
    b_address = other_address;
    b_data    = other_data;
    if (v.clear_busy) begin
      b_write   = 1'b1;
      b_address = v.scrub_address;
      b_data    = '0;
    end else if (host_b) begin
      b_write   = host_b_write;
      b_address = {1'b0, band};
      b_data    = {2'b00, command_data[5:0]};
    end
  end

  assign a_address = (v.copy_busy && v.copy_band < 9'(NBANDS)) ? {1'b0, v.copy_band[7:0]}
                                                                : {1'b1, v.broadcast_band};

  // ------------------------------------------------------------------------
  // Band table memory
  // ------------------------------------------------------------------------

  hsi_secded_enc #(.DATA(8)) b_encode (.data(b_data), .word(b_word));

  // Bank 0 holds the staging table, bank 1 the active one. Every word
  // starts at zero, which is the code word of a zero limit. Port B writes
  // the word that port A reads only during the clear and at the end of a
  // commit copy, when no lane is granted, so no collision logic is built.
  (* no_rw_check *)
  logic [TABLE_WORD-1:0] table_memory [0:511];

  initial
    for (int i = 0; i < 512; i++)
      table_memory[i] = '0;

  // Both read ports have an output register, so read data arrives two
  // cycles after the address.
  always_ff @(posedge clk) begin
    word_a_raw <= table_memory[a_address];
    word_a     <= word_a_raw;
  end

  always_ff @(posedge clk) begin
    if (b_write)
      table_memory[b_address] <= b_word;
    word_b_raw <= table_memory[b_address];
    word_b     <= word_b_raw;
  end

  // ------------------------------------------------------------------------
  // Segment request of the lane in turn
  // ------------------------------------------------------------------------

  // A lane just granted still holds its request for a cycle and is skipped.
  always_comb begin
    request_valid = 1'b0;
    request_frame = '0;
    for (int i = 0; i < 8; i++)
      if (v.grant_lane == 3'(i)) begin
        request_valid = seg_request[i] && !v.grant[i];
        request_frame = seg_frame[26*i +: 26];
      end
  end

  // Segments open at multiples of SEG_LINES, so the line bits of a frame
  // number are zero and are neither stored nor compared.
  assign frame_match = v.active_valid
                       && v.request_frame[25:LINE_BITS] == v.active_frame[25:LINE_BITS];
  assign frame_step  = v.request_valid && !v.clear_busy && !frame_match;

  // ------------------------------------------------------------------------
  // LANE_STATUS counters
  // ------------------------------------------------------------------------

  // The counters vote the three copies inside their carry chains. The
  // fault and correction counts wrap, and a flag set at the wrap makes
  // them read as 255 from then on.
  for (genvar i = 0; i < 8; i++) begin : lane_count
    hsi_vote_counter #(.WIDTH(16)) segments_count (
      .a      (copies[0].segments[16*i +: 16]),
      .b      (copies[1].segments[16*i +: 16]),
      .c      (copies[2].segments[16*i +: 16]),
      .clear  (1'b0),
      .enable (segment_sent[i]),
      .count  (segments_next[i]),
      .carry  ()
    );

    hsi_vote_counter #(.WIDTH(8)) faults_count (
      .a      (copies[0].faults[8*i +: 8]),
      .b      (copies[1].faults[8*i +: 8]),
      .c      (copies[2].faults[8*i +: 8]),
      .clear  (1'b0),
      .enable (lane_faulted[i]),
      .count  (faults_next[i]),
      .carry  (faults_over[i])
    );

    hsi_vote_counter #(.WIDTH(8)) corrected_count (
      .a      (copies[0].corrected[8*i +: 8]),
      .b      (copies[1].corrected[8*i +: 8]),
      .c      (copies[2].corrected[8*i +: 8]),
      .clear  (1'b0),
      .enable (ecc_corrected[i]),
      .count  (corrected_next[i]),
      .carry  (corrected_over[i])
    );
  end

  // ------------------------------------------------------------------------
  // Next state from the own vote
  // ------------------------------------------------------------------------

  always_comb begin
    n = v;

    // port A: commit copy or broadcast
    n.a_valid = 1'b1;
    n.a_band  = a_address[7:0];
    n.a_copy  = !a_address[8];
    if (!a_address[8])
      n.copy_band = v.copy_band + 9'd1;
    else
      n.broadcast_band = (v.broadcast_band == LAST_BAND) ? 8'd0 : v.broadcast_band + 8'd1;

    n.a2_valid = v.a_valid;
    n.a2_copy  = v.a_copy;
    n.a2_band  = v.a_band;

    // The band and limit of a copy write are those of the broadcast
    // register, which holds them while copy_valid is set.
    n.copy_valid = 1'b0;
    if (v.a2_valid) begin
      n.table_band  = v.a2_band;
      n.table_limit = data_a[5:0];
      n.copy_valid  = v.a2_copy;
    end

    // A preempted copy write restarts the copy at its band and drops the
    // two reads behind it.
    if (v.copy_valid) begin
      if (!copy_write) begin
        n.copy_band  = {1'b0, v.table_band};
        n.copy_valid = 1'b0;
        n.a_valid    = 1'b0;
        n.a2_valid   = 1'b0;
      end else if (v.table_band == LAST_BAND) begin
        n.copy_busy  = 1'b0;
      end
    end

    // segment grant: one lane per cycle is sampled in turn and decided in
    // the next cycle, and a lane that must wait is seen again 8 cycles later
    n.grant         = '0;
    n.grant_lane    = v.grant_lane + 3'd1;
    n.request_valid = request_valid;
    n.request_lane  = v.grant_lane;
    n.request_frame = {request_frame[25:LINE_BITS], LINE_BITS'(0)};
    n.active_frame[LINE_BITS-1:0] = '0;
    if (v.request_valid && !v.clear_busy && frame_match && !v.copy_busy)
      n.grant = 8'd1 << v.request_lane;

    // settings of the segment that the next frame number opens
    if (frame_step) begin
      n.active_valid = 1'b1;
      n.mode_active  = v.mode_staging;
      n.size_active  = v.size_staging;
      n.active_frame[25:LINE_BITS] = v.request_frame[25:LINE_BITS];
      if (v.commit_pending) begin
        n.commit_pending = 1'b0;
        n.copy_busy      = 1'b1;
        n.copy_band      = '0;
      end
    end

    // parked host write
    if (park_write || (host_b_write && v.park_band == band))
      n.park_valid = 1'b0;
    if (park_now) begin
      n.park_valid = 1'b1;
      n.park_band  = band;
      n.park_limit = command_data[5:0];
    end

    // port B: clear, scrub and write-back
    n.b_scrub   = 1'b0;
    n.b_address = b_address;
    if (v.clear_busy) begin
      n.scrub_address = v.scrub_address + 9'd1;
      if (v.scrub_address == 9'h1FF)
        n.clear_busy = 1'b0;
    end else if (!b_write && !host_b_read) begin
      n.b_scrub = 1'b1;
      if (v.scrub_address[7:0] == LAST_BAND)
        n.scrub_address = {!v.scrub_address[8], 8'h00};
      else
        n.scrub_address = v.scrub_address + 9'd1;
    end

    // Any port B write while a scrub read is in flight cancels its
    // write-back, which is simpler than matching the address.
    n.b2_scrub   = v.b_scrub && !b_write;
    n.b2_address = v.b_address;

    n.writeback_valid = 1'b0;
    if (v.b2_scrub && mismatch_b && !b_write) begin
      n.writeback_valid   = 1'b1;
      n.writeback_address = v.b2_address;
      n.writeback_data    = data_b;
    end

    // host commands
    n.done_pending  = v.read_pending2;
    n.read_pending  = read;
    n.read_pending2 = v.read_pending;
    if (v.done_pending || write)
      n.done_tag = command_tag;

    if (v.read_pending2 && command_select.time_lo)
      n.time_high = time_stamp_high;

    // register writes
    if (write && command_select.camera_mode)
      n.mode_staging = command_data[7:0];
    if (write && command_select.size_limit)
      n.size_staging = command_data[23:0];
    if (write && command_select.reset_cmd)
      n.reset_toggle = v.reset_toggle ^ command_data[2:0];
    if (write && command_select.band_commit && command_data[0])
      n.commit_pending = 1'b1;
    if (write && command_select.fault)
      n.fault = v.fault & ~command_data[7:0];

    // A lane cause sets its FAULT bit even in a clearing write.
    n.fault = n.fault | fault_set;

    // lane delays and counters
    for (int i = 0; i < 8; i++) begin
      if (write && command_select.lane_delay[i])
        n.lane_delay[7*i +: 7] = command_data[6:0];

      n.segments[16*i +: 16] = segments_next[i];
      n.faults[8*i +: 8]     = faults_next[i];
      n.corrected[8*i +: 8]  = corrected_next[i];
      n.faults_full[i]       = v.faults_full[i] || faults_over[i];
      n.corrected_full[i]    = v.corrected_full[i] || corrected_over[i];
    end
  end

  // Band-table errors have no register of their own.
  assign unused = &{1'b0, command_data[31:24], data_a[7:6], single_a, double_a,
                    request_frame[LINE_BITS-1:0]};

  // ------------------------------------------------------------------------
  // State register, cleared only at power-on
  // ------------------------------------------------------------------------

  always_ff @(posedge clk or posedge por)
    if (por) begin
      state              <= '0;
      state.size_staging <= SIZE_LIMIT_RESET;
      state.size_active  <= SIZE_LIMIT_RESET;
      state.clear_busy   <= 1'b1;
    end else begin
      state <= n;
    end

endmodule
