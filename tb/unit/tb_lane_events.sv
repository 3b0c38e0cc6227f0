// ---------------------------------------------------------------------------
// tb_lane_events.sv
// Lane events swept over segment close and start
// ---------------------------------------------------------------------------

`timescale 1ps / 1ps

module tb_lane_events
  import hsi_pkg::*;
#(
  parameter int NBANDS    = 16,
  parameter int SEG_LINES = 2
);

  // ===========================================================================
  // Constants
  // ===========================================================================

  localparam logic [2:0] TAP       = 3'd4;
  localparam int         PAIRS     = NCOLS * NBANDS / 2;
  localparam int         ROW       = NCOLS * NBANDS;
  localparam int         LINES     = 3 * SEG_LINES;
  localparam int         LINE_RX   = 16 * ROW / 3;
  localparam int         FIRST_RX  = 200;
  localparam int         SEGMENTS  = 3;
  localparam int         TARGET    = 1;
  localparam int         TIMEOUT   = 65535;
  localparam int         BOUND     = 200;
  localparam int         QUIET     = 16;
  localparam int         PACKET    = 64;
  localparam int         SIZE_NONE = 24'h38_0000;

  // First word of a coded segment: tap, X, Y and Z sizes, then sample type,
  // reserved, large dynamic range flag, D = 14 and the encoding order
  localparam logic [63:0] HEADER_WORD = {5'd0, TAP, 16'(NCOLS), 16'(SEG_LINES), 16'(NBANDS), 8'h1C};

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  // The core period is exactly 4/3 of the rx period, so both clocks repeat
  // their phase every 40,008 ps and every run starts at the same phase.
  logic core_clk   = 1'b0;
  logic rx_clk     = 1'b0;
  logic core_rst   = 1'b1;
  logic rx_rst     = 1'b1;
  logic source_rst = 1'b1;

  always #6668 core_clk = !core_clk;
  always #5001 rx_clk = !rx_clk;

  longint core_total = 0;

  always @(posedge core_clk)
    core_total <= core_total + 1;

  // ===========================================================================
  // Lane
  // ===========================================================================

  logic                  wr_valid;
  logic [28:0]           wr_data;
  logic                  wr_ready;
  logic                  seg_request;
  logic [FRAME_BITS-1:0] seg_frame;
  logic                  seg_grant;
  logic [23:0]           active_size_limit;
  logic [7:0]            table_band;
  logic [5:0]            table_limit;
  logic [63:0]           time_stamp;
  logic [71:0]           time_code;
  logic                  sensor_lost   = 1'b0;
  logic                  sync_missing  = 1'b0;
  logic                  packet_double = 1'b0;
  logic                  open_valid;
  logic [FRAME_BITS-1:0] open_frame;
  logic                  out_valid;
  logic [63:0]           out_data;
  logic                  out_pop       = 1'b0;
  logic [9:0]            out_level;
  logic                  desc_valid;
  seg_desc_t             desc;
  logic                  desc_pop      = 1'b0;
  logic [7:0]            fault_cause;
  logic                  segment_sent;
  logic                  ecc_corrected;

  hsi_secded_enc #(.DATA(64)) time_encoder (.data(time_stamp), .word(time_code));

  hsi_lane #(.NBANDS(NBANDS), .SEG_LINES(SEG_LINES)) dut (
    .core_clk, .core_rst, .rx_clk, .rx_rst,
    .tap               (TAP),
    .wr_valid, .wr_data, .wr_ready,
    .seg_request, .seg_frame, .seg_grant,
    .active_mode       (8'h00),
    .active_size_limit,
    .time_code,
    .table_band, .table_limit,
    .settings_changed  (1'b0),
    .sensor_lost, .sync_missing, .packet_double,
    .open_valid, .open_frame,
    .out_valid, .out_data, .out_pop, .out_level,
    .desc_valid, .desc, .desc_pop,
    .fault_cause, .segment_sent, .ecc_corrected
  );

  // ===========================================================================
  // Sensor side
  // ===========================================================================

  // One header word and NCOLS x NBANDS / 2 sample pairs a line, one word per
  // rx cycle from the line's start. The source has a reset of its own, so an
  // rx reset only holds it while wr_ready is low.
  function automatic logic [13:0] pixel(int frame, int column, int band);
    int value;
    value = 3000 + 500 * band + 29 * column + 13 * frame;
    value += ((column * 7919 + band * 104729 + frame * 1299709) >> 2) % 509;
    return 14'(value);
  endfunction

  int rx_cycle;
  int line;
  int word;

  always_ff @(posedge rx_clk or posedge source_rst)
    if (source_rst) begin
      rx_cycle <= 0;
      line     <= 0;
      word     <= 0;
      wr_valid <= 1'b0;
      wr_data  <= '0;
    end else begin
      rx_cycle <= rx_cycle + 1;
      if (wr_valid && !wr_ready) begin
        // held
      end else if (line < LINES && rx_cycle >= FIRST_RX + line * LINE_RX) begin
        wr_valid <= 1'b1;
        if (word == 0)
          wr_data <= {1'b1, 2'b00, 26'(line)};
        else
          wr_data <= {1'b0, pixel(line, (word - 1) * 2 / NBANDS, ((word - 1) * 2 + 1) % NBANDS),
                      pixel(line, (word - 1) * 2 / NBANDS, ((word - 1) * 2) % NBANDS)};
        if (word == PAIRS) begin
          word <= 0;
          line <= line + 1;
        end else begin
          word <= word + 1;
        end
      end else begin
        wr_valid <= 1'b0;
      end
    end

  // ===========================================================================
  // Register file
  // ===========================================================================

  // Grant three cycles after the request and the band table one entry a
  // cycle. The size limit of a case is made active at the target segment's
  // request and taken back at the next request.
  logic [2:0] grant_delay;
  int         case_limit;
  logic       limit_active;

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      seg_grant    <= 1'b0;
      grant_delay  <= '0;
      table_band   <= '0;
      time_stamp   <= 64'h0000_0200_0000_0000;
      limit_active <= 1'b0;
    end else begin
      time_stamp  <= time_stamp + 1'b1;
      table_band  <= table_band == 8'(NBANDS - 1) ? '0 : table_band + 1'b1;
      seg_grant   <= 1'b0;
      grant_delay <= seg_request && !seg_grant ? grant_delay + 1'b1 : '0;
      if (grant_delay == 3'd3)
        seg_grant <= 1'b1;
      if (seg_request)
        limit_active <= int'(seg_frame) == TARGET * SEG_LINES;
    end

  assign table_limit       = 6'(table_band % 4);
  assign active_size_limit = limit_active && case_limit >= 0 ? 24'(8 * case_limit) : 24'(SIZE_NONE);

  // ===========================================================================
  // Case state
  // ===========================================================================

  typedef enum int {
    EVENT_NONE,
    EVENT_SENSOR_LOST,
    EVENT_SYNC_MISSING,
    EVENT_RESET_FAULT,
    EVENT_SIZE_LIMIT,
    EVENT_LIMIT_HIT,
    EVENT_OVERFLOW,
    EVENT_PACKET_DOUBLE,
    EVENT_RAM_DOUBLE,
    EVENT_CODER_HANG
  } event_t;

  event_t kind;
  string  kind_name;
  string  case_name;
  int     cause_bit;
  int     event_at;
  int     drive_at;
  int     rx_reset_at;
  bit     in_start;
  bit     patient;
  bit     plant;
  int     run_limit;
  int     deadline;
  string  deadline_from;
  bit     deadline_missed;
  bit     running;
  int     cycle;
  int     run_id;
  string  errors [$];

  // Reference points of the clean run, in core cycles from the reset
  int ref_grant;
  int ref_start;
  int ref_init_first;
  int ref_init_last;
  int ref_last;
  int ref_done;
  int ref_words;
  int ref_end;

  always @(posedge core_clk)
    if (running && !core_rst)
      cycle <= cycle + 1;

  task automatic fail(string text);
    errors.push_back(text);
  endtask

  // ===========================================================================
  // Segment records
  // ===========================================================================

  // Segments are numbered in grant order, and the k-th descriptor belongs to
  // the k-th granted segment. The lane's own streams of the specification
  // (start, init_valid, issue, seg_done, limit_hit, reset_fault) are watched
  // inside hsi_lane.
  localparam int SLOTS = SEGMENTS + 2;

  int        grants;
  int        frame_of [SLOTS];
  int        grant_at [SLOTS];
  int        start_at [SLOTS];
  int        starts [SLOTS];
  int        issues [SLOTS];
  int        last_at [SLOTS];
  int        init_first [SLOTS];
  int        init_last [SLOTS];
  int        done_at [SLOTS];
  int        shown_at [SLOTS];
  int        words_of [SLOTS];
  seg_desc_t descs [SLOTS];
  int        limit_at;
  int        fault_at;

  function automatic int slot();
    if (grants == 0)
      return SLOTS - 1;
    return grants - 1 < SEGMENTS ? grants - 1 : SEGMENTS;
  endfunction

  always @(negedge core_clk)
    if (!core_rst && running) begin
      if (seg_grant) begin
        if (grants < SEGMENTS + 1) begin
          frame_of[grants] = int'(seg_frame);
          grant_at[grants] = cycle;
        end
        grants++;
      end
      if (dut.start) begin
        if (starts[slot()] == 0)
          start_at[slot()] = cycle;
        starts[slot()]++;
      end
      if (dut.issue)
        issues[slot()]++;
      if (dut.issue && dut.last)
        last_at[slot()] = cycle;
      if (dut.init_valid) begin
        if (init_first[slot()] < 0)
          init_first[slot()] = cycle;
        init_last[slot()] = cycle;
      end
      if (dut.seg_done)
        done_at[slot()] = cycle;
      if (dut.limit_hit && limit_at < 0)
        limit_at = cycle;
      if (dut.fifo_reset && fault_at < 0)
        fault_at = cycle;
    end

  // Cycle trace of one stretch of every run, for a look at a failing case
  int trace_from;
  int trace_to;

  always @(negedge core_clk)
    if (!core_rst && running && cycle >= trace_from && cycle <= trace_to)
      $display("TRACE %0d open %b grant %b start %b init %b issue %b last %b seg_done %b seg_words %0d limit %b flush %b clear %b level %0d out %b/%b %h desc %b/%b",
               cycle, open_valid, seg_grant, dut.start, dut.init_valid, dut.issue, dut.last, dut.seg_done,
               int'(dut.seg_words), dut.limit_hit, dut.coder_flush, dut.coder_clear, int'(out_level),
               out_valid, out_pop, out_data, desc_valid, desc_pop);

  // ===========================================================================
  // Packetizer side
  // ===========================================================================

  // While no descriptor is shown, words leave in bursts of 64 once 64 are in
  // the FIFO, as full data packets do. A shown descriptor is held, and every
  // word is then read until the next segment's header word or until the
  // FIFO has been empty for 16 cycles. The words read since the previous
  // segment's end are the segment's size, and the descriptor is popped when
  // that is known.
  int shown;
  int closed;
  bit pending;
  int current_words;
  bit expect_header;
  int quiet;
  int burst_left;
  int guard;

  task automatic close_segment();
    if (closed < SLOTS) begin
      words_of[closed] = current_words;
      check_descriptor(closed);
    end
    closed++;
    pending    = 1'b0;
    burst_left = 0;
    desc_pop   = 1'b1;
    guard      = 3;
  endtask

  always @(negedge core_clk)
    if (core_rst || !running) begin
      out_pop  = 1'b0;
      desc_pop = 1'b0;
    end else begin
      desc_pop = 1'b0;

      // Descriptor shown
      if (guard > 0) begin
        guard--;
      end else if (desc_valid && !pending) begin
        if (shown < SLOTS) begin
          descs[shown]    = desc;
          shown_at[shown] = cycle;
        end
        shown++;
        pending = 1'b1;
        quiet   = 0;
      end

      // Word at the head
      out_pop = 1'b0;
      if (out_valid && (pending || burst_left > 0)) begin
        out_pop = 1'b1;
        if (burst_left > 0)
          burst_left--;
        if (out_data == HEADER_WORD) begin
          // The held segment's own header can be read only before the next
          // segment is granted, and a header after words of the held
          // segment belongs to the next one.
          if (pending && (current_words != 0 || grants > closed + 1))
            close_segment();
          else if (!pending && (current_words != 0 || closed != grants - 1))
            fail($sformatf("cycle %0d: header word of segment %0d read while %0d earlier segments have no descriptor",
                           cycle, grants - 1, grants - 1 - closed));
          current_words = 1;
        end else begin
          if (expect_header)
            fail($sformatf("cycle %0d: segment %0d begins with word %h, not with its header word",
                           cycle, closed, out_data));
          current_words++;
        end
        expect_header = 1'b0;
      end else if (!pending && burst_left == 0 && out_level >= 10'(PACKET)) begin
        burst_left = PACKET;
      end

      if (pending) begin
        quiet = !out_valid && out_level == '0 ? quiet + 1 : 0;
        if (quiet >= QUIET) begin
          close_segment();
          current_words = 0;
          expect_header = 1'b1;
        end
      end
    end

  // ===========================================================================
  // Checks
  // ===========================================================================

  function automatic int expected_lines(int samples);
    return samples / ROW + int'(samples % ROW != 0);
  endfunction

  // Every descriptor against the bench's own counts, when its size is known
  task automatic check_descriptor(int index);
    seg_desc_t found;
    int        frame;
    int        samples;
    found   = descs[index];
    frame   = frame_of[index];
    samples = issues[index];
    if (index >= grants) begin
      fail($sformatf("descriptor %0d (frame %0d) has no granted segment", index, int'(found.frame)));
      return;
    end
    if (int'(found.frame) != frame)
      fail($sformatf("segment %0d: descriptor frame %0d, granted frame %0d", index, int'(found.frame), frame));
    if (starts[index] == 0 && int'(found.words) != 0)
      fail($sformatf("frame %0d: coder never started, descriptor words %0d, expected 0",
                     frame, int'(found.words)));
    if (int'(found.words) != current_words + (plant && index == 0 ? 1 : 0))
      fail($sformatf("frame %0d: descriptor words %0d, segment wrote %0d words into the output FIFO",
                     frame, int'(found.words), current_words));
    if (int'(found.samples) != samples)
      fail($sformatf("frame %0d: descriptor samples %0d, samples issued %0d",
                     frame, int'(found.samples), samples));
    if (int'(found.lines) != expected_lines(samples))
      fail($sformatf("frame %0d: descriptor lines %0d, expected %0d for %0d samples issued",
                     frame, int'(found.lines), expected_lines(samples), samples));
    if (found.status[STATUS_SETTINGS])
      fail($sformatf("frame %0d: status %0d has the settings bit, no setting changed",
                     frame, int'(found.status)));
    if (found.status[STATUS_UNKNOWN] && !(kind == EVENT_CODER_HANG && index == TARGET))
      fail($sformatf("frame %0d: status %0d, cause %02h, words %0d: a time-out closed the segment",
                     frame, int'(found.status), found.cause, int'(found.words)));
    if (found.status[STATUS_TRUNCATED] != (found.cause != '0) && !(kind == EVENT_CODER_HANG && index == TARGET))
      fail($sformatf("frame %0d: status %0d with cause %02h", frame, int'(found.status), found.cause));
  endtask

  // A segment that no event reached
  task automatic expect_whole(int index, string what);
    if (index >= shown)
      return;
    if (descs[index].status != '0 || descs[index].cause != '0)
      fail($sformatf("%s (frame %0d): status %0d cause %02h, expected a whole segment with status 0",
                     what, frame_of[index], int'(descs[index].status), descs[index].cause));
    if (issues[index] != ROW * SEG_LINES)
      fail($sformatf("%s (frame %0d): %0d samples issued, expected %0d",
                     what, frame_of[index], issues[index], ROW * SEG_LINES));
  endtask

  // Outcome of the target segment. The segment is open from LATCH, the
  // cycle after the grant, until seg_done. An event in the grant cycle or in
  // the cycle of seg_done or later may leave it whole or truncate it, and
  // an event between them must truncate it with the event's cause alone.
  task automatic judge_target();
    seg_desc_t found;
    bit        must_cut;
    bit        may_cut;
    int        cause;
    if (shown <= TARGET)
      return;
    found = descs[TARGET];
    cause = int'(found.cause);

    if (kind == EVENT_CODER_HANG) begin
      if (found.status != 3'b101 || found.cause != '0)
        fail($sformatf("status %0d cause %02h after the coder time-out, expected status 5 and no cause",
                       int'(found.status), found.cause));
      return;
    end

    must_cut = event_at > ref_grant && event_at < ref_done;
    may_cut  = event_at >= ref_grant;
    if (kind == EVENT_SIZE_LIMIT) begin
      must_cut = case_limit < ref_words;
      may_cut  = must_cut;
    end

    if (must_cut && !found.status[STATUS_TRUNCATED])
      fail($sformatf("status %0d cause %02h, expected the segment truncated with cause %0d",
                     int'(found.status), found.cause, cause_bit));
    if (!may_cut && (found.status != '0 || found.cause != '0))
      fail($sformatf("status %0d cause %02h, expected a whole segment", int'(found.status), found.cause));

    // An rx reset in the grant cycle leaves the segment open without the
    // rest of its line, which is then cut as a short line.
    if (found.status[STATUS_TRUNCATED] && cause != (1 << cause_bit)
        && !(kind == EVENT_RESET_FAULT && event_at == ref_grant && cause == (1 << CAUSE_SYNC_BROKEN)))
      fail($sformatf("status %0d cause %02h, expected cause bit %0d alone",
                     int'(found.status), found.cause, cause_bit));

    if (kind == EVENT_SIZE_LIMIT && must_cut && int'(found.words) != case_limit)
      fail($sformatf("size limit %0d words, descriptor words %0d, expected exactly the limit",
                     case_limit, int'(found.words)));
  endtask

  // ===========================================================================
  // One run
  // ===========================================================================

  task automatic clear_records();
    grants = 0;
    for (int i = 0; i < SLOTS; i++) begin
      frame_of[i]   = -1;
      grant_at[i]   = -1;
      start_at[i]   = -1;
      starts[i]     = 0;
      issues[i]     = 0;
      last_at[i]    = -1;
      init_first[i] = -1;
      init_last[i]  = -1;
      done_at[i]    = -1;
      shown_at[i]   = -1;
      words_of[i]   = -1;
      descs[i]      = '0;
    end
    limit_at        = -1;
    fault_at        = -1;
    shown           = 0;
    closed          = 0;
    pending         = 1'b0;
    current_words   = 0;
    expect_header   = 1'b0;
    quiet           = 0;
    burst_left      = 0;
    guard           = 0;
    cycle           = 0;
    deadline_missed = 1'b0;
    errors          = {};
  endtask

  // Every run starts from the resets at the same clock phase and ends when
  // the three descriptors are closed or at its run limit. A run that is not
  // patient ends at a missed deadline.
  task automatic run_case();
    running       = 1'b0;
    out_pop       = 1'b0;
    desc_pop      = 1'b0;
    core_rst      = 1'b1;
    rx_rst        = 1'b1;
    source_rst    = 1'b1;
    sensor_lost   = 1'b0;
    sync_missing  = 1'b0;
    packet_double = 1'b0;
    repeat (6) @(posedge core_clk);
    while (core_total % 3 != 0)
      @(posedge core_clk);
    clear_records();
    @(negedge core_clk);
    rx_rst = 1'b0;
    repeat (3) @(negedge core_clk);
    core_rst   = 1'b0;
    source_rst = 1'b0;
    running    = 1'b1;

    run_id++;
    fork
      drive_event(run_id);
    join_none

    while (closed < SEGMENTS && cycle < run_limit) begin
      @(negedge core_clk);
      #1;
      if (!deadline_missed && deadline >= 0 && shown <= TARGET && cycle > deadline) begin
        deadline_missed = 1'b1;
        fail($sformatf("no descriptor for frame %0d by cycle %0d, %0d cycles after %s",
                       TARGET * SEG_LINES, deadline, BOUND, deadline_from));
        if (!patient)
          break;
      end
    end
    if (!deadline_missed && closed < SEGMENTS)
      fail($sformatf("run stopped at cycle %0d with %0d of %0d segments closed (%0d granted)",
                     cycle, closed, SEGMENTS, grants));

    run_id++;
    release dut.overflow;
    release dut.coder_double;
    release dut.seg_done;
    release dut.coder.limit_hit;
    running = 1'b0;
    rx_rst  = 1'b0;
  endtask

  // Event of the case, driven between falling edges so that the lane sees it
  // in exactly one cycle. A driver left from an earlier run finds another
  // run number and does nothing.
  task automatic drive_event(int run);
    case (kind)
      EVENT_RESET_FAULT: begin
        while (rx_cycle < rx_reset_at && run == run_id)
          @(negedge rx_clk);
        if (run != run_id)
          return;
        rx_rst = 1'b1;
        repeat (8) @(negedge rx_clk);
        if (run == run_id)
          rx_rst = 1'b0;
      end

      // Held from the event until the target's descriptor is shown, after
      // which the coder keeps limit_hit until its next start
      EVENT_LIMIT_HIT, EVENT_CODER_HANG: begin
        while (cycle < drive_at && run == run_id)
          @(negedge core_clk);
        if (run != run_id)
          return;
        if (kind == EVENT_LIMIT_HIT)
          force dut.coder.limit_hit = 1'b1;
        else
          force dut.seg_done = 1'b0;
        while (shown <= TARGET && run == run_id)
          @(negedge core_clk);
        release dut.coder.limit_hit;
        release dut.seg_done;
      end

      EVENT_NONE, EVENT_SIZE_LIMIT: ;

      default: begin
        while (cycle < drive_at && run == run_id)
          @(negedge core_clk);
        if (run != run_id)
          return;
        case (kind)
          EVENT_SENSOR_LOST:   sensor_lost = 1'b1;
          EVENT_SYNC_MISSING:  sync_missing = 1'b1;
          EVENT_PACKET_DOUBLE: packet_double = 1'b1;
          EVENT_OVERFLOW:      force dut.overflow = 1'b1;
          EVENT_RAM_DOUBLE:    force dut.coder_double = 1'b1;
          default: ;
        endcase
        @(negedge core_clk);
        sensor_lost   = 1'b0;
        sync_missing  = 1'b0;
        packet_double = 1'b0;
        release dut.overflow;
        release dut.coder_double;
      end
    endcase
  endtask

  // ===========================================================================
  // Sweeps
  // ===========================================================================

  int cases;
  int failed;
  int longest_wait;
  bit close_timed_out;
  bit start_timed_out;
  int only;

  function automatic string where(int at);
    string base;
    int    offset;
    base   = "last issue";
    offset = at - ref_last;
    if (in_start) begin
      base   = "grant";
      offset = at - ref_grant;
    end
    if (offset >= 0)
      return $sformatf("%s+%0d", base, offset);
    return $sformatf("%s%0d", base, offset);
  endfunction

  // A run waits for the next segment's descriptor as long as the reference
  // run did, and a patient run also through one time-out of the target.
  function automatic int limit_for(int last_deadline, bit wait_timeout);
    int limit;
    limit = (last_deadline > ref_end ? last_deadline : ref_end) + 2000;
    return wait_timeout ? limit + TIMEOUT + ref_end - ref_done : limit;
  endfunction

  task automatic report_case();
    cases++;
    if (errors.size() != 0) begin
      failed++;
      foreach (errors[i])
        $display("FAIL %s: %s", case_name, errors[i]);
    end
    if (deadline_missed && in_start)
      start_timed_out = 1'b1;
    else if (deadline_missed)
      close_timed_out = 1'b1;
  endtask

  // Checks after every swept run beyond those made at each descriptor: the
  // first segment is whole, the target segment ends as its event requires,
  // and the next segment starts at the next boundary and is whole.
  task automatic finish_case();
    if (shown > TARGET && deadline >= 0 && shown_at[TARGET] - (deadline - BOUND) > longest_wait)
      longest_wait = shown_at[TARGET] - (deadline - BOUND);
    if (grant_at[TARGET] >= 0 && grant_at[TARGET] != ref_grant)
      fail($sformatf("bench: target granted in cycle %0d, in the reference run in %0d", grant_at[TARGET], ref_grant));
    expect_whole(0, "first segment");
    judge_target();
    if (shown > TARGET + 1) begin
      if (frame_of[TARGET + 1] != (TARGET + 1) * SEG_LINES)
        fail($sformatf("next segment has frame %0d, expected the next boundary %0d",
                       frame_of[TARGET + 1], (TARGET + 1) * SEG_LINES));
      expect_whole(TARGET + 1, "next segment");
    end
    report_case();
  endtask

  // One event in one cycle. packet_double acts a cycle after it arrives, so
  // it is driven a cycle ahead of the cycle named.
  task automatic sweep_cycle(int at, bit start_window);
    in_start  = start_window;
    event_at  = at;
    drive_at  = at - (kind == EVENT_PACKET_DOUBLE ? 1 : 0);
    patient   = start_window ? !start_timed_out : !close_timed_out;
    case_name = $sformatf("%s %s cycle %0d (%s)", kind_name, start_window ? "start" : "close", at, where(at));
    if (start_window && at > ref_grant) begin
      deadline      = at + BOUND;
      deadline_from = "the event";
    end else begin
      deadline      = (at > ref_done ? at : ref_done) + BOUND;
      deadline_from = "the later of the event and seg_done";
    end
    run_limit = limit_for(deadline, patient);
    if (kind == EVENT_RESET_FAULT && rx_reset_at < 0) begin
      fail($sformatf("bench: no rx cycle makes reset_fault arrive in cycle %0d", at));
      report_case();
      return;
    end
    run_case();
    if (kind == EVENT_RESET_FAULT && fault_at != at)
      fail($sformatf("bench: reset_fault arrived in cycle %0d, not in %0d", fault_at, at));
    finish_case();
  endtask

  // A size limit of the target segment in words
  task automatic sweep_limit(int words, bit start_window);
    in_start      = start_window;
    case_limit    = words;
    event_at      = -1;
    case_name     = $sformatf("size limit %s %0d words", start_window ? "start" : "close", words);
    patient       = start_window ? !start_timed_out : !close_timed_out;
    deadline      = ref_done + BOUND;
    deadline_from = "seg_done";
    run_limit     = limit_for(deadline, patient);
    run_case();
    if (limit_at >= 0) begin
      event_at  = limit_at;
      case_name = $sformatf("%s, limit_hit cycle %0d (%s)", case_name, limit_at, where(limit_at));
    end
    $display("CASE %s", case_name);
    if (words < ref_words && limit_at < 0)
      fail("bench: limit_hit never rose");
    if (start_window && limit_at >= 0 && shown > TARGET && shown_at[TARGET] > limit_at + BOUND)
      fail($sformatf("descriptor shown in cycle %0d, %0d cycles after limit_hit", shown_at[TARGET],
                     shown_at[TARGET] - limit_at));
    finish_case();
    case_limit = -1;
  endtask

  // reset_fault arrives a fixed number of core cycles after the rx reset,
  // which depends only on the rx cycle's phase, and that repeats every four
  // rx cycles. Four early resets, before the first line, measure it.
  int arrival [4];

  task automatic calibrate();
    deadline  = -1;
    patient   = 1'b0;
    run_limit = 300;
    for (int phase = 0; phase < 4; phase++) begin
      rx_reset_at = 100 + phase;
      run_case();
      arrival[phase] = fault_at;
    end
  endtask

  function automatic int rx_cycle_for(int at);
    for (int r = 100; r < 100 + 4 * (at + 8); r++)
      if (arrival[(r - 100) % 4] >= 0 && arrival[(r - 100) % 4] + 3 * ((r - 100) / 4) == at)
        return r;
    return -1;
  endfunction

  task automatic sweep_window(bit start_window);
    int first;
    int last;
    first = start_window ? ref_grant : ref_last - 4;
    last  = start_window ? ref_init_last + 3 : ref_done + 2;
    // The coder clears limit_hit at its start, so a forced limit_hit
    // begins in the second cycle after it.
    if (kind == EVENT_LIMIT_HIT && start_window)
      first = ref_start + 2;
    $display("WINDOW %s %s cycles %0d to %0d", kind_name, start_window ? "start" : "close", first, last);
    for (int at = first; at <= last; at++) begin
      if (only >= 0 && at != only)
        continue;
      if (kind == EVENT_RESET_FAULT)
        rx_reset_at = rx_cycle_for(at);
      sweep_cycle(at, start_window);
    end
  endtask

  task automatic sweep_event(event_t which, string name, int bit_index);
    kind      = which;
    kind_name = name;
    cause_bit = bit_index;

    case (which)
      EVENT_RESET_FAULT: begin
        calibrate();
        $display("CALIBRATION reset_fault in cycles %0d %0d %0d %0d after rx resets in rx cycles 100 to 103",
                 arrival[0], arrival[1], arrival[2], arrival[3]);
        sweep_window(1'b0);
        sweep_window(1'b1);
      end

      // Limits that cut the last words of the segment, the segment exactly
      // at its limit, which stays whole, and limits that cut the header or
      // the first words of the body
      EVENT_SIZE_LIMIT: begin
        for (int k = 12; k >= 0; k--)
          sweep_limit(ref_words - k, 1'b0);
        for (int words = 1; words <= 8; words++)
          sweep_limit(words, 1'b1);
      end

      EVENT_CODER_HANG: begin
        in_start      = 1'b0;
        event_at      = ref_last;
        drive_at      = ref_last - 4;
        case_name     = "coder time-out in the close";
        patient       = 1'b1;
        deadline      = ref_last + TIMEOUT + BOUND;
        deadline_from = "the time-out";
        run_limit     = limit_for(deadline, 1'b1);
        run_case();
        finish_case();
      end

      default: begin
        sweep_window(1'b0);
        sweep_window(1'b1);
      end
    endcase
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  string event_name;

  initial begin
    if (!$value$plusargs("event=%s", event_name))
      event_name = "sensor_lost";
    if (!$value$plusargs("trace_from=%d", trace_from))
      trace_from = -1;
    if (!$value$plusargs("trace_to=%d", trace_to))
      trace_to = -2;
    if (!$value$plusargs("only=%d", only))
      only = -1;
    plant           = $test$plusargs("plant");
    case_limit      = -1;
    cases           = 0;
    failed          = 0;
    longest_wait    = 0;
    run_id          = 0;
    close_timed_out = 1'b0;
    start_timed_out = 1'b0;

    // Reference run without an event
    kind      = EVENT_NONE;
    kind_name = "reference";
    case_name = "reference";
    in_start  = 1'b0;
    event_at  = -1;
    deadline  = -1;
    patient   = 1'b0;
    run_limit = 4 * LINES * LINE_RX / 3 + 20000;
    run_case();
    ref_grant      = grant_at[TARGET];
    ref_start      = start_at[TARGET];
    ref_init_first = init_first[TARGET];
    ref_init_last  = init_last[TARGET];
    ref_last       = last_at[TARGET];
    ref_done       = done_at[TARGET];
    ref_words      = words_of[TARGET];
    ref_end        = cycle;
    for (int i = 0; i < SEGMENTS; i++)
      expect_whole(i, $sformatf("reference segment %0d", i));
    $display("REFERENCE grant %0d start %0d init %0d to %0d last issue %0d seg_done %0d descriptor %0d words %0d frames %0d %0d %0d",
             ref_grant, ref_start, ref_init_first, ref_init_last, ref_last, ref_done, shown_at[TARGET],
             ref_words, frame_of[0], frame_of[1], frame_of[2]);
    report_case();

    if (failed != 0 || ref_grant < 0 || ref_start < 0 || ref_done < 0 || ref_words <= 0) begin
      $display("FAIL reference: the reference run is not clean");
      failed = 1;
    end else if (!plant) begin
      case (event_name)
        "sensor_lost":   sweep_event(EVENT_SENSOR_LOST, "sensor_lost", CAUSE_CLOCK_LOST);
        "sync_missing":  sweep_event(EVENT_SYNC_MISSING, "sync_missing", CAUSE_SYNC_BROKEN);
        "reset_fault":   sweep_event(EVENT_RESET_FAULT, "reset_fault", CAUSE_FIFO_RESET);
        "size_limit":    sweep_event(EVENT_SIZE_LIMIT, "size_limit", CAUSE_SIZE_LIMIT);
        "limit_hit":     sweep_event(EVENT_LIMIT_HIT, "limit_hit", CAUSE_SIZE_LIMIT);
        "overflow":      sweep_event(EVENT_OVERFLOW, "overflow", CAUSE_OUT_OVERFLOW);
        "packet_double": sweep_event(EVENT_PACKET_DOUBLE, "packet_double", CAUSE_PACKET_ECC);
        "ram_double":    sweep_event(EVENT_RAM_DOUBLE, "ram_double", CAUSE_RAM_DOUBLE);
        "coder_timeout": sweep_event(EVENT_CODER_HANG, "coder_timeout", 0);
        default: begin
          $display("FAIL bench: unknown event %s", event_name);
          failed++;
        end
      endcase
    end

    $display("SUMMARY %s: %0d cases, %0d failed, descriptor at most %0d cycles after the point its bound counts from",
             event_name, cases, failed, longest_wait);
    if (failed == 0) begin
      $display("TEST PASSED tb_lane_events");
      $finish;
    end else
      $fatal(1, "TEST FAILED tb_lane_events: %0d of %0d cases", failed, cases);
  end

endmodule
