// ---------------------------------------------------------------------------
// hsi_packetizer.sv
// Segment packetizer, packet FIFO and downlink feed
// ---------------------------------------------------------------------------

module hsi_packetizer
  import hsi_packet_pkg::*;
#(
  parameter int SEG_LINES = 64
) (
  input  logic                  core_clk,
  // Both resets also cross into the other domain as data
  /* verilator lint_off SYNCASYNCNET */
  input  logic                  core_rst,
  /* verilator lint_on SYNCASYNCNET */
  input  logic [7:0]            out_valid,
  input  logic [8*64-1:0]       out_data,
  output logic [7:0]            out_pop,
  input  logic [8*10-1:0]       out_level,
  input  logic [7:0]            open_valid,
  input  logic [8*26-1:0]       open_frame,
  input  logic [7:0]            desc_valid,
  input  hsi_pkg::seg_desc_t    desc [8],
  output logic [7:0]            desc_pop,
  output logic [7:0]            packet_double,
  input  logic                  tx_sclk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic                  tx_rst,
  /* verilator lint_on SYNCASYNCNET */
  output logic [3:0]            dl_data_q [8],
  output logic [3:0]            dl_frame_q,
  output logic [3:0]            dl_clk_q,
  output logic                  tx_activity,
  output logic                  ecc_corrected
);

  localparam int SEG_SHIFT = $clog2(SEG_LINES);

  if ((1 << SEG_SHIFT) != SEG_LINES || SEG_LINES < 2) begin : g_seg_lines_check
    $error("SEG_LINES must be a power of two");
  end

  // ========================================================================
  // Lane inputs
  // ========================================================================

  // Decoded from the lanes' ports alone, ahead of the copies: an open
  // segment with a full packet waiting, and for a fresh lane whether its
  // word count holds any word or any full packet. The copies take only the
  // low ten bits of the word count.
  localparam int REST_BITS = $bits(hsi_pkg::seg_desc_t) - hsi_pkg::WORDS_BITS;
  localparam int LANE_BITS = 64 + $bits(hsi_pkg::seg_desc_t) + 16 + 3;

  logic [7:0]       lane_burst;
  logic [7:0]       lane_any_word;
  logic [7:0]       lane_any_packet;
  logic [7:0][18:0] lane_words;
  logic [7:0][9:0]  lane_words_low;

  // A closing descriptor after a loss of lock (cause bit 5) carries as its
  // words the data packets taken from the lane before the loss. None is
  // sent again, and the trailer counts them. The lane is always fresh then,
  // because the core reset has just ended.
  for (genvar i = 0; i < 8; i++) begin : g_lane_input
    logic carried;

    assign carried            = desc[i].cause[hsi_pkg::CAUSE_PLL_LOCK];
    assign lane_words[i]      = desc[i][$bits(hsi_pkg::seg_desc_t)-1 -: hsi_pkg::WORDS_BITS];
    assign lane_words_low[i]  = lane_words[i][9:0];
    assign lane_burst[i]      = open_valid[i] && out_level[10*i +: 10] >= 10'(PAYLOAD_WORDS);
    assign lane_any_word[i]   = lane_words[i] != '0 && !carried;
    assign lane_any_packet[i] = lane_words[i][18:6] != '0 && !carried;
  end

  // ========================================================================
  // Triplicated control
  // ========================================================================

  // Every copy votes the state of all three itself and forms its own
  // decisions, so that no voter or decision is shared by two copies. Copy k
  // of the descriptor queue takes its handshakes from copy k of the core
  // and tx groups. Each group holds one synchronizer per copy for the other
  // side's reset.
  core_state_t [2:0]   core_state;
  core_peer_t  [2:0]   core_peer;
  logic [2:0][7:0]     core_pop;
  logic [2:0]          core_write;
  logic [2:0]          core_push;
  desc_entry_t [2:0]   core_push_entry;
  logic [2:0]          core_retire;
  logic [2:0]          core_clear;

  tx_state_t [2:0]         tx_state;
  logic [2:0]              tx_core_seen;
  logic [2:0][PKT_ADDR:0]  tx_rd_gray;
  logic [2:0]              tx_pop;
  logic [2:0]              tx_ack;
  logic [2:0]              tx_ack_damaged;
  logic [2:0]              tx_clear;

  desc_core_t [2:0] desc_core;
  desc_tx_t   [2:0] desc_tx;
  logic             word_double;

  hsi_pkt_core_copy core_0 (
    .clk (core_clk), .rst (core_rst), .tx_rst,
    .states (core_state), .peers (core_peer), .queues (desc_core), .rd_gray (tx_rd_gray[0]),
    .out_valid, .desc_valid, .lane_burst, .lane_any_word, .lane_any_packet,
    .lane_words (lane_words_low),
    .state (core_state[0]), .peer (core_peer[0]), .pop (core_pop[0]), .write (core_write[0]),
    .push (core_push[0]), .push_entry (core_push_entry[0]),
    .retire (core_retire[0]), .queue_clear (core_clear[0])
  );
  hsi_pkt_core_copy core_1 (
    .clk (core_clk), .rst (core_rst), .tx_rst,
    .states (core_state), .peers (core_peer), .queues (desc_core), .rd_gray (tx_rd_gray[1]),
    .out_valid, .desc_valid, .lane_burst, .lane_any_word, .lane_any_packet,
    .lane_words (lane_words_low),
    .state (core_state[1]), .peer (core_peer[1]), .pop (core_pop[1]), .write (core_write[1]),
    .push (core_push[1]), .push_entry (core_push_entry[1]),
    .retire (core_retire[1]), .queue_clear (core_clear[1])
  );
  hsi_pkt_core_copy core_2 (
    .clk (core_clk), .rst (core_rst), .tx_rst,
    .states (core_state), .peers (core_peer), .queues (desc_core), .rd_gray (tx_rd_gray[2]),
    .out_valid, .desc_valid, .lane_burst, .lane_any_word, .lane_any_packet,
    .lane_words (lane_words_low),
    .state (core_state[2]), .peer (core_peer[2]), .pop (core_pop[2]), .write (core_write[2]),
    .push (core_push[2]), .push_entry (core_push_entry[2]),
    .retire (core_retire[2]), .queue_clear (core_clear[2])
  );

  hsi_pkt_tx_copy tx_0 (
    .clk (tx_sclk), .rst (tx_rst), .core_rst,
    .states (tx_state), .core_seen_copies (tx_core_seen), .queues (desc_tx), .word_double,
    .state (tx_state[0]), .core_seen (tx_core_seen[0]), .rd_gray (tx_rd_gray[0]),
    .pop (tx_pop[0]), .ack (tx_ack[0]), .ack_damaged (tx_ack_damaged[0]),
    .queue_clear (tx_clear[0])
  );
  hsi_pkt_tx_copy tx_1 (
    .clk (tx_sclk), .rst (tx_rst), .core_rst,
    .states (tx_state), .core_seen_copies (tx_core_seen), .queues (desc_tx), .word_double,
    .state (tx_state[1]), .core_seen (tx_core_seen[1]), .rd_gray (tx_rd_gray[1]),
    .pop (tx_pop[1]), .ack (tx_ack[1]), .ack_damaged (tx_ack_damaged[1]),
    .queue_clear (tx_clear[1])
  );
  hsi_pkt_tx_copy tx_2 (
    .clk (tx_sclk), .rst (tx_rst), .core_rst,
    .states (tx_state), .core_seen_copies (tx_core_seen), .queues (desc_tx), .word_double,
    .state (tx_state[2]), .core_seen (tx_core_seen[2]), .rd_gray (tx_rd_gray[2]),
    .pop (tx_pop[2]), .ack (tx_ack[2]), .ack_damaged (tx_ack_damaged[2]),
    .queue_clear (tx_clear[2])
  );

  hsi_pkt_desc_copy desc_0 (
    .core_clk, .core_rst, .core_clear (core_clear[0]),
    .push (core_push[0]), .push_entry (core_push_entry[0]), .retire (core_retire[0]),
    .core_copies (desc_core), .core_side (desc_core[0]),
    .tx_sclk, .tx_rst, .tx_clear (tx_clear[0]),
    .pop (tx_pop[0]), .ack (tx_ack[0]), .ack_damaged (tx_ack_damaged[0]),
    .tx_copies (desc_tx), .tx_side (desc_tx[0])
  );
  hsi_pkt_desc_copy desc_1 (
    .core_clk, .core_rst, .core_clear (core_clear[1]),
    .push (core_push[1]), .push_entry (core_push_entry[1]), .retire (core_retire[1]),
    .core_copies (desc_core), .core_side (desc_core[1]),
    .tx_sclk, .tx_rst, .tx_clear (tx_clear[1]),
    .pop (tx_pop[1]), .ack (tx_ack[1]), .ack_damaged (tx_ack_damaged[1]),
    .tx_copies (desc_tx), .tx_side (desc_tx[1])
  );
  hsi_pkt_desc_copy desc_2 (
    .core_clk, .core_rst, .core_clear (core_clear[2]),
    .push (core_push[2]), .push_entry (core_push_entry[2]), .retire (core_retire[2]),
    .core_copies (desc_core), .core_side (desc_core[2]),
    .tx_sclk, .tx_rst, .tx_clear (tx_clear[2]),
    .pop (tx_pop[2]), .ack (tx_ack[2]), .ack_damaged (tx_ack_damaged[2]),
    .tx_copies (desc_tx), .tx_side (desc_tx[2])
  );

  // ========================================================================
  // Consumer votes
  // ========================================================================

  // Each consumer outside the copies votes the three copies in a voter of
  // its own: the lanes' pops, closes and lost-packet pulses, the packet
  // words with the packet FIFO write, and the tx read port with the
  // emission stage.
  core_word_t  core_voted;
  logic        core_write_voted;
  tx_line_t    tx_voted;

  hsi_pkt_vote #(.WIDTH(8)) pop_vote (
    .a (core_pop[0]), .b (core_pop[1]), .c (core_pop[2]), .y (out_pop)
  );

  // The close and the lost-packet pulse leave from registers in the core
  // copies, a cycle after the decision. A lane takes them into registers
  // again and lowers desc_valid in the cycle after the pop arrives, so the
  // descriptor of a lane closed in the previous cycle is hidden for that
  // cycle.
  hsi_pkt_vote #(.WIDTH(8)) close_vote (
    .a (core_state[0].closed), .b (core_state[1].closed), .c (core_state[2].closed),
    .y (desc_pop)
  );
  hsi_pkt_vote #(.WIDTH(8)) lost_vote (
    .a (core_state[0].lost), .b (core_state[1].lost), .c (core_state[2].lost),
    .y (packet_double)
  );

  hsi_pkt_vote #(.WIDTH($bits(core_word_t) + 1)) word_vote (
    .a ({word_fields(core_state[0]), core_write[0]}),
    .b ({word_fields(core_state[1]), core_write[1]}),
    .c ({word_fields(core_state[2]), core_write[2]}),
    .y ({core_voted, core_write_voted})
  );

  hsi_pkt_vote #(.WIDTH($bits(tx_line_t))) line_vote (
    .a (line_fields(tx_state[0])), .b (line_fields(tx_state[1])), .c (line_fields(tx_state[2])),
    .y (tx_voted)
  );

  // ========================================================================
  // Packet lane selection
  // ========================================================================

  logic [2:0]                lane;
  logic [7:0]                desc_seen;
  logic [7:0][LANE_BITS-1:0] lane_record;
  logic [63:0]               lane_data;
  logic [18:0]               lane_words_now;
  logic [REST_BITS-1:0]      lane_pending;
  logic [15:0]               open_segment;
  logic                      lane_fresh;
  logic                      lane_desc_valid;
  logic                      lane_damaged_now;
  logic [13:0]               lane_sent;

  assign lane      = core_voted.lane;
  assign desc_seen = desc_valid & ~core_voted.closed;

  for (genvar i = 0; i < 8; i++) begin : g_lane_record
    logic [15:0] segment;

    assign segment        = 16'(open_frame[26*i +: 26] >> SEG_SHIFT);
    assign lane_record[i] = {out_data[64*i +: 64], desc[i], segment, core_voted.fresh[i],
                             desc_seen[i], core_voted.damaged[i]};
  end

  hsi_pkt_select #(.WIDTH(LANE_BITS)) lane_select (
    .lane (lane),
    .data (lane_record),
    .y    ({lane_data, lane_words_now, lane_pending, open_segment, lane_fresh, lane_desc_valid,
            lane_damaged_now})
  );

  // ========================================================================
  // Packet counts
  // ========================================================================

  // Data packets sent per lane for the header sequence numbers and the
  // trailer. A single copy suffices because the count informs only the
  // packets of its own segment. The copies decide from their own low bits,
  // and a fresh lane reads as zero, so an upset is gone at the next segment.
  (* ram_style = "distributed" *) logic [13:0] packet_count [8];

  // Only the cause bits of the entry are read here.
  /* verilator lint_off UNUSEDSIGNAL */
  hsi_pkg::seg_desc_t lane_entry;
  /* verilator lint_on UNUSEDSIGNAL */

  assign lane_entry = {lane_words_now, lane_pending};
  assign lane_sent  = !lane_fresh ? packet_count[lane]
                    : lane_entry.cause[hsi_pkg::CAUSE_PLL_LOCK] ? 14'(lane_words_now[18:6])
                    : '0;

  always_ff @(posedge core_clk)
    if (core_voted.step == STEP_HEADER && !core_voted.trailer)
      packet_count[lane] <= lane_sent + 1'b1;

  // ========================================================================
  // Packet words
  // ========================================================================

  // The lane stays fixed from the scan decision to the packet's end, so its
  // descriptor and segment number are taken one cycle early into registers.
  // A trailer is built only while the lane's descriptor is valid, so it
  // takes its segment number from the descriptor alone. Its word and packet
  // counts are selected in every cycle, so that no register holds them.
  hsi_pkg::seg_desc_t   lane_desc;
  logic [REST_BITS-1:0] lane_rest;
  logic [15:0]          pending_segment;
  logic [15:0]          lane_segment;
  logic                 lane_damaged;
  logic [25:0]          trailer_segment;
  logic [2:0]           lane_status;
  logic [7:0]           lane_cause;
  logic [63:0]          header_word;
  logic [63:0]          trailer_word;
  logic [63:0]          packet_word;

  assign pending_segment = 16'(lane_pending[REST_BITS-1 -: hsi_pkg::FRAME_BITS] >> SEG_SHIFT);

  always_ff @(posedge core_clk) begin
    lane_rest    <= lane_pending;
    lane_segment <= lane_desc_valid ? pending_segment : open_segment;
    lane_damaged <= lane_damaged_now;
  end

  assign lane_desc = {lane_words_now, lane_rest};

  assign trailer_segment = lane_desc.frame >> SEG_SHIFT;
  assign lane_status     = lane_desc.status | {2'b00, lane_damaged};
  assign lane_cause      = lane_desc.cause | {lane_damaged, 7'b0};

  always_comb begin
    header_word = {MARKER,
                   core_voted.trailer ? 4'd2 : 4'd1, 1'b0, lane,
                   lane_segment,
                   16'(lane_sent),
                   6'b0, core_voted.length, 3'b0};

    // The count runs from 5 down to 1 over the trailer words
    case (core_voted.count[2:0])
      3'd5:    trailer_word = {lane_desc.status[hsi_pkg::STATUS_UNKNOWN] ? 32'hFFFF_FFFF
                                                                          : 32'({lane_desc.words, 3'b0}),
                               32'(lane_desc.frame)};
      3'd4:    trailer_word = lane_desc.time_code[63:0];
      3'd3:    trailer_word = {32'(trailer_segment), lane_desc.mode, 5'b0, lane, 13'b0, lane_status};
      3'd2:    trailer_word = {8'b0, lane_cause, 9'b0, lane_desc.lines, 32'(lane_sent)};
      default: trailer_word = {32'(lane_desc.samples), 32'b0};
    endcase

    case (core_voted.step)
      STEP_HEADER:  packet_word = header_word;
      STEP_PAYLOAD: packet_word = lane_data;
      default:      packet_word = trailer_word;
    endcase
  end

  // Write stage, then encoder and memory. A word is written at the write
  // pointer plus the previous cycle's word, which the pointer counts late.
  // The time stamp is written with the check bits of the lane's own
  // codeword, so that the tx decoder corrects an upset of the lane's
  // register. A trailer sent again, or one of a segment that lost data,
  // takes fresh check bits instead, because a double error in the lane's
  // codeword would otherwise damage every copy of the trailer.
  logic                wr_en_q;
  logic [PKT_ADDR-1:0] wr_addr_q;
  logic [63:0]         wr_word_q;
  logic                wr_time_q;
  logic [7:0]          wr_check_q;
  logic [71:0]         wr_code;
  logic [71:0]         wr_encoded;

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst)
      wr_en_q <= 1'b0;
    else
      wr_en_q <= core_write_voted;

  always_ff @(posedge core_clk) begin
    wr_addr_q <= core_voted.wr_ptr[PKT_ADDR-1:0] + PKT_ADDR'(core_voted.wrote);
    wr_word_q <= packet_word;
    wr_time_q  <= core_voted.step == STEP_TRAILER && core_voted.count[2:0] == 3'd4
                  && !lane_damaged;
    wr_check_q <= lane_desc.time_code[71:64];
  end

  hsi_secded_enc #(.DATA(64)) packet_encoder (.data (wr_word_q), .word (wr_encoded));

  assign wr_code = wr_time_q ? {wr_check_q, wr_word_q} : wr_encoded;

  logic [71:0] ram_q;

  logic tx_corrected;

  // Walk's own vote of the write pointer, the core side's view of the tx
  // read pointer and the tx reset
  logic [PKT_ADDR:0] walk_wr_pointer;
  logic [PKT_ADDR:0] walk_rd_seen;
  logic              walk_tx_down;

  hsi_pkt_vote #(.WIDTH(2 * PKT_ADDR + 3)) walk_vote (
    .a ({core_state[0].wr_ptr, core_peer[0].rd_seen, core_peer[0].tx_seen}),
    .b ({core_state[1].wr_ptr, core_peer[1].rd_seen, core_peer[1].tx_seen}),
    .c ({core_state[2].wr_ptr, core_peer[2].rd_seen, core_peer[2].tx_seen}),
    .y ({walk_wr_pointer, walk_rd_seen, walk_tx_down})
  );

  hsi_pkt_ram packet_ram (
    .wr_clk       (core_clk),
    .wr_rst       (core_rst),
    .wr_en        (wr_en_q),
    .wr_addr      (wr_addr_q),
    .wr_data      (wr_code),
    .wr_pointer   (walk_wr_pointer),
    .rd_pointer   (from_gray(walk_rd_seen)),
    .rd_down      (walk_tx_down),
    .rd_corrected (tx_corrected),
    .corrected    (ecc_corrected),
    .rd_clk       (tx_sclk),
    .rd_en        (tx_voted.reading),
    .rd_addr      (tx_voted.rd_ptr[PKT_ADDR-1:0]),
    .rd_data      (ram_q)
  );

  // ========================================================================
  // tx datapath
  // ========================================================================

  logic [71:0] raw_q;
  logic [63:0] decoded;
  logic        decoded_single, decoded_double;
  logic [63:0] word_q;
  logic        word_single_q, word_double_q;

  always_ff @(posedge tx_sclk)
    raw_q <= ram_q;

  hsi_secded_dec #(.DATA(64)) packet_decoder (
    .word (raw_q), .data (decoded), .single (decoded_single), .double (decoded_double)
  );

  always_ff @(posedge tx_sclk) begin
    word_q        <= decoded;
    word_single_q <= decoded_single;
    word_double_q <= decoded_double;
  end

  assign word_double = word_double_q;

  // Emission stage
  logic [31:0] chunk_q;
  logic        data_q, check_q, invert_q, frame_q;

  always_ff @(posedge tx_sclk or posedge tx_rst)
    if (tx_rst) begin
      chunk_q  <= '0;
      data_q   <= 1'b0;
      check_q  <= 1'b0;
      invert_q <= 1'b0;
      frame_q  <= 1'b0;
    end else begin
      case (tx_voted.mode)
        TX_TRAIN: chunk_q <= 32'hF0F0_F0F0;
        TX_HIGH:  chunk_q <= tx_voted.aborted ? '0 : word_q[63:32];
        TX_LOW:   chunk_q <= tx_voted.aborted ? '0 : word_q[31:0];
        default:  chunk_q <= '0;
      endcase
      data_q   <= tx_voted.mode == TX_HIGH || tx_voted.mode == TX_LOW;
      check_q  <= tx_voted.mode == TX_CHECK;
      invert_q <= tx_voted.damaged || tx_voted.aborted;
      frame_q  <= tx_voted.mode == TX_HIGH || tx_voted.mode == TX_LOW
                  || tx_voted.mode == TX_CHECK;
    end

  // CRC and output stages
  // The CRC is linear, so the data term of each step is formed a cycle
  // ahead and only the register's own term stays inside the loop.
  logic [31:0] chunk_late_q;
  logic        data_late_q, check_late_q, invert_late_q, frame_late_q;

  always_ff @(posedge tx_sclk or posedge tx_rst)
    if (tx_rst) begin
      data_late_q   <= 1'b0;
      check_late_q  <= 1'b0;
      invert_late_q <= 1'b0;
      frame_late_q  <= 1'b0;
    end else begin
      data_late_q   <= data_q;
      check_late_q  <= check_q;
      invert_late_q <= invert_q;
      frame_late_q  <= frame_q;
    end

  // The data term is formed in two halves to keep its XOR trees shallow.
  // Each half is built as explicit trees of four-input XORs, because
  // synthesis otherwise shares its rows into long chains.
  logic [31:0]      data_high_q, data_low_q;
  logic [1:0][31:0] data_term;

  for (genvar row = 0; row < 32; row++) begin : g_data
    for (genvar half = 0; half < 2; half++) begin : g_half
      (* keep *) logic [3:0] part;

      for (genvar g = 0; g < 4; g++) begin : g_part
        logic [3:0] terms;
        for (genvar n = 0; n < 4; n++) begin : g_term
          localparam int TERM = crc32_data_term(5'(row), half, 4 * g + n);
          if (TERM < 32) begin : g_used
            assign terms[n] = chunk_q[TERM];
          end else begin : g_none
            assign terms[n] = 1'b0;
          end
        end
        assign part[g] = ^terms;
      end

      assign data_term[half][row] = ^part;
    end
  end

  always_ff @(posedge tx_sclk) begin
    chunk_late_q <= chunk_q;
    data_high_q  <= data_term[1];
    data_low_q   <= data_term[0];
  end

  logic [31:0] crc_q;
  logic [31:0] line_q;
  logic        line_frame_q;

  // The register term is built as explicit trees of four-input XORs, kept
  // apart so that synthesis cannot share them into deeper chains. A row has
  // at most 17 terms, so with the two data halves every bit is three LUTs
  // deep.
  logic [31:0] crc_next;

  for (genvar row = 0; row < 32; row++) begin : g_crc
    (* keep *) logic [4:0] part;

    for (genvar g = 0; g < 5; g++) begin : g_part
      logic [3:0] terms;
      for (genvar n = 0; n < 4; n++) begin : g_term
        localparam int TERM = crc32_term(5'(row), 4 * g + n);
        if (TERM < 32) begin : g_used
          assign terms[n] = crc_q[TERM];
        end else begin : g_none
          assign terms[n] = 1'b0;
        end
      end
      assign part[g] = ^terms;
    end

    assign crc_next[row] = ^{part, data_high_q[row], data_low_q[row]};
  end

  // The CRC register has no reset, so that its preset maps to the
  // synchronous set of the flip-flop and stays out of the XOR tree.
  always_ff @(posedge tx_sclk)
    crc_q <= data_late_q ? crc_next : '1;

  always_ff @(posedge tx_sclk or posedge tx_rst)
    if (tx_rst) begin
      line_q       <= '0;
      line_frame_q <= 1'b0;
    end else begin
      line_q       <= check_late_q ? (invert_late_q ? crc_q : ~crc_q) : chunk_late_q;
      line_frame_q <= frame_late_q;
    end

  for (genvar i = 0; i < 8; i++) begin : g_pair
    for (genvar k = 0; k < 4; k++) begin : g_bit
      assign dl_data_q[i][k] = line_q[8*(3-k) + i];
    end
  end

  assign dl_frame_q = {4{line_frame_q}};
  assign dl_clk_q   = 4'b0101;

  // ========================================================================
  // Event crossings and activity
  // ========================================================================

  // Source toggles are cleared only at power-on
  logic       corrected_toggle;
  logic [3:0] activity_count;
  logic       activity;

  initial begin
    corrected_toggle = 1'b0;
    activity_count   = '0;
    activity         = 1'b0;
  end

  always_ff @(posedge tx_sclk) begin
    if (tx_voted.mode == TX_HIGH && !tx_voted.aborted && word_single_q)
      corrected_toggle <= !corrected_toggle;
    activity_count <= activity_count + 1'b1;
    if (activity_count == '1)
      activity <= !activity;
  end

  assign tx_activity = activity;

  hsi_toggle_rx corrected_rx (
    .clk (core_clk), .rst (core_rst), .toggle (corrected_toggle), .event_pulse (tx_corrected)
  );

endmodule
