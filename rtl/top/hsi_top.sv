// ---------------------------------------------------------------------------
// hsi_top.sv
// Pins, PLL, edge clocks, lanes, packetizer and host
// ---------------------------------------------------------------------------

module hsi_top #(
  parameter int NBANDS    = 160,
  parameter int SEG_LINES = 64
) (
  input  logic       osc_clk,
  input  logic       reset_n,
  input  logic       pps,
  input  logic       spi_sck,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,
  output logic       irq,
  output logic [3:0] status_led,
  input  logic       sen_clk,
  input  logic       sen_sync,
  input  logic [7:0] sen_data,
  output logic       dl_clk,
  output logic       dl_frame,
  output logic [7:0] dl_data
);

  import hsi_pkg::*;

  // clocks and resets
  logic                 core_clk;
  logic                 pll_clkos;
  logic                 pll_lock;
  logic [4:0]           pll_spare;
  logic                 tx_eclk;
  logic                 tx_sclk;
  logic                 rx_eclk;
  logic                 rx_sclk;
  logic                 tx_stop;
  logic                 tx_div_rst;
  logic                 rx_stop;
  logic                 rx_div_rst;
  logic                 por;
  logic                 core_por;
  logic                 core_rst;
  logic                 tx_rst;
  logic                 rx_rst;

  // supervisor and host
  logic [8:0]           reset_toggle;
  logic                 sync_activity;
  logic                 pll_locked;
  logic                 sensor_active;
  logic                 core_held;
  logic                 rx_held;
  logic                 tx_held;
  logic                 heartbeat;
  logic                 sensor_lost;
  logic                 sync_missing;
  logic [63:0]          time_stamp;
  logic [71:0]          time_code;
  logic [63:0]          pps_time;

  // receiver to lanes
  logic [7:0]           fifo_wr_valid;
  logic [8*29-1:0]      fifo_wr_data;
  logic [7:0]           fifo_wr_ready;
  logic [8*7-1:0]       lane_delay;
  logic [7:0]           settings_changed;
  logic                 rx_activity;

  // lanes to host
  logic [7:0]           seg_request;
  logic [8*26-1:0]      seg_frame;
  logic [7:0]           seg_grant;
  logic [7:0]           active_mode;
  logic [23:0]          active_size_limit;
  logic [7:0]           table_band;
  logic [5:0]           table_limit;
  logic [7:0]           segment_sent;
  logic [8*8-1:0]       fault_cause;
  logic [7:0]           lane_corrected;

  // lanes to packetizer
  logic [7:0]           out_valid;
  logic [8*64-1:0]      out_data;
  logic [7:0]           out_pop;
  logic [8*10-1:0]      out_level;
  logic [7:0]           open_valid;
  logic [8*26-1:0]      open_frame;
  logic [7:0]           desc_valid;
  seg_desc_t            desc [8];
  logic [7:0]           desc_pop;
  logic [7:0]           packet_double;

  // lock record to packetizer and host
  logic [7:0]           pkt_desc_valid;
  seg_desc_t            pkt_desc [8];
  logic [7:0]           pkt_desc_pop;
  logic [7:0]           closed;
  logic [8*8-1:0]       host_fault_cause;
  logic [7:0]           host_segment_sent;

  // packetizer to pins
  logic [3:0]           dl_data_q [8];
  logic [3:0]           dl_frame_q;
  logic [3:0]           dl_clk_q;
  logic                 tx_activity;
  logic                 packet_corrected;
  logic                 unused;

  // ------------------------------------------------------------------------
  // PLL: 25 MHz in, VCO 600 MHz, core 75 MHz, downlink edge clock 200 MHz
  // ------------------------------------------------------------------------

  // Fixed to the lower-right PLL, next to bank 3. nextpnr ignores an LPF
  // LOCATE on a PLL, so the site is given here.
  (* BEL = "X124/Y94/EHXPLL_LR" *)
  (* FREQUENCY_PIN_CLKI = "25" *)
  (* FREQUENCY_PIN_CLKOP = "75" *)
  (* FREQUENCY_PIN_CLKOS = "200" *)
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
  (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA       ("DISABLED"),
    .INTFB_WAKE       ("DISABLED"),
    .STDBY_ENABLE     ("DISABLED"),
    .DPHASE_SOURCE    ("DISABLED"),
    .OUTDIVIDER_MUXA  ("DIVA"),
    .OUTDIVIDER_MUXB  ("DIVB"),
    .OUTDIVIDER_MUXC  ("DIVC"),
    .OUTDIVIDER_MUXD  ("DIVD"),
    .CLKI_DIV         (1),
    .CLKFB_DIV        (3),
    .FEEDBK_PATH      ("CLKOP"),
    .CLKOP_ENABLE     ("ENABLED"),
    .CLKOP_DIV        (8),
    .CLKOP_CPHASE     (4),
    .CLKOP_FPHASE     (0),
    .CLKOS_ENABLE     ("ENABLED"),
    .CLKOS_DIV        (3),
    .CLKOS_CPHASE     (4),
    .CLKOS_FPHASE     (0)
  ) pll (
    .CLKI         (osc_clk),
    .CLKFB        (core_clk),
    .RST          (1'b0),
    .STDBY        (1'b0),
    .PHASESEL0    (1'b0),
    .PHASESEL1    (1'b0),
    .PHASEDIR     (1'b1),
    .PHASESTEP    (1'b1),
    .PHASELOADREG (1'b1),
    .PLLWAKESYNC  (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (core_clk),
    .CLKOS        (pll_clkos),
    .CLKOS2       (pll_spare[0]),
    .CLKOS3       (pll_spare[1]),
    .CLKINTFB     (pll_spare[2]),
    .INTLOCK      (pll_spare[3]),
    .REFCLK       (pll_spare[4]),
    .LOCK         (pll_lock)
  );

  // ------------------------------------------------------------------------
  // Edge clocks: downlink from the PLL, receiver from the sensor clock
  // ------------------------------------------------------------------------

  ECLKSYNCB tx_eclk_sync (.ECLKI (pll_clkos), .STOP (tx_stop), .ECLKO (tx_eclk));

  CLKDIVF #(.DIV ("2.0")) tx_divide (
    .CLKI (tx_eclk), .RST (tx_div_rst), .ALIGNWD (1'b0), .CDIVX (tx_sclk)
  );

  ECLKSYNCB rx_eclk_sync (.ECLKI (sen_clk), .STOP (rx_stop), .ECLKO (rx_eclk));

  CLKDIVF #(.DIV ("2.0")) rx_divide (
    .CLKI (rx_eclk), .RST (rx_div_rst), .ALIGNWD (1'b0), .CDIVX (rx_sclk)
  );

  // ------------------------------------------------------------------------
  // Supervisor
  // ------------------------------------------------------------------------

  hsi_supervisor supervisor (
    .osc_clk       (osc_clk),
    .reset_n       (reset_n),
    .pps           (pps),
    .pll_lock      (pll_lock),
    .core_clk      (core_clk),
    .tx_sclk       (tx_sclk),
    .rx_sclk       (rx_sclk),
    .tx_stop       (tx_stop),
    .tx_div_rst    (tx_div_rst),
    .rx_stop       (rx_stop),
    .rx_div_rst    (rx_div_rst),
    .por           (por),
    .core_por      (core_por),
    .core_rst      (core_rst),
    .tx_rst        (tx_rst),
    .rx_rst        (rx_rst),
    .reset_toggle  (reset_toggle),
    .sync_activity (sync_activity),
    .pll_locked    (pll_locked),
    .sensor_active (sensor_active),
    .core_held     (core_held),
    .rx_held       (rx_held),
    .tx_held       (tx_held),
    .heartbeat     (heartbeat),
    .sensor_lost   (sensor_lost),
    .sync_missing  (sync_missing),
    .time_stamp    (time_stamp),
    .time_code     (time_code),
    .pps_time      (pps_time)
  );

  assign status_led = {heartbeat, irq, sensor_active, pll_locked};

  // ------------------------------------------------------------------------
  // Host port and register file
  // ------------------------------------------------------------------------

  hsi_host #(.NBANDS (NBANDS), .SEG_LINES (SEG_LINES)) host (
    .core_clk          (core_clk),
    .core_rst          (core_rst),
    .core_por          (core_por),
    .por               (por),
    .spi_sck           (spi_sck),
    .spi_cs_n          (spi_cs_n),
    .spi_mosi          (spi_mosi),
    .spi_miso          (spi_miso),
    .irq               (irq),
    .pll_locked        (pll_locked),
    .sensor_active     (sensor_active),
    .core_held         (core_held),
    .rx_held           (rx_held),
    .tx_held           (tx_held),
    .reset_toggle      (reset_toggle),
    .time_stamp        (time_stamp),
    .pps_time          (pps_time),
    .seg_request       (seg_request),
    .seg_frame         (seg_frame),
    .seg_grant         (seg_grant),
    .active_mode       (active_mode),
    .active_size_limit (active_size_limit),
    .table_band        (table_band),
    .table_limit       (table_limit),
    .lane_delay        (lane_delay),
    .segment_sent      (host_segment_sent),
    .fault_cause       (host_fault_cause),
    .ecc_corrected     (lane_corrected)
  );

  // ------------------------------------------------------------------------
  // Sensor receiver
  // ------------------------------------------------------------------------

  hsi_rx #(.NBANDS (NBANDS), .SEG_LINES (SEG_LINES)) receiver (
    .rx_eclk          (rx_eclk),
    .rx_sclk          (rx_sclk),
    .rx_rst           (rx_rst),
    .por              (por),
    .sync_pad         (sen_sync),
    .tap_pad          (sen_data),
    .fifo_wr_valid    (fifo_wr_valid),
    .fifo_wr_data     (fifo_wr_data),
    .fifo_wr_ready    (fifo_wr_ready),
    .core_clk         (core_clk),
    .core_rst         (core_rst),
    .lane_delay       (lane_delay),
    .settings_changed (settings_changed),
    .rx_activity      (rx_activity),
    .sync_activity    (sync_activity)
  );

  // ------------------------------------------------------------------------
  // Lanes
  // ------------------------------------------------------------------------

  for (genvar i = 0; i < NLANES; i++) begin : lane
    hsi_lane #(.NBANDS (NBANDS), .SEG_LINES (SEG_LINES)) lane (
      .core_clk          (core_clk),
      .core_rst          (core_rst),
      .rx_clk            (rx_sclk),
      .rx_rst            (rx_rst),
      .tap               (3'(i)),
      .wr_valid          (fifo_wr_valid[i]),
      .wr_data           (fifo_wr_data[29*i +: 29]),
      .wr_ready          (fifo_wr_ready[i]),
      .seg_request       (seg_request[i]),
      .seg_frame         (seg_frame[26*i +: 26]),
      .seg_grant         (seg_grant[i]),
      .active_mode       (active_mode),
      .active_size_limit (active_size_limit),
      .time_code         (time_code),
      .table_band        (table_band),
      .table_limit       (table_limit),
      .settings_changed  (settings_changed[i]),
      .sensor_lost       (sensor_lost),
      .sync_missing      (sync_missing),
      .packet_double     (packet_double[i]),
      .open_valid        (open_valid[i]),
      .open_frame        (open_frame[26*i +: 26]),
      .out_valid         (out_valid[i]),
      .out_data          (out_data[64*i +: 64]),
      .out_pop           (out_pop[i]),
      .out_level         (out_level[10*i +: 10]),
      .desc_valid        (desc_valid[i]),
      .desc              (desc[i]),
      .desc_pop          (desc_pop[i]),
      .fault_cause       (fault_cause[8*i +: 8]),
      .segment_sent      (segment_sent[i]),
      .ecc_corrected     (lane_corrected[i])
    );
  end

  // ------------------------------------------------------------------------
  // Open segments through a loss of lock
  // ------------------------------------------------------------------------

  hsi_lock_record #(.SEG_LINES (SEG_LINES)) lock_record (
    .osc_clk         (osc_clk),
    .por             (por),
    .pll_locked      (pll_locked),
    .core_clk        (core_clk),
    .core_rst        (core_rst),
    .active_mode     (active_mode),
    .open_valid      (open_valid),
    .open_frame      (open_frame),
    .out_pop         (out_pop),
    .lane_desc_valid (desc_valid),
    .lane_desc       (desc),
    .lane_desc_pop   (desc_pop),
    .desc_valid      (pkt_desc_valid),
    .desc            (pkt_desc),
    .desc_pop        (pkt_desc_pop),
    .closed          (closed)
  );

  // A closing descriptor counts as a segment of its lane and raises cause 5
  for (genvar i = 0; i < NLANES; i++) begin : closing
    assign host_fault_cause[8*i +: 8] = fault_cause[8*i +: 8]
                                        | (8'(closed[i]) << CAUSE_PLL_LOCK);
    assign host_segment_sent[i]       = segment_sent[i] | closed[i];
  end

  // ------------------------------------------------------------------------
  // Packetizer
  // ------------------------------------------------------------------------

  hsi_packetizer #(.SEG_LINES (SEG_LINES)) packetizer (
    .core_clk      (core_clk),
    .core_rst      (core_rst),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .out_pop       (out_pop),
    .out_level     (out_level),
    .open_valid    (open_valid),
    .open_frame    (open_frame),
    .desc_valid    (pkt_desc_valid),
    .desc          (pkt_desc),
    .desc_pop      (pkt_desc_pop),
    .packet_double (packet_double),
    .tx_sclk       (tx_sclk),
    .tx_rst        (tx_rst),
    .dl_data_q     (dl_data_q),
    .dl_frame_q    (dl_frame_q),
    .dl_clk_q      (dl_clk_q),
    .tx_activity   (tx_activity),
    .ecc_corrected (packet_corrected)
  );

  // ------------------------------------------------------------------------
  // Downlink output registers
  // ------------------------------------------------------------------------

  ODDRX2F clk_ddr (
    .D0 (dl_clk_q[0]), .D1 (dl_clk_q[1]), .D2 (dl_clk_q[2]), .D3 (dl_clk_q[3]),
    .SCLK (tx_sclk), .ECLK (tx_eclk), .RST (tx_rst), .Q (dl_clk)
  );

  ODDRX2F frame_ddr (
    .D0 (dl_frame_q[0]), .D1 (dl_frame_q[1]), .D2 (dl_frame_q[2]), .D3 (dl_frame_q[3]),
    .SCLK (tx_sclk), .ECLK (tx_eclk), .RST (tx_rst), .Q (dl_frame)
  );

  for (genvar i = 0; i < 8; i++) begin : data_ddr
    ODDRX2F ddr (
      .D0 (dl_data_q[i][0]), .D1 (dl_data_q[i][1]), .D2 (dl_data_q[i][2]), .D3 (dl_data_q[i][3]),
      .SCLK (tx_sclk), .ECLK (tx_eclk), .RST (tx_rst), .Q (dl_data[i])
    );
  end

  // The supervisor divides rx_sclk and tx_sclk itself, because activity
  // must be seen while those domains are held in reset. The packet FIFO's
  // corrected errors have no register.
  assign unused = &{1'b0, rx_activity, tx_activity, packet_corrected, pll_spare};

endmodule
