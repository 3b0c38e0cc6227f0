// ---------------------------------------------------------------------------
// hsi_supervisor_copy.sv
// One copy of the reset sequencer and clock monitors
// ---------------------------------------------------------------------------

(* keep_hierarchy *)
module hsi_supervisor_copy #(
  parameter int RX_SETTLE  = 2500,
  parameter int CLOCK_LOST = 50,
  parameter int SYNC_LOST  = 23438
) (
  input  logic                            clk,
  input  logic                            reset_n,
  input  logic                            por,
  output logic [4:0]                      power_count,
  output logic                            power_reset,
  input  logic [2:0][4:0]                 power_counts,
  input  hsi_host_pkg::supervisor_t [2:0] copies,
  output hsi_host_pkg::supervisor_t       state,

  input  logic [2:0]                      reset_toggle,
  output logic [2:0]                      event_seen,
  input  logic [2:0][2:0]                 events,

  input  logic                            pll_lock,
  input  logic                            rx_activity,
  input  logic                            tx_activity,
  input  logic                            sync_activity,
  output logic [3:0]                      sampled,
  input  logic [2:0][3:0]                 samples
);

  import hsi_host_pkg::*;

  // The rx and line-sync idle counts start from a preset that puts their
  // limit at all ones, so the limit is the carry out of the increment.
  localparam logic [5:0]  IDLE_PRESET = 6'(64 - CLOCK_LOST - 1);
  localparam logic [14:0] SYNC_PRESET = 15'(32768 - SYNC_LOST - 1);

  supervisor_t v;
  supervisor_t n;
  logic [4:0]  power_voted;
  logic [2:0]  event_voted;
  logic        lock_synced;
  logic [2:0]  activity_synced;
  logic [2:0]  activity_last;
  logic        lock_voted;
  logic        rx_edge;
  logic        tx_edge;
  logic        sync_edge;
  logic        core_request;
  logic        rx_request;
  logic        tx_request;
  logic        tx_lost;
  logic [63:0] counter_next;
  logic        rx_idle_clear;
  logic [5:0]  rx_idle_next;
  logic        rx_idle_full;
  logic        sync_idle_clear;
  logic [14:0] sync_idle_next;
  logic        sync_idle_full;
  logic        unused;

  // ------------------------------------------------------------------------
  // Own vote of the three copies
  // ------------------------------------------------------------------------

  hsi_vote #(.WIDTH($bits(supervisor_t))) state_vote (
    .a (copies[0]), .b (copies[1]), .c (copies[2]), .y (v)
  );

  hsi_vote #(.WIDTH(5)) power_vote (
    .a (power_counts[0]), .b (power_counts[1]), .c (power_counts[2]), .y (power_voted)
  );

  hsi_vote #(.WIDTH(3)) event_vote (
    .a (events[0]), .b (events[1]), .c (events[2]), .y (event_voted)
  );

  hsi_vote #(.WIDTH(4)) sample_vote (
    .a (samples[0]), .b (samples[1]), .c (samples[2]), .y ({lock_voted, rx_edge, tx_edge, sync_edge})
  );

  // ------------------------------------------------------------------------
  // Power-on reset
  // ------------------------------------------------------------------------

  // The count starts at zero from configuration and again whenever the
  // reset pin is low, so por is asserted asynchronously and released on
  // the oscillator. The initial value is the configuration value. Once
  // full, the count reloads the full vote, so an upset of one copy never
  // restarts it.
  initial
    power_count = '0;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n)
      power_count <= '0;
    else
      power_count <= power_voted + 5'(!(&power_voted));

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n)
      power_reset <= 1'b1;
    else
      power_reset <= !(&power_voted);

  // ------------------------------------------------------------------------
  // PLL lock and clock activity
  // ------------------------------------------------------------------------

  hsi_sync2 #(.WIDTH(4)) osc_sync (
    .clk (clk),
    .rst (por),
    .d   ({pll_lock, rx_activity, tx_activity, sync_activity}),
    .q   ({lock_synced, activity_synced})
  );

  always_ff @(posedge clk or posedge por)
    if (por)
      activity_last <= '0;
    else
      activity_last <= activity_synced;

  assign sampled = {lock_synced, activity_synced ^ activity_last};

  // ------------------------------------------------------------------------
  // Reset commands
  // ------------------------------------------------------------------------

  for (genvar i = 0; i < 3; i++) begin : command
    hsi_toggle_rx receive (
      .clk         (clk),
      .rst         (por),
      .toggle      (reset_toggle[i]),
      .event_pulse (event_seen[i])
    );
  end

  assign core_request = event_voted[0];
  assign rx_request   = event_voted[1];
  assign tx_request   = event_voted[2];

  // ------------------------------------------------------------------------
  // Time stamp and idle counters
  // ------------------------------------------------------------------------

  hsi_vote_counter #(.WIDTH(64)) time_count (
    .a      (copies[0].counter),
    .b      (copies[1].counter),
    .c      (copies[2].counter),
    .clear  (1'b0),
    .enable (1'b1),
    .count  (counter_next),
    .carry  ()
  );

  // sensor clock monitor, paused while the edge clock is stopped
  assign rx_idle_clear = v.rx_phase == PHASE_RESET || v.rx_phase == PHASE_STOP || rx_edge;

  hsi_vote_counter #(.WIDTH(6), .PRESET(IDLE_PRESET)) rx_idle_count (
    .a      (copies[0].rx_idle),
    .b      (copies[1].rx_idle),
    .c      (copies[2].rx_idle),
    .clear  (rx_idle_clear),
    .enable (!v.sensor_lost),
    .count  (rx_idle_next),
    .carry  (rx_idle_full)
  );

  assign tx_lost = v.tx_idle == 6'(CLOCK_LOST);

  assign sync_idle_clear = v.rx_assert || sync_edge;

  hsi_vote_counter #(.WIDTH(15), .PRESET(SYNC_PRESET)) sync_idle_count (
    .a      (copies[0].sync_idle),
    .b      (copies[1].sync_idle),
    .c      (copies[2].sync_idle),
    .clear  (sync_idle_clear),
    .enable (!v.sync_missing),
    .count  (sync_idle_next),
    .carry  (sync_idle_full)
  );

  assign unused = &{1'b0, v.counter, v.rx_idle, v.sync_idle};

  // ------------------------------------------------------------------------
  // Next state from the own vote
  // ------------------------------------------------------------------------

  always_comb begin
    n = v;

    n.counter = counter_next;

    // The counters below take their enable as the addend, so that no hold
    // multiplexer follows the adder.

    // PLL lock, filtered on the way in and dropped at once
    n.lock_count = lock_voted ? v.lock_count + 4'(v.lock_count != 4'hF) : '0;
    n.pll_ok     = lock_voted && v.lock_count == 4'hF;

    // tx edge clock alignment, core and tx resets. The timer wraps to zero
    // at each phase change.
    n.tx_timer = v.tx_timer + 4'(v.tx_phase != PHASE_RUN || v.tx_timer != 4'hF);
    case (v.tx_phase)
      PHASE_HOLD:  begin n.tx_phase = PHASE_RESET; n.tx_timer = '0; end
      PHASE_RESET: if (v.tx_timer == 4'hF) n.tx_phase = PHASE_STOP;
      PHASE_STOP:  if (v.tx_timer == 4'hF) n.tx_phase = PHASE_RUN;
      default: ;
    endcase
    if ((tx_request || tx_lost) && v.tx_phase == PHASE_RUN) begin
      n.tx_phase = PHASE_RESET;
      n.tx_timer = '0;
    end
    if (!v.pll_ok) begin
      n.tx_phase = PHASE_HOLD;
      n.tx_timer = '0;
    end

    // The core waits for a full PLL start, never for a tx realignment.
    if (!v.pll_ok)
      n.core_wait = 1'b1;
    if (v.tx_phase == PHASE_RUN && v.tx_timer == 4'hF) begin
      n.core_wait = 1'b0;
      if (!v.first_lock)
        n.core_timer = '1;
      else
        n.core_timer = v.core_timer - 9'(v.core_timer != '0);
      n.first_lock = 1'b1;
    end
    if (core_request && v.core_timer < 9'd16)
      n.core_timer = 9'd16;

    // rx edge clock alignment after the sensor clock has run
    case (v.rx_phase)
      PHASE_HOLD: begin
        n.rx_timer = v.sensor_lost ? '0 : v.rx_timer + 12'd1;
        if (v.rx_timer == 12'(RX_SETTLE)) begin
          n.rx_phase = PHASE_RESET;
          n.rx_timer = '0;
        end
      end
      PHASE_RESET, PHASE_STOP: begin
        n.rx_timer = v.rx_timer + 12'd1;
        if (v.rx_timer == 12'd15) begin
          if (v.rx_phase == PHASE_RESET)
            n.rx_phase = PHASE_STOP;
          else
            n.rx_phase = PHASE_RUN;
          n.rx_timer = '0;
        end
      end
      default: begin
        n.rx_timer = v.rx_timer + 12'(v.rx_timer != 12'd15);
        if (v.sensor_lost || rx_request) begin
          n.rx_phase = PHASE_HOLD;
          n.rx_timer = '0;
        end
      end
    endcase

    // clock and line-sync monitors
    n.rx_idle      = rx_idle_next;
    n.sensor_lost  = !rx_idle_clear && (v.sensor_lost || rx_idle_full);
    n.sync_idle    = sync_idle_next;
    n.sync_missing = !sync_idle_clear && (v.sync_missing || sync_idle_full);

    // tx clock monitor
    if (v.tx_phase != PHASE_RUN || tx_edge)
      n.tx_idle = '0;
    else
      n.tx_idle = v.tx_idle + 6'(!tx_lost);

    // registered controls
    n.tx_assert   = n.tx_phase != PHASE_RUN || n.tx_timer != 4'hF;
    n.core_assert = n.core_wait || n.core_timer != '0;
    n.rx_assert   = n.rx_phase != PHASE_RUN || n.rx_timer != 12'd15;
    n.tx_stop     = n.tx_phase != PHASE_RUN;
    n.tx_div_rst  = n.tx_phase == PHASE_HOLD || n.tx_phase == PHASE_RESET;
    n.rx_stop     = n.rx_phase == PHASE_RESET || n.rx_phase == PHASE_STOP;
    n.rx_div_rst  = n.rx_phase == PHASE_RESET;
  end

  // ------------------------------------------------------------------------
  // State register
  // ------------------------------------------------------------------------

  always_ff @(posedge clk or posedge por)
    if (por) begin
      state             <= '0;
      state.sensor_lost <= 1'b1;
      state.core_wait   <= 1'b1;
      state.core_assert <= 1'b1;
      state.tx_assert   <= 1'b1;
      state.rx_assert   <= 1'b1;
      state.tx_stop     <= 1'b1;
      state.tx_div_rst  <= 1'b1;
    end else begin
      state <= n;
    end

endmodule
