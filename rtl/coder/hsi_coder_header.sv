// ---------------------------------------------------------------------------
// hsi_coder_header.sv
// CCSDS 123.0-B-2 segment header writer
// ---------------------------------------------------------------------------

module hsi_coder_header #(
  parameter int NBANDS    = 160,
  parameter int SEG_LINES = 64
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        begin_header,
  input  logic        abandon,
  input  logic        closing,
  input  logic [2:0]  tap,

  input  logic        init_valid,
  input  logic [5:0]  init_limit,

  output logic        busy,
  output logic        out_valid,
  output logic [13:0] out_value,
  output logic [5:0]  out_length
);

  // ---------------------------------------------------------------------------
  // Fixed fields
  // ---------------------------------------------------------------------------

  localparam int NX = 80;
  localparam int D  = 14;
  localparam int DA = 6;

  // Image metadata, essential subpart, after the user-defined data byte
  localparam logic [87:0] ESSENTIAL = {
    16'(NX),            // x size
    16'(SEG_LINES),     // y size
    16'(NBANDS),        // z size
    1'b0,               // sample type: unsigned
    1'b0,               // reserved
    1'b0,               // large dynamic range flag
    4'(D % 16),         // dynamic range
    1'b0,               // sample encoding order: band-interleaved
    16'(NBANDS),        // sub-frame interleaving depth M
    2'b00,              // reserved
    3'd0,               // output word size B mod 8
    2'b00,              // entropy coder type: sample-adaptive
    1'b0,               // reserved
    2'b01,              // quantizer fidelity control: absolute
    2'b00,              // reserved
    4'd0                // supplementary information table count
  };

  // Predictor metadata, primary subpart
  localparam logic [39:0] PREDICTOR = {
    1'b0,               // reserved
    1'b0,               // sample representative flag
    4'd3,               // prediction bands P
    1'b0,               // prediction mode: full
    1'b0,               // weight exponent offset flag
    2'b00,              // local sum type: wide neighbor-oriented
    6'(32 % 64),        // register size R
    4'(13 - 4),         // weight component resolution Omega - 4
    4'(6 - 4),          // log2 t_inc - 4
    4'(-1 + 6),         // nu_min + 6
    4'(3 + 6),          // nu_max + 6
    1'b0,               // weight exponent offset table flag
    1'b0,               // weight initialization method: default
    1'b0,               // weight initialization table flag
    5'd0                // weight initialization resolution
  };

  // Quantization subpart up to the error limit values
  localparam logic [15:0] QUANTIZER = {
    1'b0,               // reserved
    1'b0,               // periodic error limit updating flag
    2'b00,              // reserved
    4'd0,               // error limit update period exponent
    1'b0,               // reserved
    1'b1,               // absolute error limit assignment: band-dependent
    2'b00,              // reserved
    4'(DA)              // absolute error limit bit depth
  };

  // Entropy coder metadata, sample-adaptive
  localparam logic [15:0] CODER = {
    5'(18 % 32),        // unary length limit U_max
    3'(6 - 4),          // rescaling counter size gamma_star - 4
    3'(1),              // initial count exponent gamma_0
    4'(5),              // accumulator initialization constant K
    1'b0                // accumulator initialization table flag
  };

  localparam int PREFIX_BITS = 8 + 88 + 40 + 16;
  localparam int FILL_BITS   = (8 - (NBANDS * DA) % 8) % 8;
  localparam int SUFFIX_BITS = FILL_BITS + 16;

  localparam logic [PREFIX_BITS-1:0] PREFIX = {8'd0, ESSENTIAL, PREDICTOR, QUANTIZER};
  localparam logic [SUFFIX_BITS-1:0] SUFFIX = SUFFIX_BITS'(CODER);

  localparam int CHUNK          = 14;
  localparam int PREFIX_CHUNKS  = (PREFIX_BITS + CHUNK - 1) / CHUNK;
  localparam int SUFFIX_CHUNKS  = (SUFFIX_BITS + CHUNK - 1) / CHUNK;
  localparam int PREFIX_PADDED  = PREFIX_CHUNKS * CHUNK;
  localparam int SUFFIX_PADDED  = SUFFIX_CHUNKS * CHUNK;

  // Constant fields are cut into 14-bit chunks, the last one shorter. The tap
  // lands in the low 3 bits of the user-defined data byte.

  localparam logic [PREFIX_PADDED-1:0] PREFIX_ALIGNED =
    PREFIX_PADDED'(PREFIX) << (PREFIX_PADDED - PREFIX_BITS);
  localparam logic [SUFFIX_PADDED-1:0] SUFFIX_ALIGNED =
    SUFFIX_PADDED'(SUFFIX) << (SUFFIX_PADDED - SUFFIX_BITS);
  localparam int TAP_SHIFT = CHUNK - 8;

  localparam int CHUNKS = PREFIX_CHUNKS + SUFFIX_CHUNKS;

  // Chunk i of the constant fields, suffix after prefix
  function automatic logic [19:0] chunk_entry(int index);
    logic [13:0] value;
    logic [5:0]  length;
    if (index < PREFIX_CHUNKS) begin
      value  = PREFIX_ALIGNED[PREFIX_PADDED - 1 - CHUNK * index -: CHUNK]
               >> ((index == PREFIX_CHUNKS - 1) ? PREFIX_PADDED - PREFIX_BITS : 0);
      length = (index == PREFIX_CHUNKS - 1) ? 6'(PREFIX_BITS - CHUNK * (PREFIX_CHUNKS - 1))
                                            : 6'(CHUNK);
    end else begin
      value  = SUFFIX_ALIGNED[SUFFIX_PADDED - 1 - CHUNK * (index - PREFIX_CHUNKS) -: CHUNK]
               >> ((index == CHUNKS - 1) ? SUFFIX_PADDED - SUFFIX_BITS : 0);
      length = (index == CHUNKS - 1) ? 6'(SUFFIX_BITS - CHUNK * (SUFFIX_CHUNKS - 1))
                                     : 6'(CHUNK);
    end
    return {length, value};
  endfunction

  // ---------------------------------------------------------------------------
  // Error limit queue
  // ---------------------------------------------------------------------------

  // Limits can start to arrive in the cycle after the segment opens, while
  // the prefix is still being written, so they wait here in pairs. The
  // backlog never exceeds half the prefix length in chunks. Only an odd band
  // count leaves a single limit in the last entry.

  localparam int QUEUE_DEPTH = 8;
  localparam int COUNT_BITS  = $clog2(NBANDS + 1);
  localparam int ENTRIES     = (NBANDS + 1) / 2;
  localparam bit ODD         = NBANDS % 2 != 0;

  logic [12:0]           queue [QUEUE_DEPTH];
  logic [3:0]            queue_write;
  logic [3:0]            queue_read;
  logic                  queue_push;
  logic                  queue_pop;
  logic [12:0]           queue_entry;
  logic [12:0]           queue_head;
  logic [COUNT_BITS-1:0] limits_in;
  logic [COUNT_BITS-1:0] entries_out;
  logic                  pair_held;
  logic [5:0]            pair_first;
  logic                  limit_take;
  logic                  limit_final;
  logic                  pair_single;

  assign limit_take  = init_valid && limits_in != COUNT_BITS'(NBANDS) && !closing;
  assign limit_final = limits_in == COUNT_BITS'(NBANDS - 1);
  assign queue_push  = limit_take && (pair_held || (ODD && limit_final));
  assign queue_entry = (ODD && !pair_held) ? {1'b1, init_limit, 6'd0} : {1'b0, pair_first, init_limit};
  assign queue_head  = queue[queue_read[2:0]];
  assign pair_single = ODD && queue_head[12];

  always_ff @(posedge clk) begin
    if (queue_push)
      queue[queue_write[2:0]] <= queue_entry;
    if (limit_take)
      pair_first <= init_limit;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      limits_in   <= '0;
      pair_held   <= 1'b0;
      queue_write <= '0;
      queue_read  <= '0;
    end else if (begin_header || abandon) begin
      limits_in   <= '0;
      pair_held   <= 1'b0;
      queue_write <= '0;
      queue_read  <= '0;
    end else begin
      if (limit_take) begin
        limits_in <= limits_in + 1'b1;
        pair_held <= !pair_held && !limit_final;
      end
      if (queue_push)
        queue_write <= queue_write + 1'b1;
      if (queue_pop)
        queue_read <= queue_read + 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------

  typedef enum logic [1:0] {
    IDLE,
    FIELD_PART,
    LIMIT_PART
  } phase_t;

  phase_t     phase;
  logic [3:0] chunk;

  assign queue_pop = phase == LIMIT_PART && queue_write != queue_read;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      phase       <= IDLE;
      chunk       <= '0;
      entries_out <= '0;
    end else if (abandon) begin
      phase <= IDLE;
    end else if (begin_header) begin
      phase       <= FIELD_PART;
      chunk       <= '0;
      entries_out <= '0;
    end else begin
      case (phase)
        FIELD_PART: begin
          chunk <= chunk + 1'b1;
          if (chunk == 4'(PREFIX_CHUNKS - 1))
            phase <= LIMIT_PART;
          if (chunk == 4'(CHUNKS - 1))
            phase <= IDLE;
        end
        LIMIT_PART: begin
          if (queue_pop) begin
            entries_out <= entries_out + 1'b1;
            if (entries_out == COUNT_BITS'(ENTRIES - 1))
              phase <= FIELD_PART;
          end else if (closing) begin
            phase <= IDLE;
          end
        end
        default: ;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Output
  // ---------------------------------------------------------------------------

  logic [19:0] field;

  always_comb begin
    field = '0;
    for (int i = 0; i < CHUNKS; i++)
      if (chunk == 4'(i))
        field = chunk_entry(i);
  end

  always_comb begin
    if (phase == LIMIT_PART) begin
      out_valid  = queue_pop;
      out_value  = pair_single ? 14'(queue_head[11:6]) : 14'(queue_head[11:0]);
      out_length = pair_single ? 6'd6 : 6'd12;
    end else begin
      out_valid  = phase == FIELD_PART;
      out_value  = field[13:0];
      out_length = field[19:14];
      if (chunk == '0)
        out_value = out_value | (14'(tap) << TAP_SHIFT);
    end
  end

  assign busy = phase != IDLE;

endmodule
