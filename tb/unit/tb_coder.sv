// ---------------------------------------------------------------------------
// tb_coder.sv
// Coder output words against the model segment
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_coder #(
  parameter int NBANDS    = 160,
  parameter int SEG_LINES = 4
);

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic [2:0]  tap = '0;
  logic        start = 1'b0;
  logic        raw = 1'b0;
  logic [18:0] word_limit = '1;
  logic        init_valid = 1'b0;
  logic [7:0]  init_band = '0;
  logic [5:0]  init_limit = '0;
  logic        mapped_valid = 1'b0;
  logic [15:0] mapped = '0;
  logic [7:0]  mapped_band = '0;
  logic        mapped_first = 1'b0;
  logic        mapped_last = 1'b0;
  logic        flush = 1'b0;
  logic        clear = 1'b0;
  logic        seg_done;
  logic [18:0] seg_words;
  logic        limit_hit;
  logic        overflow;
  logic [9:0]  fifo_free;
  logic        out_pop;
  logic        out_valid;
  logic [63:0] out_data;
  logic        ecc_single;
  logic        ecc_double;

  hsi_coder #(.NBANDS(NBANDS), .SEG_LINES(SEG_LINES)) dut (.*);

  always #6.667 clk = ~clk;

  // ---------------------------------------------------------------------------
  // Test files
  // ---------------------------------------------------------------------------

  // mapped word: [25] last, [24] first, [23:16] band, [15:0] mapped
  typedef struct {
    string mapped_file;
    string words_file;
    int    raw;
    int    tap;
    int    word_limit;
    int    stop_after;
    int    gap;
    int    clear;
  } segment_t;

  segment_t    plan [$];
  logic [25:0] stimulus [$];
  logic [63:0] expected [$];
  logic [5:0]  limits [NBANDS];
  int          errors;

  task automatic read_hex(string path, output logic [63:0] words [$]);
    int fd, count;
    logic [63:0] word;
    fd = $fopen(path, "r");
    if (fd == 0)
      $fatal(1, "TEST FAILED cannot open %s", path);
    words = {};
    while (!$feof(fd)) begin
      count = $fscanf(fd, "%h\n", word);
      if (count != 1)
        break;
      words.push_back(word);
    end
    $fclose(fd);
  endtask

  task automatic read_plan(string path);
    int fd, count;
    segment_t entry;
    fd = $fopen(path, "r");
    if (fd == 0)
      $fatal(1, "TEST FAILED cannot open %s", path);
    while (!$feof(fd)) begin
      count = $fscanf(fd, "%s %s %d %d %d %d %d %d\n", entry.mapped_file, entry.words_file, entry.raw,
                      entry.tap, entry.word_limit, entry.stop_after, entry.gap, entry.clear);
      if (count != 8)
        break;
      plan.push_back(entry);
    end
    $fclose(fd);
    if (plan.size() == 0)
      $fatal(1, "TEST FAILED empty plan %s", path);
  endtask

  // ---------------------------------------------------------------------------
  // Output side
  // ---------------------------------------------------------------------------

  int stall_percent;
  int received;
  int segment;
  int done_count;
  int done_words;
  int flags_seen;
  int overflow_seen;
  int limit_seen;

  // Pops stall at random, with an occasional long stall of a few hundred
  // cycles, and are raised only while a word is valid.
  int   long_stall;
  logic pop_enable = 1'b0;
  always @(posedge clk) begin
    if (long_stall > 0)
      long_stall <= long_stall - 1;
    else if ($urandom_range(2999) == 0)
      long_stall <= $urandom_range(400, 100);
    pop_enable <= !rst && long_stall == 0 && $urandom_range(99) >= stall_percent;
  end

  assign out_pop = out_valid && pop_enable;

  always @(posedge clk) begin
    if (!rst && out_valid && out_pop) begin
      if (!compare_enable) begin
      end else if (received >= expected.size()) begin
        errors++;
        if (errors <= 10)
          $display("MISMATCH segment %0d: extra word %0d %h", segment, received, out_data);
      end else if (out_data !== expected[received]) begin
        errors++;
        if (errors <= 10)
          $display("MISMATCH segment %0d word %0d: got %h expected %h",
                   segment, received, out_data, expected[received]);
      end
      received++;
    end
    if (!rst && seg_done) begin
      done_count++;
      done_words = seg_words;
    end
    if (!rst && (ecc_single || ecc_double))
      flags_seen++;
    if (!rst && overflow)
      overflow_seen++;
    if (!rst && limit_hit)
      limit_seen++;
  end

  // ---------------------------------------------------------------------------
  // RAM error injection
  // ---------------------------------------------------------------------------

  // Bits are flipped in the accumulator RAM and in the output FIFO by
  // hierarchical name, so this build depends on the coder's internal names.
  // A single flip must leave the output exact, a double flip must be flagged.
  int  inject;
  int  injected;
  int  singles_seen;
  int  doubles_seen;
  bit  compare_enable = 1'b1;

