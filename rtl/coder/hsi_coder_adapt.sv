// ---------------------------------------------------------------------------
// hsi_coder_adapt.sv
// Sample-adaptive codeword generator with accumulator RAM
// ---------------------------------------------------------------------------

module hsi_coder_adapt #(
  parameter int NBANDS = 160
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        restart,
  input  logic        raw,
  input  logic        coding,

  input  logic        in_valid,
  input  logic [13:0] in_delta,
  input  logic [7:0]  in_band,
  input  logic        in_first,

  output logic        busy,
  output logic        cw_valid,
  output logic [13:0] cw_value,
  output logic [5:0]  cw_length,
  input  logic        cw_accept,

  output logic        ecc_single,
  output logic        ecc_double
);

  localparam int D          = 14;
  localparam int U_MAX      = 18;
  localparam int GAMMA_0    = 1;
  localparam int GAMMA_STAR = 6;
  localparam int K_INIT     = 5;
  localparam int ACC_BITS   = 24;
  localparam int SUM_BITS   = 20;
  localparam int ADDR_BITS  = $clog2(NBANDS);

  localparam logic [5:0]          COUNT_INIT  = 6'(1 << GAMMA_0);
  localparam logic [5:0]          COUNT_LAST  = 6'((1 << GAMMA_STAR) - 1);
  localparam logic [5:0]          COUNT_HALF  = 6'(1 << (GAMMA_STAR - 1));
  localparam logic [SUM_BITS-1:0] SIGMA_INIT  =
    SUM_BITS'((((3 << (K_INIT + 6)) - 49) * (1 << GAMMA_0)) >> 7);

  // ---------------------------------------------------------------------------
  // Counter, shared by every band
  // ---------------------------------------------------------------------------

  // Gamma(t) depends on t alone, so one register serves all bands. It steps
  // when band 0 of a new pixel arrives.

  logic       zero_pixel;
  logic [5:0] count;
  logic       fresh;
  logic [5:0] count_next;
  logic       fresh_next;
  logic       zero_next;

  always_comb begin
    count_next = count;
    fresh_next = fresh;
    zero_next  = zero_pixel;
    if (in_valid && !raw) begin
      if (in_first)
        zero_next = 1'b1;
      else if (in_band == '0) begin
        zero_next = 1'b0;
        if (zero_pixel) begin
          count_next = COUNT_INIT;
          fresh_next = 1'b1;
        end else begin
          count_next = (count == COUNT_LAST) ? COUNT_HALF : count + 6'd1;
          fresh_next = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      zero_pixel <= 1'b0;
      count      <= COUNT_INIT;
      fresh      <= 1'b0;
    end else if (restart) begin
      zero_pixel <= 1'b0;
      count      <= COUNT_INIT;
      fresh      <= 1'b0;
    end else begin
      zero_pixel <= zero_next;
      count      <= count_next;
      fresh      <= fresh_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Scrubber
  // ---------------------------------------------------------------------------

  // Coding reads and rewrites every band once per pixel, which is its scrub.
  // The walk sends one band per free cycle down the coder pipeline with a
  // zero delta and no rescaling, so a corrected word returns through the
  // functional write. It runs only while no coded segment is open (coding
  // low), and the start of one cancels the steps in flight, so a walk step
  // never meets a functional read or write. Errors found by the walk are
  // corrected but not reported.

  localparam int WALK_BITS = ADDR_BITS + 5;

  logic                        scrub_read;
  logic [ADDR_BITS-1:0]        scrub_address;
  logic [2:0][WALK_BITS-1:0]   walk_copies;
  logic [WALK_BITS-1:0]        walk_voted;
  logic [2:0]                  walk_fix;
  logic                        walk_write;
  logic                        stored_single;

  // Walk events, observed only by testbenches
  /* verilator lint_off UNUSEDSIGNAL */
  logic                 scrub_pass;
  logic                 scrub_corrected;
  /* verilator lint_on UNUSEDSIGNAL */

  logic s1_valid, s2_valid, s3_valid, s4_valid, s5_valid;
  logic s1_plain, s2_plain, s3_plain, s4_plain;
  logic s5_write;
  logic s1_scrub, s4_scrub;

  // Voted walk flags of stages 2, 3 and 5, read only by testbenches
  /* verilator lint_off UNUSEDSIGNAL */
  logic s2_scrub, s3_scrub, s5_fix;
  /* verilator lint_on UNUSEDSIGNAL */

  // The read slot depends on the lane inputs alone, so it is decoded once
  // here and reaches the copies and the RAM port like the inputs themselves.
  assign scrub_read = !in_valid && !coding && !restart;

  // Address and stage flags of the walk in three copies
  hsi_coder_adapt_walk_copy #(.NBANDS (NBANDS)) walk_0 (
    .clk, .rst, .copies (walk_copies), .restart, .coding, .scrub_read, .single (stored_single),
    .write (walk_fix[0]), .state (walk_copies[0])
  );
  hsi_coder_adapt_walk_copy #(.NBANDS (NBANDS)) walk_1 (
    .clk, .rst, .copies (walk_copies), .restart, .coding, .scrub_read, .single (stored_single),
    .write (walk_fix[1]), .state (walk_copies[1])
  );
  hsi_coder_adapt_walk_copy #(.NBANDS (NBANDS)) walk_2 (
    .clk, .rst, .copies (walk_copies), .restart, .coding, .scrub_read, .single (stored_single),
    .write (walk_fix[2]), .state (walk_copies[2])
  );

  hsi_vote #(.WIDTH (1)) walk_request_vote (
    .a (walk_fix[0]), .b (walk_fix[1]), .c (walk_fix[2]), .y (walk_write)
  );

  hsi_vote #(.WIDTH (WALK_BITS)) walk_state_vote (
    .a (walk_copies[0]), .b (walk_copies[1]), .c (walk_copies[2]), .y (walk_voted)
  );

  assign {scrub_address, s4_scrub, s3_scrub, s2_scrub, s1_scrub, s5_fix} = walk_voted;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      scrub_pass <= 1'b0;
    else
      scrub_pass <= scrub_read && scrub_address == ADDR_BITS'(NBANDS - 1);

  // ---------------------------------------------------------------------------
  // Stage 1: input register, accumulator read
  // ---------------------------------------------------------------------------

  logic [13:0]          s1_delta;
  logic [ADDR_BITS-1:0] s1_band;
  logic                 s1_fresh;
  logic [5:0]           s1_count;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      s1_valid <= 1'b0;
    else
      s1_valid <= in_valid && !restart;
  end

  always_ff @(posedge clk) begin
    s1_band  <= scrub_read ? scrub_address : ADDR_BITS'(in_band);
    s1_plain <= raw || in_first;
    s1_fresh <= fresh_next;
    if (scrub_read) begin
      s1_delta <= '0;
      s1_count <= '0;
    end else begin
      s1_delta <= in_delta;
      s1_count <= count_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Accumulator RAM
  // ---------------------------------------------------------------------------

  // A band is read NBANDS samples after its last write, never in the cycle
  // of the write, so synthesis needs no collision bypass.

  (* no_rw_check *)
  logic [29:0]          ram [NBANDS];
  logic [29:0]          ram_q;
  logic                 ram_read;
  logic                 ram_write;
  logic [ADDR_BITS-1:0] ram_write_addr;
  logic [29:0]          ram_write_word;

  assign ram_read = s1_scrub || (s1_valid && !s1_plain && !s1_fresh);

  always_ff @(posedge clk) begin
    if (ram_read)
      ram_q <= ram[s1_band];
    if (ram_write)
      ram[ram_write_addr] <= ram_write_word;
  end

  // ---------------------------------------------------------------------------
  // Stage 2: RAM output
  // ---------------------------------------------------------------------------

  logic                 s2_read;
  logic [13:0]          s2_delta;
  logic [ADDR_BITS-1:0] s2_band;
  logic [5:0]           s2_count;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      s2_valid <= 1'b0;
    else
      s2_valid <= s1_valid && !restart;
  end

  always_ff @(posedge clk) begin
    s2_read  <= ram_read;
    s2_delta <= s1_delta;
    s2_band  <= s1_band;
    s2_plain <= s1_plain;
    s2_count <= s1_count;
  end

  // ---------------------------------------------------------------------------
  // Stage 3: RAM word register
  // ---------------------------------------------------------------------------

  logic                 s3_read;
  logic [13:0]          s3_delta;
  logic [ADDR_BITS-1:0] s3_band;
  logic [5:0]           s3_count;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      s3_valid <= 1'b0;
    else
      s3_valid <= s2_valid && !restart;
  end

  // The RAM output is registered once more in the fabric before the decoder,
  // because the block RAM clock-to-output alone takes half the cycle.

  logic [29:0] ram_word;

  always_ff @(posedge clk) begin
    ram_word <= ram_q;
    s3_read  <= s2_read;
    s3_delta <= s2_delta;
    s3_band  <= s2_band;
    s3_plain <= s2_plain;
    s3_count <= s2_count;
  end

  // ---------------------------------------------------------------------------
  // Stage 4: correct the stored accumulator
  // ---------------------------------------------------------------------------

  /* verilator lint_off UNUSEDSIGNAL */
  logic [ACC_BITS-1:0] stored_sigma;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                stored_double;

  hsi_secded_dec #(.DATA(ACC_BITS)) acc_dec (
    .word   (ram_word),
    .data   (stored_sigma),
    .single (stored_single),
    .double (stored_double)
  );

  logic [SUM_BITS-1:0]  s4_sigma;
  logic [13:0]          s4_delta;
  logic [ADDR_BITS-1:0] s4_band;
  logic [5:0]           s4_count;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      s4_valid   <= 1'b0;
      ecc_single <= 1'b0;
      ecc_double <= 1'b0;
    end else begin
      s4_valid   <= s3_valid && !restart;
      ecc_single <= s3_valid && s3_read && stored_single;
      ecc_double <= s3_valid && s3_read && stored_double;
    end
  end

  always_ff @(posedge clk) begin
    s4_sigma <= s3_read ? stored_sigma[SUM_BITS-1:0] : SIGMA_INIT;
    s4_delta <= s3_delta;
    s4_band  <= s3_band;
    s4_plain <= s3_plain;
    s4_count <= s3_count;
  end

  // ---------------------------------------------------------------------------
  // Stage 5: accumulator update, k threshold sum
  // ---------------------------------------------------------------------------

  // Sigma never exceeds count (2^D - 1), and sigma + delta stays below
  // 64 (2^D - 1) < 2^20, so the arithmetic is 20 bits wide and the upper
  // bits of the stored word are zero. The rounding one of the rescaled sum
  // enters as the carry.

  logic                rescale;
  logic [SUM_BITS:0]   sigma_sum;
  logic [SUM_BITS-1:0] sigma_next;
  logic [SUM_BITS-1:0] sigma_bias;
  logic [11:0]         count_scaled;

  assign rescale      = s4_count == COUNT_LAST;
  assign sigma_sum    = (SUM_BITS+1)'(s4_sigma) + (SUM_BITS+1)'(s4_delta) + (SUM_BITS+1)'(rescale);
  assign sigma_next   = rescale ? sigma_sum[SUM_BITS:1] : sigma_sum[SUM_BITS-1:0];
  assign count_scaled = (12'(s4_count) << 5) + (12'(s4_count) << 4) + 12'(s4_count);
  assign sigma_bias   = s4_sigma + SUM_BITS'(count_scaled >> 7);

  logic [SUM_BITS-1:0]  s5_sigma;
  logic [ADDR_BITS-1:0] s5_band;
  logic [SUM_BITS-1:0]  s5_bias;
  logic [13:0]          s5_delta;
  logic                 s5_plain;
  logic [5:0]           s5_count;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      s5_valid <= 1'b0;
      s5_write <= 1'b0;
    end else begin
      s5_valid <= s4_valid && !restart;
      s5_write <= s4_valid && !s4_plain && !restart;
    end
  end

  // Sum and band load only for a sample write or a walk write-back, so in a
  // bubble they hold the last word written. An upset of a write flag then
  // rewrites that word with its own value instead of a stale sum.
  always_ff @(posedge clk)
    if ((s4_valid && !s4_plain) || (s4_scrub && !coding)) begin
      s5_sigma <= sigma_next;
      s5_band  <= s4_band;
    end

  always_ff @(posedge clk) begin
    s5_bias  <= sigma_bias;
    s5_delta <= s4_delta;
    s5_plain <= s4_plain;
    s5_count <= s4_count;
  end

  // ---------------------------------------------------------------------------
  // Accumulator write
  // ---------------------------------------------------------------------------

  logic [29:0] code_word;

  hsi_secded_enc #(.DATA(ACC_BITS)) acc_enc (
    .data (ACC_BITS'(s5_sigma)),
    .word (code_word)
  );

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      ram_write       <= 1'b0;
      scrub_corrected <= 1'b0;
    end else begin
      ram_write       <= (s5_write || walk_write) && !restart;
      scrub_corrected <= walk_write && !restart;
    end
  end

  always_ff @(posedge clk) begin
    ram_write_addr <= s5_band;
    ram_write_word <= code_word;
  end

  // ---------------------------------------------------------------------------
  // Stage 6: code parameter k
  // ---------------------------------------------------------------------------

  // k is the largest j <= D - 2 with count * 2^j <= bias, and 0 when even
  // j = 1 fails. The tests are monotonic in j, so k is their count. Each
  // test compares count with floor(bias / 2^j), which is exact for integers.

  logic [D-3:0] pass;
  logic [3:0]   k_value;

  always_comb begin
    for (int j = 1; j <= D - 2; j++)
      pass[j-1] = (s5_bias >> (j + 6)) != '0 || 6'(s5_bias >> j) >= s5_count;
    k_value = '0;
    for (int j = 0; j < D - 2; j++)
      k_value = k_value + 4'(pass[j]);
  end

  logic        s6_valid;
  logic [3:0]  s6_k;
  logic [D-3:0] s6_pass;
  logic [13:0] s6_delta;
  logic        s6_plain;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      s6_valid <= 1'b0;
    else
      s6_valid <= s5_valid && !restart;
  end

  always_ff @(posedge clk) begin
    s6_k     <= k_value;
    s6_pass  <= pass;
    s6_delta <= s5_delta;
    s6_plain <= s5_plain;
  end

  // ---------------------------------------------------------------------------
  // Stage 7: codeword
  // ---------------------------------------------------------------------------

  // Codewords are right-aligned with implicit leading zeros, so the value is
  // at most D bits wide while the length goes up to U_MAX + D. The k tests
  // form a thermometer (k_at_least[i] is k >= i), which gives the remainder
  // mask and the marker bit without decoding k.

  logic [13:0] quotient;
  logic [14:0] k_at_least;
  logic        escape;
  logic [13:0] code_value;
  logic [5:0]  code_length;

  assign quotient   = s6_delta >> s6_k;
  assign k_at_least = {2'b00, s6_pass, 1'b1};
  assign escape     = s6_plain || quotient >= 14'(U_MAX);

  always_comb begin
    for (int i = 0; i < 14; i++)
      code_value[i] = (escape || k_at_least[i+1]) ? s6_delta[i] : k_at_least[i];
    if (s6_plain)
      code_length = 6'(D);
    else if (escape)
      code_length = 6'(U_MAX + D);
    else
      code_length = 6'(quotient) + 6'(s6_k) + 6'd1;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      cw_valid <= 1'b0;
    else if (restart)
      cw_valid <= 1'b0;
    else if (s6_valid)
      cw_valid <= 1'b1;
    else if (cw_accept)
      cw_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (s6_valid) begin
      cw_value  <= code_value;
      cw_length <= code_length;
    end
  end

  assign busy = s1_valid || s2_valid || s3_valid || s4_valid || s5_valid || s6_valid || cw_valid;

