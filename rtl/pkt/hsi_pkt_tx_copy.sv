// ---------------------------------------------------------------------------
// hsi_pkt_tx_copy.sv
// One copy of the packetizer tx-side sequencer
// ---------------------------------------------------------------------------

(* keep_hierarchy *)
module hsi_pkt_tx_copy
  import hsi_packet_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              core_rst,
  input  tx_state_t [2:0]   states,
  input  logic [2:0]        core_seen_copies,
  // The acknowledge pointers are voted in the queue copies alone
  /* verilator lint_off UNUSEDSIGNAL */
  input  desc_tx_t  [2:0]   queues,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic              word_double,
  output tx_state_t         state,
  output logic              core_seen,
  output logic [PKT_ADDR:0] rd_gray,
  output logic              pop,
  output logic              ack,
  output logic              ack_damaged,
  output logic              queue_clear
);

  // ========================================================================
  // Votes of the three copies
  // ========================================================================

  // The fields that the copy reads from its own state are not used from
  // the vote
  /* verilator lint_off UNUSEDSIGNAL */
  tx_state_t          voted;
  /* verilator lint_on UNUSEDSIGNAL */
  tx_state_t          current;
  logic               core_down;
  logic [DESC_ADDR:0] queue_rd;
  logic [DESC_ADDR:0] queue_wr_seen;
  logic [6:0]         desc_words;
  logic               desc_ready;

  hsi_vote #(.WIDTH($bits(tx_state_t))) state_vote (
    .a (states[0]), .b (states[1]), .c (states[2]), .y (voted)
  );
  hsi_vote #(.WIDTH(1)) core_down_vote (
    .a (core_seen_copies[0]), .b (core_seen_copies[1]), .c (core_seen_copies[2]),
    .y (core_down)
  );
  hsi_vote #(.WIDTH(2 * (DESC_ADDR+1) + 7)) queue_vote (
    .a ({queues[0].rd_ptr, queues[0].wr_seen, queues[0].rd_words}),
    .b ({queues[1].rd_ptr, queues[1].wr_seen, queues[1].rd_words}),
    .c ({queues[2].rd_ptr, queues[2].wr_seen, queues[2].rd_words}),
    .y ({queue_rd, queue_wr_seen, desc_words})
  );

  // Registers rewritten in every cycle from the votes alone (start and
  // read decisions, descriptor length, pop and acknowledgement) are read
  // from this copy's own state. An upset of one of them changes this
  // copy's next state and its queue copy's pointers, which the other two
  // copies outvote.
  always_comb begin
    current             = voted;
    current.go          = state.go;
    current.words       = state.words;
    current.reading     = state.reading;
    current.popping     = state.popping;
    current.acking      = state.acking;
    current.ack_damaged = state.ack_damaged;
  end

  assign desc_ready = queue_wr_seen != desc_gray(queue_rd);

  // Core reset, one synchronizer a copy
  hsi_sync2 #(.RESET(1'b1)) core_down_sync (
    .clk, .rst, .d (core_rst), .q (core_seen)
  );

  // ========================================================================
  // Sequencer
  // ========================================================================

  function automatic tx_state_t reset_state();
    tx_state_t value;
    value       = '0;
    value.mode  = TX_TRAIN;
    value.emit  = 8'(TRAIN_CYCLES - 1);
    return value;
  endfunction

  tx_state_t next;
  logic      start;
  logic      busy;

  // The start and every memory read are decided a cycle ahead, so that the
  // read enable and the descriptor pop come straight from registers.
  // A descriptor is shown only after every word of its packet is written.
  assign start = current.go && !core_down
                 && (current.mode == TX_IDLE || current.mode == TX_CHECK);
  assign busy  = current.mode == TX_LEAD1 || current.mode == TX_LEAD2
                 || current.mode == TX_HIGH || current.mode == TX_LOW;

  always_comb begin
    next = current;

    case (current.mode)
      TX_TRAIN: begin
        if (current.emit == '0)
          next.mode = TX_IDLE;
        else
          next.emit = current.emit - 1'b1;
      end

      TX_IDLE, TX_CHECK: begin
        next.mode = TX_IDLE;
        if (start) begin
          next.emit    = 8'(current.words);
          next.damaged = 1'b0;
          next.aborted = 1'b0;
          next.mode    = TX_LEAD1;
        end
      end

      TX_LEAD1: next.mode = TX_LEAD2;

      TX_LEAD2: next.mode = TX_HIGH;

      TX_HIGH: begin
        next.damaged = current.damaged || (word_double && !current.aborted);
        next.mode    = TX_LOW;
      end

      TX_LOW: begin
        next.emit = current.emit - 1'b1;
        next.mode = (current.emit <= 8'd1) ? TX_CHECK : TX_HIGH;
      end

      default: next.mode = TX_IDLE;
    endcase

    // Reads: the header at the start, then each further word in LEAD2 and
    // LOW, two cycles ahead of its first half. The words still to read are
    // the emit count less one in LEAD1 and less two in HIGH, so a read
    // follows while that is above zero. The tests are plain logic to avoid
    // carry chains.
    if (current.reading)
      next.rd_ptr = current.rd_ptr + 1'b1;

    // Core-side reset: finish the packet with zeros and a bad CRC
    if (core_down) begin
      next.rd_ptr = '0;
      if (busy)
        next.aborted = 1'b1;
    end

    next.go      = desc_ready && !core_down;
    next.words   = desc_ready ? desc_words : '0;
    next.reading = !core_down
                   && (((next.mode == TX_IDLE || next.mode == TX_CHECK) && next.go)
                       || (current.mode == TX_LEAD1 && current.emit[7:1] != '0 && !current.aborted)
                       || (current.mode == TX_HIGH && !current.aborted
                           && (current.emit[7:2] != '0 || current.emit[1:0] == 2'b11)));

    // Descriptor pop and acknowledge one cycle after the start and the CRC
    next.popping     = start;
    next.acking      = current.mode == TX_CHECK && !current.aborted && !core_down;
    next.ack_damaged = current.damaged;

    next.rd_gray = to_gray(next.rd_ptr);
  end

  always_ff @(posedge clk or posedge rst)
    if (rst)
      state <= reset_state();
    else
      state <= next;

  assign rd_gray = state.rd_gray;

  // Copy k of the descriptor queue takes its pops, acknowledgements and
  // clear from copy k here
  assign pop         = current.popping;
  assign ack         = current.acking;
  assign ack_damaged = current.ack_damaged;
  assign queue_clear = core_down;

endmodule
