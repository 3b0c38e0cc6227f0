// ---------------------------------------------------------------------------
// hsi_pred_scrub_copy.sv
// One copy of the predictor memory scrub walk
// ---------------------------------------------------------------------------

(* keep_hierarchy *)
module hsi_pred_scrub_copy
  import hsi_pred_pkg::*;
#(
  parameter int ROW_LAST       = 6399,
  parameter int NEIGHBOUR_LAST = 159,
  parameter int STATE_LAST     = 319
) (
  input  logic         clk,
  input  logic         rst,
  input  scrub_t [2:0] copies,

  // port results
  input  logic         check_valid,
  input  logic         check_error,
  input  logic         write_taken,
  input  logic         hit,

  // row buffer word that a pipeline read found with a double error
  input  logic         jump,
  input  logic [13:0]  jump_address,

  output scrub_t       state_q
);

  scrub_t voted;
  scrub_t next;
  logic   last;
  logic   known;
  logic   check_fails;
  logic   advance;
  logic   clear;

  hsi_vote #(.WIDTH($bits(scrub_t))) vote (
    .a(copies[0]), .b(copies[1]), .c(copies[2]), .y(voted)
  );

  // The address counts up from zero or from a jump address below the last
  // row word, so the first address that holds every one bit of the last
  // address is the last address itself.
  always_comb
    case (voted.memory)
      SCRUB_ROW:       last = (voted.address & 14'(ROW_LAST)) == 14'(ROW_LAST);
      SCRUB_NEIGHBOUR: last = (voted.address & 14'(NEIGHBOUR_LAST)) == 14'(NEIGHBOUR_LAST);
      default:         last = (voted.address & 14'(STATE_LAST)) == 14'(STATE_LAST);
    endcase

  assign known       = voted.memory inside {SCRUB_ROW, SCRUB_NEIGHBOUR, SCRUB_STATE};
  assign check_fails = check_valid && check_error && !voted.cancel && !hit;

  // A word is done when its check passes or finds a word that a write
  // cancelled, and when its write-back is taken or cancelled.
  always_comb
    case (voted.step)
      SCRUB_CHECK: advance = check_valid && !check_fails;
      SCRUB_WRITE: advance = write_taken || voted.cancel || hit || !voted.fix;
      default:     advance = 1'b0;
    endcase

  assign clear = (advance && last) || (voted.step == SCRUB_IDLE && !known);

  // Next state
  // The fix flag is set only in the check of the word at the walk address
  // and cleared whenever the step leaves the write, so an upset of the step
  // alone never writes back. A failed row word that the pipeline read is
  // checked again at once, so that it is rewritten before the lane resumes.
  always_comb begin
    next.cancel = voted.cancel || hit;
    case (voted.step)
      SCRUB_IDLE:  next.cancel = hit;
      default:     ;
    endcase

    case (voted.step)
      SCRUB_IDLE, SCRUB_READ, SCRUB_WAIT1, SCRUB_WAIT2, SCRUB_WAIT3, SCRUB_WAIT4,
      SCRUB_WAIT5: next.step = scrub_step_t'(voted.step + 4'd1);
      SCRUB_CHECK: next.step = check_fails ? SCRUB_WRITE : SCRUB_IDLE;
      SCRUB_WRITE: next.step = advance ? SCRUB_IDLE : SCRUB_WRITE;
      default:     next.step = SCRUB_IDLE;
    endcase

    next.fix = !jump && (voted.step == SCRUB_CHECK ? check_fails
                         : voted.step == SCRUB_WRITE && !advance);

    next.memory = voted.memory;
    if (jump || (voted.step == SCRUB_IDLE && !known))
      next.memory = SCRUB_ROW;
    else if (advance && last)
      case (voted.memory)
        SCRUB_ROW:       next.memory = SCRUB_NEIGHBOUR;
        SCRUB_NEIGHBOUR: next.memory = SCRUB_STATE;
        default:         next.memory = SCRUB_ROW;
      endcase

    if (jump) begin
      next.step    = SCRUB_IDLE;
      next.address = jump_address;
    end else if (clear)
      next.address = '0;
    else
      next.address = voted.address + 14'(advance);
  end

  always_ff @(posedge clk or posedge rst)
    if (rst)
      state_q <= '0;
    else
      state_q <= next;

endmodule
