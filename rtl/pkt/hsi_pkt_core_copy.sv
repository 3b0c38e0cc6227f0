// ---------------------------------------------------------------------------
// hsi_pkt_core_copy.sv
// One copy of the packetizer core-side control
// ---------------------------------------------------------------------------

(* keep_hierarchy *)
module hsi_pkt_core_copy
  import hsi_packet_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 tx_rst,
  input  core_state_t [2:0]    states,
  input  core_peer_t  [2:0]    peers,
  input  desc_core_t  [2:0]    queues,
  input  logic [PKT_ADDR:0]    rd_gray,
  input  logic [7:0]           out_valid,
  input  logic [7:0]           desc_valid,
  input  logic [7:0]           lane_burst,
  input  logic [7:0]           lane_any_word,
  input  logic [7:0]           lane_any_packet,
  input  logic [7:0][9:0]      lane_words,
  output core_state_t          state,
  output core_peer_t           peer,
  output logic [7:0]           pop,
  output logic                 write,
  output logic                 push,
  output desc_entry_t          push_entry,
  output logic                 retire,
  output logic                 queue_clear
);

  // ========================================================================
  // Votes of the three copies
  // ========================================================================

  // The lost-packet flags of the state are read only by the lanes' vote
  // outside the copies, and the fields that the copy reads from its own
  // state are not used from the vote.
  /* verilator lint_off UNUSEDSIGNAL */
  core_state_t voted;
  core_state_t current;
  /* verilator lint_on UNUSEDSIGNAL */
  core_peer_t  peer_voted;
  desc_core_t  queue_voted;

  hsi_vote #(.WIDTH($bits(core_state_t))) state_vote (
    .a (states[0]), .b (states[1]), .c (states[2]), .y (voted)
  );
  hsi_vote #(.WIDTH($bits(core_peer_t))) peer_vote (
    .a (peers[0]), .b (peers[1]), .c (peers[2]), .y (peer_voted)
  );
  hsi_vote #(.WIDTH($bits(desc_core_t))) queue_vote (
    .a (queues[0]), .b (queues[1]), .c (queues[2]), .y (queue_voted)
  );

  // Registers rewritten in every cycle from the votes alone (scan view,
  // room flags, retire event, finish, close and write flags) are read from
  // this copy's own state. An upset of one of them changes this copy's next
  // state for one cycle, which the other two copies outvote.
  always_comb begin
    current               = voted;
    current.closed        = state.closed;
    current.view          = state.view;
    current.room_data     = state.room_data;
    current.room_trailer  = state.room_trailer;
    current.desc_room     = state.desc_room;
    current.acked         = state.acked;
    current.acked_tap     = state.acked_tap;
    current.acked_trailer = state.acked_trailer;
    current.acked_damaged = state.acked_damaged;
    current.finished      = state.finished;
    current.finished_kept = state.finished_kept;
    current.wrote         = state.wrote;
  end

  // ========================================================================
  // tx reset and read pointer crossings
  // ========================================================================

  // Each copy has its own synchronizer, and every reader votes the three,
  // so that one upset in a synchronizer is outvoted.
  logic tx_seen;
  logic tx_down;

  hsi_sync2 #(.RESET(1'b1)) tx_down_sync (
    .clk, .rst, .d (tx_rst), .q (tx_seen)
  );

  assign tx_down = peer_voted.tx_seen;

  // Two stages beyond the synchronizer hold back a pointer torn by the tx
  // reset until the reset itself has been seen. Only the last stage is
  // cleared. The source is held at zero through the tx reset, which lasts
  // far longer than the three earlier stages take to flush.
  (* async_reg = "true" *) logic [PKT_ADDR:0] rd_meta;
  (* async_reg = "true" *) logic [PKT_ADDR:0] rd_stable;
  logic [PKT_ADDR:0] rd_delay;
  logic [PKT_ADDR:0] rd_seen;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      rd_meta   <= '0;
      rd_stable <= '0;
      rd_delay  <= '0;
      rd_seen   <= '0;
    end else begin
      rd_meta   <= rd_gray;
      rd_stable <= rd_meta;
      rd_delay  <= rd_stable;
      rd_seen   <= tx_down ? '0 : rd_delay;
    end

  // ========================================================================
  // Scan of the next lane
  // ========================================================================

  // The lane of the next scan cycle comes from the three copies' registers.
  // The scan decisions are used only in the cycle after a scan or a finish,
  // so the header cycle and the trailer words before the last read the
  // packet's own lane for its packet count.
  logic [2:0]       scan_next;
  logic [7:0]       desc_seen;
  logic [7:0][17:0] scan_record;
  logic [1:0]       scan_phase;
  logic             scan_idle;
  logic             scan_desc_valid;
  logic             scan_burst;
  logic             scan_fresh;
  logic             scan_any_word;
  logic             scan_any_packet;
  logic [9:0]       scan_words;

  assign scan_next = tx_down ? peer_voted.scan_down : peer_voted.scan_up;
  assign desc_seen = desc_valid & ~current.closed;

  for (genvar i = 0; i < 8; i++) begin : g_scan_record
    assign scan_record[i] = {current.phase[i], !current.busy[i], desc_seen[i], lane_burst[i],
                             current.fresh[i], lane_any_word[i], lane_any_packet[i],
                             lane_words[i]};
  end

  hsi_pkt_select #(.WIDTH(18)) scan_select (
    .lane (scan_next),
    .data (scan_record),
    .y    ({scan_phase, scan_idle, scan_desc_valid, scan_burst, scan_fresh, scan_any_word,
            scan_any_packet, scan_words})
  );

  // Low bits of the packet count, read from the three copies' memories and
  // voted. A fresh lane has sent nothing, which is applied after the
  // increment.
  logic [3:0] counted;

  assign counted = scan_fresh ? 4'd1 : peer_voted.sent + 1'b1;

  // Words of a closed segment are left while 64 words per packet sent stay
  // below its size. A short last packet takes the rest. The words not yet
  // sent all wait in the lane's output FIFO (at most 516), so the whole
  // packets left lie between -1, after a short last packet, and 8, and the
  // low four bits of the count and of the size's packet field tell them
  // apart. A fresh lane has sent nothing and takes the port flags instead.
  scan_view_t view;
  logic [3:0] packets_left;
  logic       raw_below;
  logic       raw_more;
  logic       scan_pending;
  logic       scan_burst_ready;

  assign packets_left     = scan_words[9:6] - peer_voted.sent;
  assign raw_below        = packets_left != 4'd0 && packets_left != 4'd15;
  assign raw_more         = raw_below || (packets_left == 4'd0 && scan_words[5:0] != '0);
  assign scan_pending     = scan_phase == SEG_DATA && scan_desc_valid;
  assign scan_burst_ready = scan_phase == SEG_DATA && !scan_desc_valid && scan_burst;

  // Each decision takes one LUT after the comparisons. The terms that do not
  // depend on them are kept, or synthesis folds them in behind the carry
  // chains.
  (* keep *) logic go_raw;
  (* keep *) logic go_fresh;
  (* keep *) logic shut_fresh;
  (* keep *) logic cut_raw;
  (* keep *) logic cut_fresh;

  assign go_raw     = scan_pending && !scan_fresh;
  assign go_fresh   = (scan_pending && scan_fresh && scan_any_word) || scan_burst_ready;
  assign shut_fresh = scan_pending && scan_fresh && !scan_any_word;
  assign cut_raw    = scan_desc_valid && !scan_fresh;
  assign cut_fresh  = scan_desc_valid && scan_fresh && !scan_any_packet;

  always_comb begin
    view.ready   = (go_raw && raw_more) || go_fresh;
    view.closing = (go_raw && !raw_more) || shut_fresh;
    view.trail   = scan_phase == SEG_CLOSING && scan_desc_valid && scan_idle;
    view.last    = (cut_raw && !raw_below) || cut_fresh;
    view.rest    = scan_words[5:0];
  end

  // ========================================================================
  // Room and retirement
  // ========================================================================

  // Room is checked two words and one descriptor beyond need. The flags are
  // a cycle old when the scan uses them, and the write pointer counts a
  // word one cycle after it is written.
  localparam int ROOM_DATA    = PKT_DEPTH - PAYLOAD_WORDS - 3;
  localparam int ROOM_TRAILER = PKT_DEPTH - TRAILER_WORDS - 3;
  localparam int ROOM_DESC    = DESC_DEPTH - 2;

  logic [PKT_ADDR:0]  pkt_used;
  logic [DESC_ADDR:0] desc_used;
  logic               room_data;
  logic               room_trailer;
  logic               desc_room;

  assign pkt_used     = current.wr_ptr - from_gray(peer_voted.rd_seen);
  assign desc_used    = queue_voted.wr_ptr - queue_voted.retire_ptr;
  assign room_data    = at_most(pkt_used, (PKT_ADDR+1)'(ROOM_DATA));
  assign room_trailer = at_most(pkt_used, (PKT_ADDR+1)'(ROOM_TRAILER));
  assign desc_room    = at_most((PKT_ADDR+1)'(desc_used), (PKT_ADDR+1)'(ROOM_DESC));

  // One entry is retired every other cycle at most. The retire pointer
  // moves a cycle after the entry is read, from the registered event.
  logic retire_valid;

  assign retire_valid = !tx_down && !current.acked
                        && queue_voted.ack_seen != desc_gray(queue_voted.retire_ptr);

  // ========================================================================
  // Packet writing
  // ========================================================================

  logic [2:0] lane;
  logic       lane_valid;
  logic       writing;
  logic       scan;
  logic       start;
  logic       start_trailer;
  logic       finish;
  logic       constructing;
  logic [6:0] take;

  assign lane          = current.lane;
  assign lane_valid    = out_valid[lane];
  assign writing       = !tx_down && !current.drop;
  assign scan          = current.step == STEP_SCAN && !tx_down;
  assign start_trailer = scan && current.view.trail && current.room_trailer && current.desc_room;
  assign start         = start_trailer
                         || (scan && current.view.ready && current.room_data && current.desc_room);
  assign constructing  = current.step != STEP_SCAN && !current.drop;
  assign take          = current.view.last ? {1'b0, current.view.rest} : 7'(PAYLOAD_WORDS);

  // The lanes' pop is decoded per lane from the lane's own valid, so that
  // it does not wait for the selection of the packet's lane.
  for (genvar t = 0; t < 8; t++) begin : g_pop
    assign pop[t] = current.step == STEP_PAYLOAD && lane == 3'(t) && out_valid[t];
  end

  logic [1:0] step_next;
  logic [2:0] lane_next;
  logic [6:0] length_next;
  logic [6:0] count_next;
  logic       trailer_next;

  always_comb begin
    step_next    = current.step;
    lane_next    = lane;
    length_next  = current.length;
    count_next   = current.count;
    trailer_next = current.trailer;
    write        = 1'b0;
    finish       = 1'b0;

    case (current.step)
      STEP_SCAN: begin
        if (start) begin
          step_next    = STEP_HEADER;
          length_next  = start_trailer ? 7'(TRAILER_WORDS) : take;
          count_next   = length_next;
          trailer_next = start_trailer;
        end else if (!tx_down) begin
          lane_next = lane + 1'b1;
        end
      end

      STEP_HEADER: begin
        write     = writing;
        step_next = current.trailer ? STEP_TRAILER : STEP_PAYLOAD;
      end

      STEP_PAYLOAD: begin
        if (lane_valid) begin
          write      = writing;
          count_next = current.count - 1'b1;
          finish     = current.count <= 7'd1;
        end
      end

      default: begin
        write      = writing;
        count_next = current.count - 1'b1;
        finish     = current.count <= 7'd1;
      end
    endcase

    if (finish) begin
      step_next = STEP_SCAN;
      lane_next = lane + 1'b1;
    end
  end

  // ========================================================================
  // Lane records
  // ========================================================================

  logic [7:0][1:0]  phase_next;
  logic [7:0]       fresh_next;
  logic [7:0]       busy_next;
  logic [7:0]       damaged_next;
  logic [7:0]       lost;
  logic [7:0]       closed;

  // A lane has packets in flight until the descriptor entry of its last
  // pushed packet retires. Entries retire in order, so that one event
  // replaces a count per lane. The entry index of each lane's last push is
  // kept in distributed memory.
  (* ram_style = "logic" *) logic [DESC_ADDR-1:0] last_entry [8];
  logic                 drained;

  always_ff @(posedge clk)
    if (current.finished && current.finished_kept)
      last_entry[lane - 1'b1] <= queue_voted.wr_ptr[DESC_ADDR-1:0];

  logic [7:0][DESC_ADDR-1:0] last_entries;
  logic [DESC_ADDR-1:0]      acked_last;

  for (genvar i = 0; i < 8; i++) begin : g_last_entry
    assign last_entries[i] = last_entry[i];
  end

  hsi_pkt_select #(.WIDTH(DESC_ADDR)) last_select (
    .lane (current.acked_tap), .data (last_entries), .y (acked_last)
  );

  assign drained = acked_last == queue_voted.retire_ptr[DESC_ADDR-1:0];

  for (genvar t = 0; t < 8; t++) begin : g_lane
    logic        here;
    logic        done;
    logic        pushed;
    logic        acked;
    logic        acked_bad;
    logic        resend;
    logic        reset_loss;

    assign here       = lane == 3'(t);
    // The lane has moved on by one since the finish
    assign done       = current.finished && lane == 3'(t + 1);
    assign pushed     = done && current.finished_kept;
    assign acked      = current.acked && current.acked_tap == 3'(t) && !tx_down;
    assign acked_bad  = acked && current.acked_damaged;
    assign closed[t]  = acked && current.acked_trailer && current.phase[t] == SEG_TRAILER && !current.acked_damaged;
    assign resend     = acked && current.acked_trailer && current.phase[t] == SEG_TRAILER && current.acked_damaged;
    assign reset_loss = tx_down && (current.busy[t] || pushed || (constructing && here));
    assign lost[t]    = (acked_bad || reset_loss) && !desc_seen[t];

    always_comb begin
      busy_next[t] = !tx_down && (pushed || (current.busy[t] && !(acked && drained)));

      // A packet dropped by a tx reset still took its words from the lane
      fresh_next[t] = closed[t] || (current.fresh[t] && !(finish && here && !current.trailer));

      damaged_next[t] = !closed[t] && (current.damaged[t] || acked_bad || reset_loss);

      phase_next[t] = current.phase[t];
      if (closed[t])
        phase_next[t] = SEG_DATA;
      else if (resend || (tx_down && (current.phase[t] == SEG_TRAILER || (pushed && current.trailer))))
        phase_next[t] = SEG_CLOSING;
      else if (pushed && current.trailer)
        phase_next[t] = SEG_TRAILER;
      else if (scan && here && !start && current.view.closing)
        phase_next[t] = SEG_CLOSING;
    end
  end

  // Low four bits of the packets sent per lane. A fresh lane reads as
  // zero, so a closed segment needs no second write. The count is written
  // in the packet's header cycle, as the voted read of that cycle plus one.
  // The lane is not scanned again before the finish.
  (* ram_style = "logic" *) logic [3:0] sent [8];

  always_ff @(posedge clk)
    if (current.step == STEP_HEADER && !current.trailer)
      sent[lane] <= counted;

  // Lanes for the scan selection with the tx side up and down. The read
  // below takes this copy's own registers and its own tx reset
  // synchronizer rather than the voted ones, to keep the voters out of the
  // path to the scan decisions. A copy with an upset register reads a wrong
  // word, which the vote of the three reads masks. The header cycle reads
  // the packet's own lane for its count.
  logic       own_lane;
  logic [2:0] scan_up;
  logic [2:0] scan_down;

  assign own_lane = step_next == STEP_HEADER;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      scan_up   <= 3'd1;
      scan_down <= 3'd0;
    end else begin
      scan_up   <= own_lane ? lane_next : lane_next + 1'b1;
      scan_down <= own_lane || step_next == STEP_SCAN ? lane_next : lane_next + 1'b1;
    end

  logic [7:0][3:0] sent_counts;
  logic [3:0]      sent_read;

  for (genvar i = 0; i < 8; i++) begin : g_sent
    assign sent_counts[i] = sent[i];
  end

  hsi_pkt_select #(.WIDTH(4)) sent_select (
    .lane (tx_seen ? scan_down : scan_up), .data (sent_counts), .y (sent_read)
  );

  assign peer = '{tx_seen:   tx_seen,
                  rd_seen:   rd_seen,
                  scan_up:   scan_up,
                  scan_down: scan_down,
                  sent:      sent_read};

  // ========================================================================
  // Descriptor queue handshakes
  // ========================================================================

  // The push comes a cycle after the packet's finish, when the lane has
  // moved on by one. Copy k of the queue takes these from copy k here.
  assign push               = current.finished_kept && !tx_down;
  assign push_entry.trailer = current.trailer;
  assign push_entry.words   = current.length + 1'b1;
  assign push_entry.tap     = lane - 1'b1;
  assign retire             = current.acked;
  assign queue_clear        = tx_down;

  // ========================================================================
  // Next state
  // ========================================================================

  core_state_t next;

  always_comb begin
    next.phase          = phase_next;
    next.fresh          = fresh_next;
    next.busy           = busy_next;
    next.damaged        = damaged_next;
    next.closed         = closed;
    next.lost           = lost;
    next.view           = view;
    next.room_data      = room_data;
    next.room_trailer   = room_trailer;
    next.desc_room      = desc_room;
    next.acked          = retire_valid;
    next.acked_tap      = retire_valid ? queue_voted.retire_tap : '0;
    next.acked_trailer  = retire_valid && queue_voted.retire_trailer;
    next.acked_damaged  = retire_valid && queue_voted.retire_damaged;
    next.finished       = finish;
    next.finished_kept  = finish && writing;
    next.lane           = lane_next;
    next.step           = step_next;
    next.trailer        = trailer_next;
    next.length         = length_next;
    next.count          = count_next;
    next.drop           = (current.drop && !start) || tx_down;
    next.wrote          = write && !tx_down;
    next.wr_ptr         = tx_down ? '0 : current.wr_ptr + (PKT_ADDR+1)'(current.wrote);
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state       <= '0;
      state.fresh <= '1;
    end else begin
      state <= next;
    end

endmodule