`ifdef INJECT
  task automatic flip_accumulator(int bits);
    int address, first, second;
    address = $urandom_range(NBANDS - 1);
    first   = $urandom_range(23);
    do second = $urandom_range(23); while (second == first);
    dut.adapt.ram[address][first] = ~dut.adapt.ram[address][first];
    if (bits == 2)
      dut.adapt.ram[address][second] = ~dut.adapt.ram[address][second];
  endtask

  task automatic flip_output_word();
    logic [8:0] address;
    int         position;
    address  = 9'(dut.fifo.write_pointer - 10'd1);
    position = $urandom_range(71);
    dut.fifo.memory[address][position] = ~dut.fifo.memory[address][position];
  endtask

  // A free word is stored again before it is read, so a flip there must
  // raise no flag, and the output FIFO walk must not write it back.
  task automatic flip_free_word();
    logic [8:0] address;
    int         position;
    address  = 9'(dut.fifo.write_pointer + dut.fifo.free / 2);
    position = $urandom_range(71);
    dut.fifo.memory[address][position] = ~dut.fifo.memory[address][position];
  endtask
`else
  task automatic flip_accumulator(int bits);
    $fatal(1, "TEST FAILED RAM injection needs a build with INJECT");
  endtask

  task automatic flip_output_word();
    $fatal(1, "TEST FAILED RAM injection needs a build with INJECT");
  endtask

  task automatic flip_free_word();
    $fatal(1, "TEST FAILED RAM injection needs a build with INJECT");
  endtask
`endif

  // ---------------------------------------------------------------------------
  // Write flag upsets
  // ---------------------------------------------------------------------------

  // One accumulator write flag is set by hierarchical name in bubble cycles
  // of a coded line, from coded sample upset_at on. It is set at the falling
  // edge, so the next rising edge sees it whatever the input does there.
  // Every upset must leave the output exact.
  string upset;
  int    upset_at;
  int    upsets;
  int    upset_writes;
  int    coded_samples;

`ifdef INJECT
  localparam int UPSETS = 100;

  function automatic bit upset_bubble();
    if (dut.restart || !dut.open || dut.raw_segment)
      return 1'b0;
    case (upset)
      "scrub": return !dut.adapt.s4_valid && !dut.adapt.s4_scrub;
      "fix":   return !dut.adapt.s5_valid && !dut.adapt.s5_fix;
      "write": return !dut.adapt.s5_valid && !dut.adapt.s5_write;
      "ram":   return !dut.adapt.s5_write && !dut.adapt.ram_write;
      default: $fatal(1, "TEST FAILED unknown upset %s", upset);
    endcase
    return 1'b0;
  endfunction

  // The walk flags are set in all three copies, so that the vote carries
  // the upset as a single flag did.
  task automatic set_flag();
    case (upset)
      "scrub": begin
        dut.adapt.walk_0.stages[3] = 1'b1;
        dut.adapt.walk_1.stages[3] = 1'b1;
        dut.adapt.walk_2.stages[3] = 1'b1;
      end
      "fix": begin
        dut.adapt.walk_0.fix = 1'b1;
        dut.adapt.walk_1.fix = 1'b1;
        dut.adapt.walk_2.fix = 1'b1;
      end
      "write": dut.adapt.s5_write  = 1'b1;
      "ram":   dut.adapt.ram_write = 1'b1;
      default: $fatal(1, "TEST FAILED unknown upset %s", upset);
    endcase
  endtask

  initial begin
    coded_samples = 0;
    upsets        = 0;
    upset_writes  = 0;
    if (!$value$plusargs("upset=%s", upset))
      upset = "";
    else if (!$value$plusargs("upset_at=%d", upset_at))
      $fatal(1, "TEST FAILED missing +upset_at");
  end

  // Samples and RAM writes are counted in the process that sets the flags,
  // so their order within the falling edge is fixed.
  logic sample_write = 1'b0;

  always @(negedge clk)
    if (!rst && upset != "") begin
      if (dut.adapt.in_valid && !dut.adapt.raw)
        coded_samples++;
      if (upsets > 0 && dut.open && !dut.raw_segment && dut.adapt.ram_write && !sample_write)
        upset_writes++;
      sample_write = dut.adapt.s5_write;
      if (coded_samples >= upset_at && upsets < UPSETS && upset_bubble()) begin
        set_flag();
        upsets++;
        if (upset == "ram")
          upset_writes++;
      end
    end
