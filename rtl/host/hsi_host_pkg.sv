// ---------------------------------------------------------------------------
// hsi_host_pkg.sv
// Register map and triplicated state of host and supervisor
// ---------------------------------------------------------------------------

package hsi_host_pkg;

  // ------------------------------------------------------------------------
  // Register map
  // ------------------------------------------------------------------------

  localparam logic [31:0] ID_VALUE          = 32'h4853_4901;
  localparam logic [23:0] SIZE_LIMIT_RESET  = 24'h38_0000;

  localparam logic [15:0] ADDR_ID           = 16'h0000;
  localparam logic [15:0] ADDR_STATUS       = 16'h0004;
  localparam logic [15:0] ADDR_CAMERA_MODE  = 16'h0008;
  localparam logic [15:0] ADDR_SIZE_LIMIT   = 16'h000C;
  localparam logic [15:0] ADDR_RESET_CMD    = 16'h0010;
  localparam logic [15:0] ADDR_BAND_COMMIT  = 16'h0014;
  localparam logic [15:0] ADDR_FAULT        = 16'h0018;
  localparam logic [15:0] ADDR_LANE_DELAY   = 16'h0020;
  localparam logic [15:0] ADDR_TIME_LO      = 16'h0040;
  localparam logic [15:0] ADDR_TIME_HI      = 16'h0044;
  localparam logic [15:0] ADDR_PPS_LO       = 16'h0048;
  localparam logic [15:0] ADDR_PPS_HI       = 16'h004C;
  localparam logic [15:0] ADDR_LANE_STATUS  = 16'h0100;
  localparam logic [15:0] ADDR_BAND_LIMIT   = 16'h0800;

  localparam logic [7:0]  SPI_WRITE         = 8'h02;
  localparam logic [7:0]  SPI_READ          = 8'h03;

  // band table word: 8 data bits, 4 check bits, parity
  localparam int TABLE_WORD = 13;

  // ------------------------------------------------------------------------
  // Held command, decoded once
  // ------------------------------------------------------------------------

  typedef struct packed {
    logic         camera_mode;
    logic         size_limit;
    logic         reset_cmd;
    logic         band_commit;
    logic         fault;
    logic [7:0]   lane_delay;
    logic         time_lo;
    logic         band_access;
    logic         band_valid;
  } command_t;

  // ------------------------------------------------------------------------
  // Register file state, one copy
  // ------------------------------------------------------------------------

  typedef struct packed {
    // host registers
    logic [7:0]   mode_staging;
    logic [23:0]  size_staging;
    logic [7:0]   mode_active;
    logic [23:0]  size_active;
    logic         commit_pending;
    logic [55:0]  lane_delay;
    logic [7:0]   fault;
    logic [127:0] segments;
    logic [63:0]  faults;
    logic [63:0]  corrected;
    logic [7:0]   faults_full;
    logic [7:0]   corrected_full;
    logic [2:0]   reset_toggle;
    logic [31:0]  time_high;

    // command response
    logic         read_pending;
    logic         read_pending2;
    logic         done_pending;
    logic         done_tag;

    // segment grant
    logic [25:0]  active_frame;
    logic         active_valid;
    logic [2:0]   grant_lane;
    logic         request_valid;
    logic [2:0]   request_lane;
    logic [25:0]  request_frame;
    logic [7:0]   grant;

    // band table, port A
    logic [7:0]   broadcast_band;
    logic         a_valid;
    logic         a_copy;
    logic [7:0]   a_band;
    logic         a2_valid;
    logic         a2_copy;
    logic [7:0]   a2_band;
    logic [7:0]   table_band;
    logic [5:0]   table_limit;

    // band table, commit copy
    logic         copy_busy;
    logic [8:0]   copy_band;
    logic         copy_valid;
    logic         park_valid;
    logic [7:0]   park_band;
    logic [5:0]   park_limit;

    // band table, port B scrub and clear
    logic         clear_busy;
    logic [8:0]   scrub_address;
    logic         b_scrub;
    logic [8:0]   b_address;
    logic         b2_scrub;
    logic [8:0]   b2_address;
    logic         writeback_valid;
    logic [8:0]   writeback_address;
    logic [7:0]   writeback_data;
  } regs_t;

  // ------------------------------------------------------------------------
  // Supervisor state, one copy (osc domain)
  // ------------------------------------------------------------------------

  typedef enum logic [1:0] {
    PHASE_HOLD  = 2'd0,
    PHASE_RESET = 2'd1,
    PHASE_STOP  = 2'd2,
    PHASE_RUN   = 2'd3
  } phase_t;

  typedef struct packed {
    logic [3:0]   lock_count;
    logic         pll_ok;
    logic         first_lock;
    logic         core_wait;
    phase_t       tx_phase;
    logic [3:0]   tx_timer;
    logic [8:0]   core_timer;
    phase_t       rx_phase;
    logic [11:0]  rx_timer;
    logic [5:0]   rx_idle;
    logic         sensor_lost;
    logic [5:0]   tx_idle;
    logic [14:0]  sync_idle;
    logic         sync_missing;

    // time stamp, oscillator cycles from power-on
    logic [63:0]  counter;

    // registered controls, so that no voted output glitches
    logic         core_assert;
    logic         tx_assert;
    logic         rx_assert;
    logic         tx_stop;
    logic         tx_div_rst;
    logic         rx_stop;
    logic         rx_div_rst;
  } supervisor_t;

endpackage
