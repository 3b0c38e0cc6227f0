// ---------------------------------------------------------------------------
// tb_fault_lane.sv
// Lane upsets against a clean twin
// ---------------------------------------------------------------------------

`timescale 1ps / 1ps

// ===========================================================================
// One lane with its source, register file and sinks
// ===========================================================================

module lane_env
  import hsi_pkg::*;
#(
  parameter int NBANDS    = 8,
  parameter int SEG_LINES = 2,
  parameter int LINES     = 8
) (
  input  logic core_clk,
  input  logic core_rst,
  input  logic rx_clk,
  input  logic rx_rst,
  input  int   line_period,
  input  logic pop_hold,
  input  logic packet_double
);

  localparam int PAIRS = NCOLS * NBANDS / 2;

  // -------------------------------------------------------------------------
  // Lane
  // -------------------------------------------------------------------------

  logic                  wr_valid;
  logic [28:0]           wr_data;
  logic                  wr_ready;
  logic                  seg_request;
  logic [FRAME_BITS-1:0] seg_frame;
  logic                  seg_grant;
  logic [7:0]            table_band;
  logic [5:0]            table_limit;
  logic [63:0]           time_stamp;
  logic [71:0]           time_code;
  logic                  open_valid;
  logic [FRAME_BITS-1:0] open_frame;
  logic                  out_valid;
  logic [63:0]           out_data;
  logic                  out_pop;
  logic [9:0]            out_level;
  logic                  desc_valid;
  seg_desc_t             desc;
  logic                  desc_pop;
  logic [7:0]            fault_cause;
  logic                  segment_sent;
  logic                  ecc_corrected;

  hsi_secded_enc #(.DATA (64)) time_encoder (.data (time_stamp), .word (time_code));

  hsi_lane #(.NBANDS(NBANDS), .SEG_LINES(SEG_LINES)) dut (
    .core_clk, .core_rst, .rx_clk, .rx_rst,
    .tap               (3'd5),
    .wr_valid, .wr_data, .wr_ready,
    .seg_request, .seg_frame, .seg_grant,
    .active_mode       (8'h00),
    .active_size_limit (24'h38_0000),
    .time_code,
    .table_band, .table_limit,
    .settings_changed  (1'b0),
    .sensor_lost       (1'b0),
    .sync_missing      (1'b0),
    .packet_double,
    .open_valid, .open_frame,
    .out_valid, .out_data, .out_pop, .out_level,
    .desc_valid, .desc, .desc_pop,
    .fault_cause, .segment_sent, .ecc_corrected
  );

  // -------------------------------------------------------------------------
  // Sensor side, one header word and NCOLS x NBANDS / 2 pairs a line
  // -------------------------------------------------------------------------

  function automatic logic [13:0] pixel(int frame, int column, int band);
    int value;
    value = 4000 + 900 * band + 37 * column + 11 * frame;
    value += ((column * 7919 + band * 104729 + frame * 1299709) >> 3) % 61;
    return 14'(value);
  endfunction

  int rx_cycle;
  int line;
  int word;

  always_ff @(posedge rx_clk or posedge rx_rst)
    if (rx_rst) begin
      rx_cycle    <= 0;
      line        <= 0;
      word        <= 0;
      wr_valid    <= 1'b0;
      wr_data     <= '0;
    end else begin
      rx_cycle <= rx_cycle + 1;
      if (wr_valid && !wr_ready) begin
        // held
      end else if (line < LINES && rx_cycle >= 200 + line * line_period) begin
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

  // -------------------------------------------------------------------------
  // Register file: grant, band table broadcast, time stamp
  // -------------------------------------------------------------------------

  logic [2:0] grant_delay;

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      seg_grant   <= 1'b0;
      grant_delay <= '0;
      table_band  <= '0;
      time_stamp  <= 64'h0000_0100_0000_0000;
    end else begin
      time_stamp  <= time_stamp + 1'b1;
      table_band  <= table_band == 8'(NBANDS - 1) ? '0 : table_band + 1'b1;
      seg_grant   <= 1'b0;
      grant_delay <= seg_request && !seg_grant ? grant_delay + 1'b1 : '0;
      if (grant_delay == 3'd3)
        seg_grant <= 1'b1;
    end

  assign table_limit = 6'(table_band % 4);

  // -------------------------------------------------------------------------
  // Output FIFO and descriptor sinks, paced
  // -------------------------------------------------------------------------

  logic [1:0] pop_phase;
  logic [1:0] desc_wait;

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      pop_phase <= '0;
      desc_wait <= '0;
    end else begin
      pop_phase <= pop_phase + 1'b1;
      desc_wait <= desc_valid && !desc_pop ? desc_wait + 1'b1 : '0;
    end

  assign out_pop  = out_valid && pop_phase != 2'd3 && !pop_hold;
  assign desc_pop = desc_valid && desc_wait == 2'd3;

endmodule

// ===========================================================================
// Twin lanes, injection and comparison
// ===========================================================================

module tb_fault_lane;

  import hsi_pkg::*;

  localparam int NBANDS    = 8;
  localparam int SEG_LINES = 2;
  localparam int LINES     = 8;

  logic core_clk = 1'b0;
  logic rx_clk   = 1'b0;
  logic core_rst = 1'b1;
  logic rx_rst   = 1'b1;
  int   line_period = 3400;
  logic pop_hold = 1'b0;
  logic packet_pulse = 1'b0;

  always #6667 core_clk = !core_clk;
  always #5000 rx_clk = !rx_clk;

  lane_env #(.NBANDS(NBANDS), .SEG_LINES(SEG_LINES), .LINES(LINES)) clean (
    .core_clk, .core_rst, .rx_clk, .rx_rst, .line_period, .pop_hold, .packet_double(1'b0)
  );

  lane_env #(.NBANDS(NBANDS), .SEG_LINES(SEG_LINES), .LINES(LINES)) fault (
    .core_clk, .core_rst, .rx_clk, .rx_rst, .line_period, .pop_hold, .packet_double(packet_pulse)
  );

  `include "flip_lane_ctrl.svh"
  `include "flip_infifo_walk.svh"
  `include "flip_infifo_write.svh"
  `include "flip_infifo_read.svh"
  `include "flip_outfifo_walk.svh"
  `include "flip_outfifo_pointer.svh"
  `include "flip_accumulator_walk.svh"
  `include "flip_pred_scrub.svh"
`ifdef HSI_DATAPATH
  `include "flip_datapath.svh"
`endif

  // Every copy votes the three itself, and a flip of one copy leaves each
  // vote at the majority, so copy 0's vote stands for the lane's.
  `define VOTED fault.dut.ctrl.copy_0.v

  // -------------------------------------------------------------------------
  // Options
  // -------------------------------------------------------------------------

  string mode;
  string ram;
  string dump;
  int    flop;
  int    phase;
  int    copies;
  int    at;
  int    bits;
  int    address;
  int    bit_first;
  int    bit_second;
  int    cycles;
  int    cycle;
  int    vote_copy;
  int    held;
  bit    ignore_corrected;
  string group;
  int    step;
  int    vote_bit;
  int    frame;

  // -------------------------------------------------------------------------
  // Comparison
  // -------------------------------------------------------------------------

  typedef struct packed {
    logic                  seg_request;
    logic [FRAME_BITS-1:0] seg_frame;
    logic                  open_valid;
    logic [FRAME_BITS-1:0] open_frame;
    logic                  out_valid;
    logic [63:0]           out_data;
    logic [9:0]            out_level;
    logic                  desc_valid;
    seg_desc_t             desc;
    logic [7:0]            fault_cause;
    logic                  segment_sent;
    logic                  ecc_corrected;
  } lane_out_t;

  lane_out_t clean_out;
  lane_out_t fault_out;
  lane_out_t care;
  int        mismatches;
  int        first_mismatch;
  int        corrected_clean;
  int        corrected_fault;
  int        memory_single;
  int        memory_double;
  int        scrubbed;
  int        cause_double;
  int        segments [2];
  int        truncated [2];

  assign clean_out = '{clean.seg_request, clean.seg_frame, clean.open_valid, clean.open_frame,
                       clean.out_valid, clean.out_data, clean.out_level, clean.desc_valid,
                       clean.desc, clean.fault_cause, clean.segment_sent, clean.ecc_corrected};
  assign fault_out = '{fault.seg_request, fault.seg_frame, fault.open_valid, fault.open_frame,
                       fault.out_valid, fault.out_data, fault.out_level, fault.desc_valid,
                       fault.desc, fault.fault_cause, fault.segment_sent, fault.ecc_corrected};

  always @(negedge core_clk)
    if (!core_rst) begin
      cycle <= cycle + 1;
      if (((clean_out ^ fault_out) & care) != '0) begin
        if (mismatches == 0) begin
          first_mismatch = cycle;
          $display("MISMATCH cycle %0d clean %h fault %h", cycle, clean_out, fault_out);
        end
        mismatches++;
      end
      corrected_clean += int'(clean.ecc_corrected);
      corrected_fault += int'(fault.ecc_corrected);
      cause_double    += int'(fault.fault_cause[CAUSE_RAM_DOUBLE]);
      if (clean.desc_pop) begin
        segments[0]++;
        truncated[0] += int'(clean.desc.status[STATUS_TRUNCATED]);
      end
      if (fault.desc_pop) begin
        segments[1]++;
        truncated[1] += int'(fault.desc.status[STATUS_TRUNCATED]);
      end
    end

  always @(posedge rx_clk)
    if (!rx_rst && clean.wr_ready !== fault.wr_ready) begin
      if (mismatches == 0)
        $display("MISMATCH wr_ready at rx time %0t", $time);
      mismatches++;
    end

  // Error pulses of the memory under test, faulty lane only
  always @(negedge core_clk)
    if (!core_rst) begin
      case (ram)
        "infifo_new", "infifo_line", "infifo_head", "infifo_ahead": begin
          memory_single += int'(fault.dut.in_fifo.ecc_single);
          memory_double += int'(fault.dut.in_fifo.ecc_double);
        end
        "row", "state", "neighbour": begin
          memory_single += int'(fault.dut.predictor.ecc_single);
          memory_double += int'(fault.dut.predictor.ecc_double);
        end
        "accumulator": begin
          memory_single += int'(fault.dut.coder.adapt.ecc_single);
          memory_double += int'(fault.dut.coder.adapt.ecc_double);
        end
        "outfifo", "outfifo_tail": begin
          memory_single += int'(fault.dut.coder.fifo.ecc_single);
          memory_double += int'(fault.dut.coder.fifo.ecc_double);
          scrubbed      += int'(fault.dut.coder.fifo.scrub_corrected);
        end
        default: ;
      endcase
    end

  // -------------------------------------------------------------------------
  // Segment record for the checker
  // -------------------------------------------------------------------------

  int dump_file;

  always @(negedge core_clk)
    if (!core_rst && dump_file != 0) begin
      if (clean.out_pop)
        $fdisplay(dump_file, "WORD 0 %h", clean.out_data);
      if (fault.out_pop)
        $fdisplay(dump_file, "WORD 1 %h", fault.out_data);
      if (clean.desc_pop)
        $fdisplay(dump_file, "DESC 0 %0d %0d %0d %0d %h %0d %0d", clean.desc.frame,
                  clean.desc.words, clean.desc.lines, clean.desc.samples,
                  clean.desc.cause, clean.desc.status, clean.desc.mode);
      if (fault.desc_pop)
        $fdisplay(dump_file, "DESC 1 %0d %0d %0d %0d %h %0d %0d", fault.desc.frame,
                  fault.desc.words, fault.desc.lines, fault.desc.samples,
                  fault.desc.cause, fault.desc.status, fault.desc.mode);
    end

  // -------------------------------------------------------------------------
  // RAM flips
  // -------------------------------------------------------------------------

  task automatic flip_ram_bit(input int where, input int index);
    case (ram)
      "infifo_new", "infifo_line", "infifo_head", "infifo_ahead":
        fault.dut.in_fifo.memory[where][index] = ~fault.dut.in_fifo.memory[where][index];
      "row": begin
        fault.dut.predictor.g_row_bank[0].mem[where][index] =
          ~fault.dut.predictor.g_row_bank[0].mem[where][index];
        if (mode == "truncate")
          clean.dut.predictor.g_row_bank[0].mem[where][index] =
            ~clean.dut.predictor.g_row_bank[0].mem[where][index];
      end
      "state":
        fault.dut.predictor.state_mem[where][index] = ~fault.dut.predictor.state_mem[where][index];
      "neighbour":
        fault.dut.predictor.neighbour_mem[where][index] =
          ~fault.dut.predictor.neighbour_mem[where][index];
      "accumulator":
        fault.dut.coder.adapt.ram[where][index] = ~fault.dut.coder.adapt.ram[where][index];
      "outfifo", "outfifo_tail":
        fault.dut.coder.fifo.memory[where][index] = ~fault.dut.coder.fifo.memory[where][index];
      default: $fatal(1, "unknown memory %s", ram);
    endcase
  endtask

  // Waits until the chosen word was written, then flips it before any read
  task automatic wait_for_write(output int where);
    forever begin
      @(negedge core_clk);
      if (cycle >= at)
        case (ram)
          "row":
            if (fault.dut.predictor.row_we && int'(fault.dut.predictor.row_waddr) == address
                && fault.dut.predictor.ctx[18].row == 0) begin
              where = address;
              break;
            end
          "state":
            if (fault.dut.predictor.state_we && int'(fault.dut.predictor.state_waddr) == address) begin
              where = address;
              break;
            end
          // A word of a right-edge pixel is read by no sample, only by the walk
          "neighbour":
            if (fault.dut.predictor.neighbour_we && int'(fault.dut.predictor.neighbour_waddr) == address
                && fault.dut.predictor.valid[19] && !fault.dut.predictor.ctx[19].right) begin
              where = address;
              break;
            end
          "accumulator":
            if (fault.dut.coder.adapt.ram_write
                && int'(fault.dut.coder.adapt.ram_write_addr) == address) begin
              where = address;
              break;
            end
          "outfifo":
            if (fault.dut.coder.fifo.store) begin
              where = int'(fault.dut.coder.fifo.store_address);
              break;
            end
          "outfifo_tail":
            if (fault.dut.seg_done) begin
              where = (int'(fault.dut.coder.fifo.write_pointer) + 511) % 512;
              break;
            end
          default: $fatal(1, "unknown memory %s", ram);
        endcase
    end
    @(negedge core_clk);
  endtask

  task automatic inject_ram();
    int where;
    int written;
    int occupied;
    case (ram)
      "infifo_new", "infifo_line", "infifo_head", "infifo_ahead": begin
        // A line is in progress at cycle at, so the FIFO holds words.
        wait (cycle >= at);
        @(negedge rx_clk);
        written  = int'(fault.dut.in_fifo.write_pointer);
        occupied = (written - int'(fault.dut.in_fifo.read_pointer)) & 2047;
        if (ram == "infifo_ahead")
          where = written % 1024;
        else if (ram == "infifo_new" || ram == "infifo_line")
          where = (written + 1023) % 1024;
        else
          where = (int'(fault.dut.in_fifo.read_pointer) + 1) % 1024;
        $display("NOTE input FIFO holds %0d words at the flip", occupied);
      end
      default: wait_for_write(where);
    endcase
    flip_ram_bit(where, bit_first);
    if (bits == 2)
      flip_ram_bit(where, bit_second);
    $display("INJECT ram %s word %0d bits %0d %0d count %0d at cycle %0d",
             ram, where, bit_first, bit_second, bits, cycle);
  endtask

  // -------------------------------------------------------------------------
  // Flip-flop flips
  // -------------------------------------------------------------------------

  // The flip took when the flipped copy now differs from an untouched one
  function automatic int first_copy(input int mask, input bit set);
    for (int copy = 0; copy < 3; copy++)
      if (mask[copy] == set)
        return copy;
    return 0;
  endfunction

  int took;
  int flop_phase;

  task automatic inject_flop();
    wait (cycle >= at);
    @(negedge core_clk);
    while (phase >= 0 && int'(`VOTED.phase) != phase)
      @(negedge core_clk);
    for (int copy = 0; copy < 3; copy++)
      if (copies[copy])
        flip_lane_ctrl(copy, flop);
    took = int'(flip_lane_ctrl_read(first_copy(copies, 1), flop)
                !== flip_lane_ctrl_read(first_copy(copies, 0), flop));
    $display("INJECT flop %0d %s copies %0d at cycle %0d phase %0d took %0d", flop,
             flip_lane_ctrl_name(flop), copies, cycle, int'(`VOTED.phase), took);
    flop_phase = int'(`VOTED.phase);
  endtask

  // -------------------------------------------------------------------------
  // Forced vote
  // -------------------------------------------------------------------------

  // One copy's vote of desc_valid is held at 0 for one clock edge while a
  // descriptor waits and words of the lane are still in the output FIFO.
  // The force took when that copy's register differs from the clean twin's.
  task automatic force_vote();
    wait (cycle >= at);
    @(negedge core_clk);
    while (!(`VOTED.desc_valid && fault.desc_valid && fault.out_valid))
      @(negedge core_clk);
    case (vote_copy)
      0: force fault.dut.ctrl.copy_0.v.desc_valid = 1'b0;
      1: force fault.dut.ctrl.copy_1.v.desc_valid = 1'b0;
      default: force fault.dut.ctrl.copy_2.v.desc_valid = 1'b0;
    endcase
    $display("INJECT vote desc_valid copy %0d at cycle %0d", vote_copy, cycle);
    @(posedge core_clk);
    #1;
    case (vote_copy)
      0: begin
        release fault.dut.ctrl.copy_0.v.desc_valid;
        took = int'(fault.dut.ctrl.copy_0.state_q.desc_valid !== clean.dut.ctrl.copy_0.state_q.desc_valid);
      end
      1: begin
        release fault.dut.ctrl.copy_1.v.desc_valid;
        took = int'(fault.dut.ctrl.copy_1.state_q.desc_valid !== clean.dut.ctrl.copy_1.state_q.desc_valid);
      end
      default: begin
        release fault.dut.ctrl.copy_2.v.desc_valid;
        took = int'(fault.dut.ctrl.copy_2.state_q.desc_valid !== clean.dut.ctrl.copy_2.state_q.desc_valid);
      end
    endcase
  endtask

  // -------------------------------------------------------------------------
  // Wait count at its time-out
  // -------------------------------------------------------------------------

  // The wait count of each copy is its own and not voted, so one copy's
  // count is set to the time-out state while the voted phase is the one
  // asked for. That copy takes the time-out alone, and the other two must
  // outvote it. The set took when the copy's state differs from the clean
  // twin's after the edge. Copy 3 sets all three, which the planted run
  // uses.
  task automatic force_timeout();
    wait (cycle >= at);
    @(negedge core_clk);
    while (int'(`VOTED.phase) != phase)
      @(negedge core_clk);
    if (vote_copy == 0 || vote_copy == 3)
      fault.dut.ctrl.copy_0.wait_count = hsi_lane_ctrl_pkg::WAIT_TIMEOUT;
    if (vote_copy == 1 || vote_copy == 3)
      fault.dut.ctrl.copy_1.wait_count = hsi_lane_ctrl_pkg::WAIT_TIMEOUT;
    if (vote_copy == 2 || vote_copy == 3)
      fault.dut.ctrl.copy_2.wait_count = hsi_lane_ctrl_pkg::WAIT_TIMEOUT;
    flop_phase = int'(`VOTED.phase);
    $display("INJECT timeout copy %0d at cycle %0d phase %0d", vote_copy, cycle, flop_phase);
    @(posedge core_clk);
    #1;
    case (vote_copy)
      1: took = int'(fault.dut.ctrl.copy_1.state_q !== clean.dut.ctrl.copy_1.state_q);
      2: took = int'(fault.dut.ctrl.copy_2.state_q !== clean.dut.ctrl.copy_2.state_q);
      default: took = int'(fault.dut.ctrl.copy_0.state_q !== clean.dut.ctrl.copy_0.state_q);
    endcase
  endtask

  // -------------------------------------------------------------------------
  // Read-ahead flips
  // -------------------------------------------------------------------------

  // Both held words are live when the flip is made.
  task automatic flip_ahead();
    wait (cycle >= at);
    @(negedge core_clk);
    while (!(fault.dut.ahead_count == 2'd2 && !fault.dut.pop_pending))
      @(negedge core_clk);
    fault.dut.ahead_word[held][bit_first] = ~fault.dut.ahead_word[held][bit_first];
    if (bits == 2)
      fault.dut.ahead_word[held][bit_second] = ~fault.dut.ahead_word[held][bit_second];
    $display("INJECT ahead word %0d bits %0d %0d count %0d at cycle %0d",
             held, bit_first, bit_second, bits, cycle);
    took = 1;
  endtask

  // -------------------------------------------------------------------------
  // Walk and pointer copy flips
  // -------------------------------------------------------------------------

  task automatic flip_group(input int copy, input int index);
    case (group)
      "infifo_walk":      flip_infifo_walk(copy, index);
      "infifo_write":     flip_infifo_write(copy, index);
      "infifo_read":      flip_infifo_read(copy, index);
      "outfifo_walk":     flip_outfifo_walk(copy, index);
      "outfifo_pointer":  flip_outfifo_pointer(copy, index);
      "accumulator_walk": flip_accumulator_walk(copy, index);
      "pred_scrub":       flip_pred_scrub(copy, index);
      default:            $fatal(1, "unknown group %s", group);
    endcase
  endtask

  function automatic logic read_group(input int copy, input int index);
    case (group)
      "infifo_walk":      return flip_infifo_walk_read(copy, index);
      "infifo_write":     return flip_infifo_write_read(copy, index);
      "infifo_read":      return flip_infifo_read_read(copy, index);
      "outfifo_walk":     return flip_outfifo_walk_read(copy, index);
      "outfifo_pointer":  return flip_outfifo_pointer_read(copy, index);
      "accumulator_walk": return flip_accumulator_walk_read(copy, index);
      "pred_scrub":       return flip_pred_scrub_read(copy, index);
      default:            return 1'bx;
    endcase
  endfunction

  function automatic string group_name(input int index);
    case (group)
      "infifo_walk":      return flip_infifo_walk_name(index);
      "infifo_write":     return flip_infifo_write_name(index);
      "infifo_read":      return flip_infifo_read_name(index);
      "outfifo_walk":     return flip_outfifo_walk_name(index);
      "outfifo_pointer":  return flip_outfifo_pointer_name(index);
      "accumulator_walk": return flip_accumulator_walk_name(index);
      "pred_scrub":       return flip_pred_scrub_name(index);
      default:            return "none";
    endcase
  endfunction

  // A walk flip waits for the voted step of its walk and for a live word at
  // the walk address. Input FIFO words are live between the read pointer and
  // the write pointer, output FIFO words up to the committed pointer, and
  // accumulator words only while a coded segment is open, when the walk
  // stands still, so that walk is flipped while it runs instead.
  function automatic bit walk_ready();
    int live;
    case (group)
      "infifo_walk": begin
        live = (int'(fault.dut.in_fifo.write_pointer) - int'(fault.dut.in_fifo.read_pointer)) & 2047;
        return (step < 0 || fault.dut.in_fifo.scrub_step[step])
               && ((int'(fault.dut.in_fifo.scrub_address)
                    - int'(fault.dut.in_fifo.read_pointer)) & 1023) < live;
      end
      "outfifo_walk":
        return (step < 0 || fault.dut.coder.fifo.scrub_step[step])
               && ((int'(fault.dut.coder.fifo.scrub_address)
                    - int'(fault.dut.coder.fifo.read_pointer)) & 511)
                  < int'(fault.dut.coder.fifo.readable);
      "accumulator_walk":
        return step < 0 || !fault.dut.coder.open;
      default:
        return 1'b1;
    endcase
  endfunction

  int walk_step;
  int walk_wait;
  int walk_pass;
  bit walk_flipped;

  // The sinks stop popping for 3,000 of every 3,500 cycles while an output
  // FIFO walk flip waits, so that the FIFO holds live words, and for 200
  // cycles after the flip, longer than a step that seeks a failed bit. A
  // segment cut for want of room would fail the run's segment check.
  task automatic inject_walk();
    int waited;
    wait (cycle >= at);
    @(negedge core_clk);
    waited = 0;
    while (!walk_ready() && cycle < cycles) begin
      if (group == "outfifo_walk")
        pop_hold = waited % 3500 < 3000;
      waited++;
      @(negedge core_clk);
    end
    if (!walk_ready()) begin
      pop_hold = 1'b0;
      return;
    end
    for (int copy = 0; copy < 3; copy++)
      if (copies[copy])
        flip_group(copy, flop);
    took = int'(read_group(first_copy(copies, 1), flop) !== read_group(first_copy(copies, 0), flop));
    walk_step    = step;
    walk_flipped = 1'b1;
    $display("INJECT %s flop %0d %s copies %0d at cycle %0d step %0d took %0d", group, flop,
             group_name(flop), copies, cycle, step, took);
    if (pop_hold) begin
      repeat (200) @(negedge core_clk);
      pop_hold = 1'b0;
    end
  endtask

  // Cycles after the flip until the walk's next pass, counting only cycles
  // in which the walk can advance: input FIFO cycles with a word at the head
  // or on its way, every output FIFO cycle, accumulator cycles outside a
  // coded segment.
  always @(negedge core_clk)
    if (!core_rst && walk_flipped && walk_pass < 0) begin
      case (group)
        "infifo_walk":
          if (fault.dut.in_fifo.scrub_pass)
            walk_pass = walk_wait;
          else if (fault.dut.in_fifo.scrub_slot || fault.dut.in_fifo.repair_pending)
            walk_wait++;
        "outfifo_walk":
          if (fault.dut.coder.fifo.scrub_pass)
            walk_pass = walk_wait;
          else
            walk_wait++;
        "accumulator_walk":
          if (fault.dut.coder.adapt.scrub_pass)
            walk_pass = walk_wait;
          else if (!fault.dut.coder.open)
            walk_wait++;
        default: ;
      endcase
    end

  // -------------------------------------------------------------------------
  // Forced vote of a pointer or walk copy
  // -------------------------------------------------------------------------

  // One bit of one copy's own vote is inverted from a falling edge of its
  // clock to just after the next rising edge. The value is taken before the
  // force, so that the force does not loop back through the vote.
  logic [63:0] forced;

  `define FORCE_VOTE(PATH, STATE, CLOCK) \
    begin \
      forced = 64'(fault.dut.PATH.voted) ^ (64'd1 << vote_bit); \
      force fault.dut.PATH.voted = $bits(fault.dut.PATH.voted)'(forced); \
      @(posedge CLOCK); \
      #1; \
      release fault.dut.PATH.voted; \
      took = int'(fault.dut.PATH.STATE !== clean.dut.PATH.STATE); \
    end

  task automatic force_group_vote();
    string target;
    target = $sformatf("%s%0d", group, vote_copy);
    wait (cycle >= at);
    if (group == "infifo_write")
      @(negedge rx_clk);
    else
      @(negedge core_clk);
    $display("INJECT vote %s copy %0d bit %0d at cycle %0d", group, vote_copy, vote_bit, cycle);
    case (target)
      "infifo_write0":     `FORCE_VOTE(in_fifo.write_0, state, rx_clk)
      "infifo_write1":     `FORCE_VOTE(in_fifo.write_1, state, rx_clk)
      "infifo_write2":     `FORCE_VOTE(in_fifo.write_2, state, rx_clk)
      "infifo_read0":      `FORCE_VOTE(in_fifo.read_0, state, core_clk)
      "infifo_read1":      `FORCE_VOTE(in_fifo.read_1, state, core_clk)
      "infifo_read2":      `FORCE_VOTE(in_fifo.read_2, state, core_clk)
      "infifo_walk0":      `FORCE_VOTE(in_fifo.walk_0, state, core_clk)
      "infifo_walk1":      `FORCE_VOTE(in_fifo.walk_1, state, core_clk)
      "infifo_walk2":      `FORCE_VOTE(in_fifo.walk_2, state, core_clk)
      "outfifo_pointer0":  `FORCE_VOTE(coder.fifo.pointer_0, state, core_clk)
      "outfifo_pointer1":  `FORCE_VOTE(coder.fifo.pointer_1, state, core_clk)
      "outfifo_pointer2":  `FORCE_VOTE(coder.fifo.pointer_2, state, core_clk)
      "outfifo_walk0":     `FORCE_VOTE(coder.fifo.walk_0, state, core_clk)
      "outfifo_walk1":     `FORCE_VOTE(coder.fifo.walk_1, state, core_clk)
      "outfifo_walk2":     `FORCE_VOTE(coder.fifo.walk_2, state, core_clk)
      "accumulator_walk0": `FORCE_VOTE(coder.adapt.walk_0, state, core_clk)
      "accumulator_walk1": `FORCE_VOTE(coder.adapt.walk_1, state, core_clk)
      "accumulator_walk2": `FORCE_VOTE(coder.adapt.walk_2, state, core_clk)
      "pred_scrub0":       `FORCE_VOTE(predictor.scrub_0, state_q, core_clk)
      "pred_scrub1":       `FORCE_VOTE(predictor.scrub_1, state_q, core_clk)
      "pred_scrub2":       `FORCE_VOTE(predictor.scrub_2, state_q, core_clk)
      default:             $fatal(1, "no vote of %s copy %0d", group, vote_copy);
    endcase
  endtask

  `undef FORCE_VOTE

  // -------------------------------------------------------------------------
  // Datapath flips
  // -------------------------------------------------------------------------

  int hit_open;
  int hit_frame;

  // The datapath flip task is built only into its own binary, because its
  // writes to every register slow the simulation down about threefold.
  // Copy 0 of the task is the faulty twin and copy 1 the clean one. The flip
  // is made the given number of cycles after the segment of the given frame
  // opens.
`ifdef HSI_DATAPATH
  task automatic inject_datapath();
    @(negedge core_clk);
    while (!(fault.open_valid && int'(fault.open_frame) == frame) && cycle < cycles)
      @(negedge core_clk);
    repeat (at) @(negedge core_clk);
    hit_open  = int'(fault.open_valid);
    hit_frame = int'(fault.open_frame);
    flip_datapath(0, flop);
    took = int'(flip_datapath_read(0, flop) !== flip_datapath_read(1, flop));
    $display("INJECT datapath %0d %s at cycle %0d open %0d frame %0d took %0d", flop,
             flip_datapath_name(flop), cycle, hit_open, hit_frame, took);
  endtask
`endif

  // -------------------------------------------------------------------------
  // Sequence
  // -------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("mode=%s", mode)) mode = "clean";
    if (!$value$plusargs("ram=%s", ram)) ram = "";
    if (!$value$plusargs("flop=%d", flop)) flop = 0;
    if (!$value$plusargs("copies=%d", copies)) copies = 1;
    if (!$value$plusargs("phase=%d", phase)) phase = -1;
    if (!$value$plusargs("at=%d", at)) at = 5000;
    if (!$value$plusargs("bits=%d", bits)) bits = 1;
    if (!$value$plusargs("address=%d", address)) address = 0;
    if (!$value$plusargs("bit=%d", bit_first)) bit_first = 0;
    if (!$value$plusargs("bit2=%d", bit_second)) bit_second = bit_first + 1;
    if (!$value$plusargs("group=%s", group)) group = "";
    if (!$value$plusargs("step=%d", step)) step = -1;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 3400 * LINES * 3 / 4 + 8000;
    if (!$value$plusargs("copy=%d", vote_copy)) vote_copy = 0;
    if (!$value$plusargs("word=%d", held)) held = 0;
    if (!$value$plusargs("vote_bit=%d", vote_bit)) vote_bit = 0;
    if (!$value$plusargs("frame=%d", frame)) frame = 2;
    if ($value$plusargs("dump=%s", dump))
      dump_file = $fopen(dump, "w");

    // An injected RAM word differs in its corrected-error pulse only.
    ignore_corrected = mode == "ram" || mode == "ahead";

    // The sinks stop popping around the flip of a segment's last word, so
    // that the word is still stored when its descriptor leaves.
    if (ram == "outfifo_tail")
      fork
        begin
          wait (cycle >= at);
          pop_hold = 1'b1;
          wait (cycle >= at + 2000);
          pop_hold = 1'b0;
        end
      join_none
    care = '1;
    if (ignore_corrected)
      care.ecc_corrected = 1'b0;

    cycle = 0;
    took = 0;
    flop_phase = -1;
    walk_step = -1;
    walk_wait = 0;
    walk_pass = -1;
    walk_flipped = 1'b0;
    hit_open = 0;
    hit_frame = -1;
    mismatches = 0;
    corrected_clean = 0;
    corrected_fault = 0;
    memory_single = 0;
    memory_double = 0;
    scrubbed = 0;
    cause_double = 0;
    segments = '{0, 0};
    truncated = '{0, 0};

    repeat (4) @(posedge rx_clk);
    rx_rst = 1'b0;
    repeat (4) @(posedge core_clk);
    core_rst = 1'b0;

    // A truncate run flips the same row buffer word in both twins, so that
    // both truncate a segment, and one flip-flop of the faulty twin while
    // the truncation runs.
    fork
      if (mode == "flop" || mode == "truncate") inject_flop();
      if (mode == "vote") force_vote();
      if (mode == "timeout") force_timeout();
      if (mode == "ahead") flip_ahead();
      if (mode == "ram" || mode == "truncate") inject_ram();
      if (mode == "walk") inject_walk();
      if (mode == "group_vote") force_group_vote();
`ifdef HSI_DATAPATH
      if (mode == "datapath") inject_datapath();
`endif
      if (mode == "packet") begin
        wait (cycle >= at);
        @(negedge core_clk);
        packet_pulse = 1'b1;
        @(negedge core_clk);
        packet_pulse = 1'b0;
        $display("INJECT packet_double at cycle %0d", cycle);
      end
    join_none

    wait (cycle >= cycles);
    if (dump_file != 0)
      $fclose(dump_file);
    $display("SUMMARY mode %s mismatches %0d first %0d segments %0d segments_fault %0d truncated %0d truncated_fault %0d corrected_clean %0d corrected_fault %0d single %0d double %0d cause_double %0d scrubbed %0d took %0d phase %0d walk_step %0d walk_pass %0d hit_open %0d hit_frame %0d",
             mode, mismatches, mismatches != 0 ? first_mismatch : -1, segments[0], segments[1],
             truncated[0], truncated[1], corrected_clean, corrected_fault, memory_single,
             memory_double, cause_double, scrubbed, took, flop_phase, walk_step, walk_pass, hit_open, hit_frame);
    $finish;
  end

endmodule