`else
  initial begin
    upsets = 0;
    if (!$value$plusargs("upset=%s", upset))
      upset = "";
    else
      $fatal(1, "TEST FAILED flag upsets need a build with INJECT");
  end
`endif

  always @(posedge clk) begin
    if (!rst && ecc_single) singles_seen++;
    if (!rst && ecc_double) doubles_seen++;
  end

  initial begin
    injected = 0;
    if (!$value$plusargs("inject=%d", inject)) inject = 0;
    if (inject != 0) begin
      wait (segment == 0 && received > 200);
      while (segment == 0 && received < expected.size() - 50) begin
        repeat ($urandom_range(1500, 500)) @(negedge clk);
        if (inject == 2) begin
          compare_enable = 1'b0;
          flip_accumulator(2);
          injected++;
          break;
        end
        if (inject == 3) begin
          if (dut.fifo.free >= 4) begin
            flip_free_word();
            injected++;
          end
        end else if (injected % 2 == 0)
          flip_accumulator(1);
        else
          flip_output_word();
        if (inject != 3)
          injected++;
      end
      $display("injected %0d %s errors", injected, inject == 2 ? "double" : inject == 3 ? "free-word" : "single");
    end
  end

  // ---------------------------------------------------------------------------
  // Input side
  // ---------------------------------------------------------------------------

  task automatic feed(segment_t entry);
    logic [63:0] words [$];
    int spacing, fed;

    read_hex(entry.mapped_file, words);
    stimulus = {};
    foreach (words[i]) stimulus.push_back(words[i][25:0]);
    read_hex(entry.words_file, expected);
    if (stimulus.size() == 0 || expected.size() == 0)
      $fatal(1, "TEST FAILED empty case files for segment %0d", segment);

    received   = 0;
    done_count = 0;
    compare_enable = 1'b1;

    tap        <= 3'(entry.tap);
    raw        <= entry.raw != 0;
    word_limit <= entry.word_limit < 0 ? '1 : 19'(entry.word_limit);
    start      <= 1'b1;
    @(posedge clk);
    start <= 1'b0;
    @(posedge clk);

    // limit_hit of the previous segment may stay up until the cycle after start
    limit_seen = 0;

    for (int z = 0; z < NBANDS; z++) begin
      init_valid <= 1'b1;
      init_band  <= 8'(z);
      init_limit <= limits[z];
      @(posedge clk);
    end
    init_valid <= 1'b0;
    @(posedge clk);

    fed = 0;
    foreach (stimulus[i]) begin
      if (entry.stop_after >= 0 && fed == entry.stop_after)
        break;
      if (entry.word_limit >= 0 && limit_seen > 0)
        break;
      mapped_valid <= 1'b1;
      {mapped_last, mapped_first, mapped_band, mapped} <= stimulus[i];
      @(posedge clk);
      mapped_valid <= 1'b0;
      mapped_last  <= 1'b0;
      fed++;
      spacing = 2;
      if (entry.gap > 0 && $urandom_range(3) == 0)
        spacing += $urandom_range(entry.gap, 1);
      repeat (spacing) @(posedge clk);
    end

    // A clear abandons the segment, keeping the words already written.
    if (entry.clear != 0) begin
      clear <= 1'b1;
      @(posedge clk);
      clear <= 1'b0;
      $display("segment %0d: cleared after %0d of %0d samples", segment, fed, stimulus.size());
      return;
    end

    // A truncation closes the segment by flush, as the lane controller does.
    if (fed < stimulus.size()) begin
      repeat (20) @(posedge clk);
      if (done_count == 0) begin
        flush <= 1'b1;
        @(posedge clk);
        flush <= 1'b0;
      end
      $display("segment %0d: flushed after %0d of %0d samples, limit hit %0d cycles",
               segment, fed, stimulus.size(), limit_seen);
    end
  endtask

  task automatic finish_segment(segment_t entry);
    int waited;
    waited = 0;
    while ((done_count == 0 || received < expected.size()) && waited < 200000 && entry.clear == 0) begin
      @(posedge clk);
      waited++;
    end
    repeat (600) @(posedge clk);

    if (entry.clear != 0) begin
      if (done_count != 0) begin
        errors++;
        $display("MISMATCH segment %0d: seg_done after clear", segment);
      end
      $display("segment %0d: %0d words kept after the clear", segment, received);
      return;
    end

    // After a double-bit error the segment's length is not that of the model.
    if (!compare_enable) begin
      if (done_count != 1) begin
        errors++;
        $display("MISMATCH segment %0d: %0d seg_done pulses", segment, done_count);
      end
      $display("segment %0d: %0d words after the double-bit error, not compared", segment, received);
      return;
    end

    if (done_count != 1) begin
      errors++;
      $display("MISMATCH segment %0d: %0d seg_done pulses", segment, done_count);
    end else if (done_words != expected.size()) begin
      errors++;
      $display("MISMATCH segment %0d: seg_words %0d, expected %0d", segment, done_words, expected.size());
    end
    if (received != expected.size()) begin
      errors++;
      $display("MISMATCH segment %0d: %0d words popped, expected %0d", segment, received, expected.size());
    end
    if (entry.word_limit >= 0 && limit_seen == 0) begin
      errors++;
      $display("MISMATCH segment %0d: limit_hit never raised", segment);
    end
    if (entry.word_limit < 0 && limit_seen != 0) begin
      errors++;
      $display("MISMATCH segment %0d: limit_hit raised without a limit", segment);
    end
    $display("segment %0d: %0d words, seg_words %0d", segment, received, done_words);
  endtask

  initial begin
    string plan_file;
    logic [63:0] words [$];

    errors = 0;
    flags_seen = 0;
    overflow_seen = 0;
    long_stall = 0;
    if (!$value$plusargs("stall=%d", stall_percent)) stall_percent = 30;
    if (!$value$plusargs("plan=%s", plan_file))
      $fatal(1, "TEST FAILED missing +plan");
    read_plan(plan_file);
    if (!$value$plusargs("limits=%s", plan_file))
      $fatal(1, "TEST FAILED missing +limits");
    read_hex(plan_file, words);
    if (words.size() != NBANDS)
      $fatal(1, "TEST FAILED %0d limits for %0d bands", words.size(), NBANDS);
    foreach (words[i]) limits[i] = words[i][5:0];

    repeat (5) @(posedge clk);
    rst <= 1'b0;
    repeat (5) @(posedge clk);

    foreach (plan[i]) begin
      segment = i;
      feed(plan[i]);
      finish_segment(plan[i]);
    end

    if (overflow_seen != 0) begin
      errors++;
      $display("MISMATCH overflow raised in %0d cycles", overflow_seen);
    end
    if ((inject == 0 || inject == 3) && flags_seen != 0) begin
      errors++;
      $display("MISMATCH ECC flag raised in %0d cycles without a flip of a live word", flags_seen);
    end
    if (inject == 1 && (doubles_seen != 0 || singles_seen == 0)) begin
      errors++;
      $display("MISMATCH %0d single flips gave %0d corrected and %0d double reports",
               injected, singles_seen, doubles_seen);
    end
    if (inject == 3 && injected == 0) begin
      errors++;
      $display("MISMATCH no free output FIFO word was flipped");
    end
    if (inject == 2 && doubles_seen == 0) begin
      errors++;
      $display("MISMATCH double flip not reported");
    end
    if (upset != "" && upsets == 0) begin
      errors++;
      $display("MISMATCH no %s upset was made", upset);
    end
    if (upset != "")
      $display("upset: %0d %s flags set, %0d RAM writes without a sample", upsets, upset, upset_writes);
    if (inject != 0)
      $display("injection: %0d flips, %0d corrected, %0d double reports", injected, singles_seen, doubles_seen);

    if (errors == 0) begin
      $display("TEST PASSED tb_coder");
      $finish;
    end else
      $fatal(1, "TEST FAILED tb_coder: %0d errors", errors);
  end

  initial begin
    #2s;
    $fatal(1, "TEST FAILED tb_coder: time-out");
  end

endmodule
