// ---------------------------------------------------------------------------
// hsi_rx_pkg.sv
// Receiver line state and frame counter types
// ---------------------------------------------------------------------------

package hsi_rx_pkg;

  import hsi_pkg::FRAME_BITS;

  // Quad count of the delay sequence, from 127 down to -3
  localparam int QUAD_BITS = 8;

  typedef enum logic [2:0] {
    HUNT,
    BLANK,
    LINE,
    SKIP,
    TAIL,
    APPLY,
    LOAD
  } line_phase_t;

  // Line state, cleared by the rx reset
  typedef struct packed {
    line_phase_t          phase;
    logic [1:0]           count;
    logic [QUAD_BITS-1:0] quads;
    logic                 half;
    logic                 settings_ok;
    logic                 abnormal;
    logic                 changed;
    logic                 loadn;
    logic                 move;
  } line_state_t;

  // Delay setting, cleared only at configuration like the delay line
  typedef struct packed {
    logic       ack;
    logic [6:0] applied;
  } delay_state_t;

  // Line sync of the frame counter, cleared by the rx reset
  typedef struct packed {
    logic restart;
    logic level;
    logic rise;
  } sync_state_t;

endpackage