`ifndef SYNTHESIS
  // A codeword held back by the header must be taken before the next one.
  always_ff @(posedge clk) begin
    if (!restart && s6_valid && cw_valid && !cw_accept)
      $error("hsi_coder_adapt: codeword overwritten while waiting");
    if (ram_read && ram_write && s1_band == ram_write_addr)
      $error("hsi_coder_adapt: accumulator read and write collide");
  end
`endif

endmodule

// ---------------------------------------------------------------------------
// Walk copy
// ---------------------------------------------------------------------------

// The flags follow one walk read down coder stages 1 to 5. The fix flag is
// set only from the decode of that read, and the write-back is refused
// while a coded segment is open, so a flag upset cannot reach a live band.
(* keep_hierarchy *)
module hsi_coder_adapt_walk_copy #(
  parameter int NBANDS    = 160,
  parameter int ADDR_BITS = $clog2(NBANDS),
  parameter int WALK_BITS = ADDR_BITS + 5
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic [2:0][WALK_BITS-1:0] copies,
  input  logic                      restart,
  input  logic                      coding,
  input  logic                      scrub_read,
  input  logic                      single,
  output logic                      write,
  output logic [WALK_BITS-1:0]      state
);

  localparam logic [ADDR_BITS-1:0] LAST = ADDR_BITS'(NBANDS - 1);

  // Added to the last band, this step wraps the address to band 0
  localparam logic [ADDR_BITS-1:0] WRAP = ADDR_BITS'((1 << ADDR_BITS) - NBANDS + 1);

  logic [WALK_BITS-1:0] voted;
  logic [ADDR_BITS-1:0] address_voted;
  logic [3:0]           stages_voted;
  logic                 fix_voted;

  hsi_vote #(.WIDTH (WALK_BITS)) vote (.a (copies[0]), .b (copies[1]), .c (copies[2]), .y (voted));

  assign {address_voted, stages_voted, fix_voted} = voted;

  assign write = fix_voted && !coding;

  // The step is one band, or WRAP from the last band on. Addresses above the
  // last band, used or not, land back inside the band range. The compare
  // with LAST is written bit by bit to keep it off a carry chain.
  logic                 wrap;
  logic [ADDR_BITS-1:0] advance;

  always_comb begin
    wrap = 1'b1;
    for (int i = 0; i < ADDR_BITS; i++)
      wrap = LAST[i] ? address_voted[i] && wrap : address_voted[i] || wrap;
  end

  assign advance = scrub_read ? (wrap ? WRAP : ADDR_BITS'(1)) : '0;

  logic [ADDR_BITS-1:0] address;
  logic [3:0]           stages;
  logic                 fix;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      address <= '0;
      stages  <= '0;
      fix     <= 1'b0;
    end else begin
      address <= address_voted + advance;
      stages  <= {{stages_voted[2] && single, stages_voted[1:0]} & {3{!restart}}, scrub_read};
      fix     <= stages_voted[3] && !restart;
    end

  assign state = {address, stages, fix};

endmodule
