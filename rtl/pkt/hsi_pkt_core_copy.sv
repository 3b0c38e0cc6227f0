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
  // The registered pop and lost-packet flags are read only at the vote.
  /* verilator lint_off UNUSEDSIGNAL */
  input  core_state_t          voted,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                 lane_valid,
  input  logic [7:0]           desc_valid,
  input  scan_view_t           view,
  input  logic [13:0]          counted,
  input  logic                 tx_down,
  input  logic                 room_data,
  input  logic                 room_trailer,
  input  logic                 desc_room,
  input  logic                 retire_valid,
  input  logic [2:0]           retire_tap,
  input  logic                 retire_trailer,
  input  logic                 retire_damaged,
  input  logic [DESC_ADDR-1:0] push_index,
  input  logic [DESC_ADDR-1:0] retire_index,
  output core_state_t          state,
  output core_action_t         action,
  output logic [2:0]           scan_up,
  output logic [2:0]           scan_down,
  output logic [13:0]          scan_sent
);

  logic [2:0] lane;
  logic       writing;
  logic       scan;
  logic       start;
  logic       start_trailer;
  logic       finish;
  logic       constructing;
  logic       ready;
  logic [6:0] take;
  logic       closing;
  logic       trail;

  assign lane          = voted.lane;
  assign writing       = !tx_down && !voted.drop;
  assign scan          = voted.step == STEP_SCAN && !tx_down;
  assign start_trailer = scan && trail && voted.room_trailer && voted.desc_room;
  assign start         = start_trailer || (scan && ready && voted.room_data && voted.desc_room);
  assign constructing  = voted.step != STEP_SCAN && !voted.drop;

  // Decisions for the scanned lane, from its record as it was a cycle ago
  assign ready   = voted.view.ready;
  assign take    = voted.view.last ? {1'b0, voted.view.rest} : 7'(PAYLOAD_WORDS);
  assign closing = voted.view.closing;
  assign trail   = voted.view.trail;

  // ------------------------------------------------------------------------
  // Packet writing
  // ------------------------------------------------------------------------

  logic [1:0] step_next;
  logic [2:0] lane_next;
  logic [6:0] length_next;
  logic [6:0] count_next;
  logic       trailer_next;
  logic       pop;
  logic       write;

  always_comb begin
    step_next    = voted.step;
    lane_next    = lane;
    length_next  = voted.length;
    count_next   = voted.count;
    trailer_next = voted.trailer;
    pop          = 1'b0;
    write        = 1'b0;
    finish       = 1'b0;

    case (voted.step)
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
        step_next = voted.trailer ? STEP_TRAILER : STEP_PAYLOAD;
      end

      STEP_PAYLOAD: begin
        if (lane_valid) begin
          pop        = 1'b1;
          write      = writing;
          count_next = voted.count - 1'b1;
          finish     = voted.count <= 7'd1;
        end
      end

      default: begin
        write      = writing;
        count_next = voted.count - 1'b1;
        finish     = voted.count <= 7'd1;
      end
    endcase

    if (finish) begin
      step_next = STEP_SCAN;
      lane_next = lane + 1'b1;
    end
  end

  // ------------------------------------------------------------------------
  // Lane records
  // ------------------------------------------------------------------------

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
    if (voted.finished && voted.finished_kept)
      last_entry[lane - 1'b1] <= push_index;

  assign drained = last_entry[voted.acked_tap] == retire_index;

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
    assign done       = voted.finished && lane == 3'(t + 1);
    assign pushed     = done && voted.finished_kept;
    assign acked      = voted.acked && voted.acked_tap == 3'(t) && !tx_down;
    assign acked_bad  = acked && voted.acked_damaged;
    assign closed[t]  = acked && voted.acked_trailer && voted.phase[t] == SEG_TRAILER && !voted.acked_damaged;
    assign resend     = acked && voted.acked_trailer && voted.phase[t] == SEG_TRAILER && voted.acked_damaged;
    assign reset_loss = tx_down && (voted.busy[t] || pushed || (constructing && here));
    assign lost[t]    = (acked_bad || reset_loss) && !desc_valid[t];

    always_comb begin
      busy_next[t] = !tx_down && (pushed || (voted.busy[t] && !(acked && drained)));

      // A packet dropped by a tx reset still took its words from the lane
      fresh_next[t] = closed[t] || (voted.fresh[t] && !(finish && here && !voted.trailer));

      damaged_next[t] = !closed[t] && (voted.damaged[t] || acked_bad || reset_loss);

      phase_next[t] = voted.phase[t];
      if (closed[t])
        phase_next[t] = SEG_DATA;
      else if (resend || (tx_down && (voted.phase[t] == SEG_TRAILER || (pushed && voted.trailer))))
        phase_next[t] = SEG_CLOSING;
      else if (pushed && voted.trailer)
        phase_next[t] = SEG_TRAILER;
      else if (scan && here && !start && closing)
        phase_next[t] = SEG_CLOSING;
    end
  end

  // Packets sent per lane, in distributed memory with one write port. A
  // fresh lane reads as zero, so a closed segment needs no second write.
  // The count is written in the packet's header cycle, as the voted read of
  // that cycle plus one, so that no register outside the copies holds it
  // through the payload. The lane is not scanned again before the finish.
  (* ram_style = "logic" *) logic [13:0] sent [8];

  always_ff @(posedge clk)
    if (voted.step == STEP_HEADER && !voted.trailer)
      sent[lane] <= counted;

  // Lanes for the scan selection with the tx side up and down. The read
  // below takes this copy's own registers rather than the voted ones, to
  // keep the voter out of the path to the scan decisions. A copy with an
  // upset register reads a wrong word, which the vote of the three reads
  // masks. The header cycle reads the packet's own lane for its counts. A
  // trailer has a fixed length, so its words but the last read that lane
  // too, for its descriptor. Its terms come from the voted step and count
  // to keep the payload's valid out of them, and the count test (above 2)
  // is written as plain logic to avoid a carry chain.
  logic own_lane;

  assign own_lane = step_next == STEP_HEADER
                    || (voted.step == STEP_HEADER && voted.trailer)
                    || (voted.step == STEP_TRAILER
                        && (voted.count[6:2] != '0 || voted.count[1:0] == 2'b11));

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      scan_up   <= 3'd1;
      scan_down <= 3'd0;
    end else begin
      scan_up   <= own_lane ? lane_next : lane_next + 1'b1;
      scan_down <= own_lane || step_next == STEP_SCAN ? lane_next : lane_next + 1'b1;
    end

  assign scan_sent = sent[tx_down ? scan_down : scan_up];

  // ------------------------------------------------------------------------
  // Next state and actions
  // ------------------------------------------------------------------------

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
    next.acked_tap      = retire_valid ? retire_tap : '0;
    next.acked_trailer  = retire_valid && retire_trailer;
    next.acked_damaged  = retire_valid && retire_damaged;
    next.finished       = finish;
    next.finished_kept  = finish && writing;
    next.lane           = lane_next;
    next.step           = step_next;
    next.trailer        = trailer_next;
    next.length         = length_next;
    next.count          = count_next;
    next.drop           = (voted.drop && !start) || tx_down;
    next.wrote          = write && !tx_down;
    next.wr_ptr         = tx_down ? '0 : voted.wr_ptr + (PKT_ADDR+1)'(voted.wrote);

    action.pop   = pop;
    action.write = write;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state       <= '0;
      state.fresh <= '1;
    end else begin
      state <= next;
    end

endmodule
