// ---------------------------------------------------------------------------
// tb_rx_eye.sv
// Delay sweep of one tap under jitter
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_rx_eye;

  import hsi_pkg::*;

  localparam int NBANDS   = 8;
  localparam int TAP      = 3;
  localparam int SETTINGS = 128;

  // Link and source figures in ps
  localparam int UI_PS        = 2500;
  localparam int STEP_PS      = `HSI_DELAYF_STEP_PS;
  localparam int SPREAD_PS    = 800;
  localparam int SETUP_PS     = 320;
  localparam int HOLD_PS      = 320;
  localparam int SIGMAS       = 7;
  localparam int CLOCK_LAG_PS = 300;

  // Line plan in words and bits
  localparam int SAMPLES     = NCOLS * NBANDS;
  localparam int PAIRS       = SAMPLES / 2;
  localparam int BLANK_WORDS = 230;
  localparam int SYNC_LEAD   = 32;
  localparam int SYNC_HIGH   = 64;
  localparam int FIRST_BIT   = 400;
  localparam int MAX_LINES   = 4096;

  // -------------------------------------------------------------------------
  // Options
  // -------------------------------------------------------------------------

  longint unsigned seed        = 1;
  int              jitter_ps   = 15;
  int              offset_ps   = 0;
  int              lines       = 3;
  int              check_lines = 4;
  bit              first_rule  = 1'b0;
  string           rule_name   = "middle";

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("jitter_ps=%d", jitter_ps));
    void'($value$plusargs("offset_ps=%d", offset_ps));
    void'($value$plusargs("lines=%d", lines));
    void'($value$plusargs("check_lines=%d", check_lines));
    void'($value$plusargs("rule=%s", rule_name));
    first_rule = rule_name == "first";
  end

  // -------------------------------------------------------------------------
  // Receiver
  // -------------------------------------------------------------------------

  logic            sen_clk = 1'b0;
  logic            sen_sync = 1'b0;
  logic            tap_pad = 1'b0;
  logic            rx_eclk;
  logic            rx_sclk;
  logic            rx_rst = 1'b1;
  logic            por = 1'b1;
  logic            core_clk = 1'b0;
  logic            core_rst = 1'b1;
  logic [8*7-1:0]  lane_delay = '0;
  logic [7:0]      fifo_wr_valid;
  logic [8*29-1:0] fifo_wr_data;
  logic [7:0]      settings_changed;
  logic [7:0]      tap_pads;

  assign tap_pads = 8'(tap_pad) << TAP;

  ECLKSYNCB edge_sync (.ECLKI (sen_clk), .STOP (1'b0), .ECLKO (rx_eclk));

  CLKDIVF #(.DIV ("2.0")) divider (.CLKI (rx_eclk), .RST (1'b0), .ALIGNWD (1'b0), .CDIVX (rx_sclk));

  hsi_rx #(.NBANDS (NBANDS)) receiver (
    .rx_eclk          (rx_eclk),
    .rx_sclk          (rx_sclk),
    .rx_rst           (rx_rst),
    .por              (por),
    .sync_pad         (sen_sync),
    .tap_pad          (tap_pads),
    .fifo_wr_valid    (fifo_wr_valid),
    .fifo_wr_data     (fifo_wr_data),
    .fifo_wr_ready    (8'hFF),
    .core_clk         (core_clk),
    .core_rst         (core_rst),
    .lane_delay       (lane_delay),
    .settings_changed (settings_changed),
    .rx_activity      (),
    .sync_activity    ()
  );

  // -------------------------------------------------------------------------
  // Clocks and resets
  // -------------------------------------------------------------------------

  // The forwarded clock is edge aligned with the data at the pins. Its path
  // to the IDDRX2F lags the data path by CLOCK_LAG_PS at tap 0.
  initial begin
    #(CLOCK_LAG_PS * 1ps);
    forever #(UI_PS * 1ps) sen_clk = ~sen_clk;
  end

  always #6.667ns core_clk = ~core_clk;

  initial begin
    #200ns;
    por      = 1'b0;
    core_rst = 1'b0;
    #100ns;
    rx_rst = 1'b0;
  end

  // -------------------------------------------------------------------------
  // Random numbers
  // -------------------------------------------------------------------------

  longint unsigned state;

  function automatic real uniform();
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return real'(state >> 11) / 9007199254740992.0;
  endfunction

  // Sum of twelve uniforms, bounded at six sigma
  function automatic real gauss();
    real sum = 0.0;
    for (int i = 0; i < 12; i++)
      sum += uniform();
    return sum - 6.0;
  endfunction

  function automatic logic [13:0] sample_value(int line, int index);
    int unsigned x = line * 32'd40503 + index * 32'd2654435761;
    x ^= x >> 15;
    x *= 32'h2C1B3C6D;
    x ^= x >> 12;
    return x[13:0];
  endfunction

  // -------------------------------------------------------------------------
  // Source
  // -------------------------------------------------------------------------

  // Each bit boundary of a pad moves by a bounded uniform term of SPREAD_PS
  // peak to peak and a Gaussian term of jitter_ps rms, drawn per pad.
  longint bit_index = FIRST_BIT;
  longint now_ps = 0;
  int     lines_started = 0;

  function automatic longint edge_time();
    return longint'(real'(bit_index) * UI_PS + offset_ps
                    + (uniform() - 0.5) * SPREAD_PS + gauss() * jitter_ps);
  endfunction

  task automatic wait_until(longint at);
    #((at - now_ps) * 1ps);
    now_ps = at;
  endtask

  task automatic send_bit(logic data, logic sync);
    longint data_at = edge_time();
    longint sync_at = edge_time();

    if (data_at <= sync_at) begin
      wait_until(data_at);
      tap_pad = data;
      wait_until(sync_at);
      sen_sync = sync;
    end else begin
      wait_until(sync_at);
      sen_sync = sync;
      wait_until(data_at);
      tap_pad = data;
    end
    bit_index++;
  endtask

  initial begin
    int position;
    logic [13:0] word;
    logic sync;

    state = seed * 64'h9E3779B97F4A7C15 + 1;
    wait_until(longint'(FIRST_BIT - 1) * UI_PS);

    forever begin
      position = 0;
      for (int w = 0; w < BLANK_WORDS + 1 + SAMPLES; w++) begin
        if (w < BLANK_WORDS)
          word = TRAIN_WORD;
        else if (w == BLANK_WORDS)
          word = START_WORD;
        else
          word = sample_value(lines_started - 1, w - BLANK_WORDS - 1);

        for (int b = 13; b >= 0; b--) begin
          sync = position >= BLANK_WORDS * 14 - SYNC_LEAD
                 && position < BLANK_WORDS * 14 - SYNC_LEAD + SYNC_HIGH;
          if (position == BLANK_WORDS * 14 - SYNC_LEAD)
            lines_started++;
          send_bit(word[b], sync);
          position++;
        end
      end
    end
  end

  // -------------------------------------------------------------------------
  // Line checks
  // -------------------------------------------------------------------------

  // A line is bad when its header is missing or carries the abnormal-end bit,
  // or when it has too few or too many samples, as the lane controller would
  // report it. Bit errors in the samples are counted apart, because the host
  // could see them only in a known scene.
  bit              header_seen [MAX_LINES];
  bit              header_abnormal [MAX_LINES];
  int              words_seen [MAX_LINES];
  int              bit_errors [MAX_LINES];
  int              current = -1;

  logic [28:0]     fifo_word;

  assign fifo_word = fifo_wr_data[29*TAP +: 29];

  always @(posedge rx_sclk)
    if (fifo_wr_valid[TAP]) begin
      if (fifo_word[28]) begin
        current = int'(fifo_word[FRAME_BITS-1:0]);
        if (current < MAX_LINES) begin
          header_seen[current]     = 1'b1;
          header_abnormal[current] = fifo_word[26];
        end
      end else if (current >= 0 && current < MAX_LINES) begin
        if (words_seen[current] < PAIRS)
          bit_errors[current] += $countones(
            {sample_value(current, 2 * words_seen[current] + 1),
             sample_value(current, 2 * words_seen[current])} ^ fifo_word[27:0]);
        words_seen[current]++;
      end
    end

  function automatic bit line_good(int line);
    return header_seen[line] && !header_abnormal[line] && words_seen[line] == PAIRS;
  endfunction

  // -------------------------------------------------------------------------
  // Sweep
  // -------------------------------------------------------------------------

  int changes = 0;
  int applied = 0;

  always @(posedge core_clk)
    if (settings_changed[TAP])
      changes++;

  // Returns the settle line, the first line that starts after the receiver
  // has reported the change. A rewrite of the applied value is not reported.
  task automatic apply_setting(int value, output int settle, output bit ok);
    int reported = changes;
    int started;

    @(posedge core_clk);
    lane_delay[7*TAP +: 7] <= 7'(value);
    started = lines_started;
    ok = 1'b1;
    if (value != applied)
      while (changes == reported && ok) begin
        @(posedge core_clk);
        ok = lines_started < started + 4;
      end
    applied = value;
    started = lines_started;
    wait (lines_started > started);
    settle = lines_started - 1;
  endtask

  task automatic wait_line(int line);
    wait (lines_started > line);
  endtask

  int settle_line [SETTINGS];
  int bad_lines [SETTINGS];
  int errors [SETTINGS];
  int phase [SETTINGS];
  int failures = 0;

  function automatic int phase_of(int setting);
    int value = CLOCK_LAG_PS - offset_ps - setting * STEP_PS;
    value %= UI_PS;
    return value < 0 ? value + UI_PS : value;
  endfunction

  initial begin
    int settle;
    bit ok;
    int run_start;
    int run_length;
    int best_start;
    int best_length;
    int chosen;
    int eye_low;
    int eye_high;
    int margin;
    int check_bad;
    int check_errors;

    wait (lines_started >= 2);
    apply_setting(1, settle, ok);

    // Sweep every setting
    for (int s = 0; s < SETTINGS; s++) begin
      apply_setting(s, settle, ok);
      if (!ok) begin
        $display("FAIL setting %0d was not applied within four lines", s);
        failures++;
      end
      settle_line[s] = settle;
      wait_line(settle + lines);
    end
    wait_line(settle_line[SETTINGS-1] + lines + 1);

    eye_low = SPREAD_PS / 2 + SIGMAS * jitter_ps;
    eye_high = UI_PS - eye_low;

    $display("setting  phase_ps  bad_lines  bit_errors  model");
    for (int s = 0; s < SETTINGS; s++) begin
      bad_lines[s] = 0;
      errors[s] = 0;
      for (int l = settle_line[s] + 1; l <= settle_line[s] + lines; l++) begin
        bad_lines[s] += line_good(l) ? 0 : 1;
        errors[s] += bit_errors[l];
      end
      phase[s] = phase_of(s);
      $display("%7d  %8d  %9d  %10d  %s", s, phase[s], bad_lines[s], errors[s],
               phase[s] >= eye_low && phase[s] <= eye_high ? "eye" : "-");
      if (phase[s] >= eye_low && phase[s] <= eye_high && (bad_lines[s] != 0 || errors[s] != 0)) begin
        $display("FAIL setting %0d lies in the model eye and saw %0d bad lines, %0d bit errors",
                 s, bad_lines[s], errors[s]);
        failures++;
      end
    end

    // Calibration rule on the bad-line counts
    best_start = -1;
    best_length = 0;
    run_length = 0;
    run_start = 0;
    for (int s = 0; s <= SETTINGS; s++)
      if (s < SETTINGS && bad_lines[s] == 0) begin
        if (run_length == 0)
          run_start = s;
        run_length++;
      end else begin
        if (run_length > best_length) begin
          best_start = run_start;
          best_length = run_length;
        end
        run_length = 0;
      end

    if (best_length == 0 || best_length == SETTINGS) begin
      $display("FAIL sweep found no eye edge (widest passing run %0d settings)", best_length);
      $fatal(1, "TEST FAILED tb_rx_eye: %0d errors", failures + 1);
    end

    if (first_rule)
      chosen = best_start;
    else
      chosen = best_start + (best_length - 1) / 2;

    // Chosen setting against the model eye
    margin = phase[chosen] - SETUP_PS - eye_low;
    if (eye_high - phase[chosen] - HOLD_PS < margin)
      margin = eye_high - phase[chosen] - HOLD_PS;

    $display("eye measured  settings %0d to %0d, %0d settings, %0d ps",
             best_start, best_start + best_length - 1, best_length, best_length * STEP_PS);
    $display("eye model     phase %0d to %0d ps, %0d ps wide, %0d ps needed",
             eye_low, eye_high, eye_high - eye_low, SETUP_PS + HOLD_PS);
    $display("chosen        setting %0d (%s rule), phase %0d ps, margin %0d ps",
             chosen, rule_name, phase[chosen], margin);
    if (margin < 0) begin
      $display("FAIL MARGIN setting %0d leaves %0d ps against the receiver window", chosen, margin);
      failures++;
    end

    // Lines at the chosen setting
    apply_setting(chosen, settle, ok);
    wait_line(settle + check_lines + 1);
    check_bad = 0;
    check_errors = 0;
    for (int l = settle + 1; l <= settle + check_lines; l++) begin
      check_bad += line_good(l) ? 0 : 1;
      check_errors += bit_errors[l];
    end
    $display("check         %0d lines at setting %0d, %0d bad, %0d bit errors",
             check_lines, chosen, check_bad, check_errors);
    if (!ok || check_bad != 0 || check_errors != 0) begin
      $display("FAIL lines at the chosen setting were not clean");
      failures++;
    end

    if (failures != 0)
      $fatal(1, "TEST FAILED tb_rx_eye: %0d errors", failures);
    $display("TEST PASSED tb_rx_eye");
    $finish;
  end

endmodule
