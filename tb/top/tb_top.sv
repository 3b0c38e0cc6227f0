// ---------------------------------------------------------------------------
// tb_top.sv
// Top-level testbench of the compression image
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

`ifndef LINES_MAX
`define LINES_MAX 16
`endif

module tb_top #(
  parameter int NBANDS    = 160,
  parameter int SEG_LINES = 4
);

  localparam logic [31:0] ID_VALUE     = 32'h48534901;
  localparam logic [15:0] REG_ID       = 16'h0000;
  localparam logic [15:0] REG_STATUS   = 16'h0004;
  localparam logic [15:0] REG_RESET    = 16'h0010;

  logic       osc_clk = 1'b0;
  logic       reset_n = 1'b0;
  logic       pps = 1'b0;
  logic       spi_sck = 1'b0;
  logic       spi_cs_n = 1'b1;
  logic       spi_mosi = 1'b0;
  logic       spi_miso;
  logic       irq;
  logic [3:0] status_led;
  logic       sen_clk;
  logic       sen_sync;
  logic [7:0] sen_data;
  logic       dl_clk;
  logic       dl_frame;
  logic [7:0] dl_data;

  // Parameters are fixed in a synthesized netlist
`ifdef NETLIST
  hsi_top dut (.*);
`else
  hsi_top #(.NBANDS(NBANDS), .SEG_LINES(SEG_LINES)) dut (.*);
`endif

  sensor_source #(.NBANDS(NBANDS), .LINES_MAX(`LINES_MAX)) sensor (.*);

  logic capture_enable = 1'b1;
  downlink_capture capture (.dl_clk, .dl_frame, .dl_data, .enable(capture_enable));

  always #20 osc_clk = ~osc_clk;

  int errors = 0;

  task automatic fail(string text);
    errors++;
    $display("FAIL at %0t: %s", $time, text);
  endtask

  // ---------------------------------------------------------------------------
  // Descriptor handshake of every lane
  // ---------------------------------------------------------------------------

  logic run_over = 1'b0;
  int   handshake_violations [8];

  // The flattened netlist keeps neither the lane ports nor the core reset.
`ifdef NETLIST
  initial begin
    handshake_violations = '{default: 0};
    if ($test$plusargs("plant_handshake"))
      $fatal(1, "TEST FAILED the planted handshake error needs the RTL");
  end
`else
  for (genvar i = 0; i < 8; i++) begin : handshake
    handshake_monitor #(.LANE(i)) monitor (
      .clk           (dut.core_clk),
      .rst           (dut.core_rst),
      .desc_valid    (dut.desc_valid[i]),
      .desc          (dut.desc[i]),
      .desc_pop      (dut.desc_pop[i]),
      .packet_double (dut.packet_double[i]),
      .segment_sent  (dut.segment_sent[i]),
      .run_over      (run_over),
      .violations    (handshake_violations[i])
    );
  end

  // Planted error
  // Lane 0 shows its descriptor for one more cycle after its first pop.
  // The force follows the controller's own register, because Verilator
  // keeps a released net at its forced value until its driver changes.
  logic planted_valid = 1'b0;

  initial
    if ($test$plusargs("plant_handshake")) begin
      do
        @(negedge dut.core_clk);
      while (dut.core_rst || !dut.desc_pop[0]);
      force dut.desc_valid[0] = dut.lane[0].lane.ctrl.pkt.desc_shown | planted_valid;
      @(posedge dut.core_clk);
      #1;
      planted_valid = 1'b1;
      $display("planted desc_valid high on lane 0 after its first pop at %0t ns", $time);
      @(posedge dut.core_clk);
      #1;
      planted_valid = 1'b0;
      @(posedge dut.core_clk);
      #1;
      release dut.desc_valid[0];
    end
`endif

  // ---------------------------------------------------------------------------
  // Ports of domains in reset
  // ---------------------------------------------------------------------------

  int port_violations;

`ifdef NETLIST
  initial begin
    port_violations = 0;
    if ($test$plusargs("plant_port"))
      $fatal(1, "TEST FAILED the planted port error needs the RTL");
  end
`else
  logic [7:0] fifo_rd_valid;
  logic [7:0] fifo_rd_pop;
  logic [7:0] lane_out_pop;

  for (genvar i = 0; i < 8; i++) begin : fifo_read
    assign fifo_rd_valid[i] = dut.lane[i].lane.fifo_valid;
    assign fifo_rd_pop[i]   = dut.lane[i].lane.fifo_pop;
  end

  assign lane_out_pop = dut.out_pop;

  port_monitor ports (
    .core_clk       (dut.core_clk),
    .rx_clk         (dut.rx_sclk),
    .tx_clk         (dut.tx_sclk),
    .tx_eclk        (dut.tx_eclk),
    .por            (dut.por),
    .core_por       (dut.core_por),
    .core_rst       (dut.core_rst),
    .rx_rst         (dut.rx_rst),
    .tx_rst         (dut.tx_rst),
    .spi_cs_n       (spi_cs_n),
    .fifo_wr_valid  (dut.fifo_wr_valid),
    .fifo_wr_ready  (dut.fifo_wr_ready),
    .fifo_rd_valid  (fifo_rd_valid),
    .fifo_rd_pop    (fifo_rd_pop),
    .command_toggle (dut.host.command_toggle),
    .command_event  (dut.host.copy_0.event_voted),
    .dl_frame       (dl_frame),
    .dl_data        (dl_data),
    .packet_write   (dut.packetizer.wr_en_q),
    .packet_read    (dut.packetizer.packet_ram.rd_en),
    .out_valid      (dut.out_valid),
    .out_pop        (lane_out_pop),
    .desc_pop       (dut.desc_pop),
    .violations     (port_violations)
  );

  // Planted errors
  // Each one breaks a single rule during the power-up resets, which hold
  // every domain in reset with its clock running for a while.
  string plant_rule;
  logic  planted_toggle;

  initial
    if ($value$plusargs("plant_port=%s", plant_rule)) begin
      wait (reset_n === 1'b1);
      case (plant_rule)
        "sensor_write": begin
          do @(negedge dut.rx_sclk); while (dut.rx_rst !== 1'b1);
          force dut.fifo_wr_valid[0] = 1'b1;
          force dut.fifo_wr_ready[0] = 1'b1;
          @(negedge dut.rx_sclk);
          #1;
          release dut.fifo_wr_valid[0];
          release dut.fifo_wr_ready[0];
        end
        "fifo_read": begin
          do @(negedge dut.core_clk); while (dut.core_rst !== 1'b1);
          force dut.lane[0].lane.fifo_valid = 1'b1;
          force dut.lane[0].lane.fifo_pop = 1'b1;
          @(negedge dut.core_clk);
          #1;
          release dut.lane[0].lane.fifo_valid;
          release dut.lane[0].lane.fifo_pop;
        end
        // The pop is forced on the monitor's copy, because a pop of the
        // empty output FIFO stops the simulation in the coder.
        "lane_word": begin
          do @(negedge dut.core_clk); while (dut.core_rst !== 1'b1);
          force dut.out_valid[0] = 1'b1;
          force lane_out_pop[0] = 1'b1;
          @(negedge dut.core_clk);
          #1;
          release dut.out_valid[0];
          release lane_out_pop[0];
        end
        "lane_descriptor": begin
          do @(negedge dut.core_clk); while (dut.core_rst !== 1'b1);
          force dut.desc_pop[0] = 1'b1;
          @(negedge dut.core_clk);
          #1;
          release dut.desc_pop[0];
        end
        "spi_command": begin
          do @(negedge dut.core_clk); while (dut.core_rst !== 1'b1);
          force dut.host.copy_0.event_voted = 1'b1;
          @(negedge dut.core_clk);
          #1;
          release dut.host.copy_0.event_voted;
        end
        "spi_frame": begin
          wait (dut.por === 1'b0);
          #20000;
          planted_toggle = !dut.host.command_toggle;
          force dut.host.command_toggle = planted_toggle;
          #5;
          release dut.host.command_toggle;
        end
        "packet_write": begin
          do @(negedge dut.core_clk); while (dut.core_rst !== 1'b1);
          force dut.packetizer.wr_en_q = 1'b1;
          @(negedge dut.core_clk);
          #1;
          release dut.packetizer.wr_en_q;
        end
        "packet_read": begin
          do @(negedge dut.tx_sclk); while (!(dut.tx_rst === 1'b0 && dut.core_rst === 1'b1));
          repeat (8) @(negedge dut.tx_sclk);
          force dut.packetizer.packet_ram.rd_en = 1'b1;
          @(negedge dut.tx_sclk);
          #1;
          release dut.packetizer.packet_ram.rd_en;
        end
        "downlink": begin
          do @(posedge dut.tx_eclk); while (dut.tx_rst !== 1'b1);
          #0.1;
          force dl_frame = 1'b1;
          force dl_data = 8'h1D;
          #2;
          release dl_frame;
          release dl_data;
        end
        default:
          $fatal(1, "TEST FAILED unknown planted port rule %s", plant_rule);
      endcase
      $display("planted %s at %0t ns", plant_rule, $time);
    end
`endif

  // ---------------------------------------------------------------------------
  // SPI master, mode 0, 10 MHz
  // ---------------------------------------------------------------------------

  localparam realtime SCK_HALF = 50;
  localparam realtime CS_GAP   = 300;

  task automatic spi_frame(input logic [7:0] mosi [8], input int count, output logic [7:0] miso [8]);
    spi_cs_n = 1'b0;
    #(SCK_HALF * 2);
    for (int i = 0; i < count; i++) begin
      for (int b = 7; b >= 0; b--) begin
        spi_mosi = mosi[i][b];
        #(SCK_HALF);
        spi_sck = 1'b1;
        miso[i][b] = spi_miso;
        #(SCK_HALF);
        spi_sck = 1'b0;
      end
    end
    #(SCK_HALF);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(CS_GAP);
  endtask

  task automatic spi_write(logic [15:0] address, logic [31:0] data);
    logic [7:0] mosi [8];
    logic [7:0] miso [8];
    mosi = '{8'h02, address[15:8], address[7:0], data[31:24], data[23:16], data[15:8], data[7:0], 8'h00};
    spi_frame(mosi, 7, miso);
  endtask

  task automatic spi_read(logic [15:0] address, output logic [7:0] status, output logic [31:0] data);
    logic [7:0] mosi [8];
    logic [7:0] miso [8];
    mosi = '{8'h03, address[15:8], address[7:0], 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
    spi_frame(mosi, 8, miso);
    status = miso[3];
    data   = {miso[4], miso[5], miso[6], miso[7]};
    if ($isunknown({status, data}))
      fail($sformatf("unknown on MISO reading %h", address));
  endtask

  // ---------------------------------------------------------------------------
  // Domain reset by command, then an access as soon as the status shows the
  // domain out of reset
  // ---------------------------------------------------------------------------

  task automatic domain_reset(int domain, logic [31:0] probe_address, logic [31:0] probe_value);
    logic [7:0]  status;
    logic [31:0] data;
    int          bit_of [3];
    bit          seen;
    int          reads;
    bit_of = '{7, 5, 4};
    spi_write(REG_RESET, 32'(1) << domain);
    seen = 1'b0;
    reads = 0;
    forever begin
      spi_read(REG_ID, status, data);
      reads++;
      if (status[bit_of[domain]])
        seen = 1'b1;
      else if (seen || reads >= 3)
        break;
      if (domain == 0 && status[7] && data !== '0)
        fail($sformatf("read during core reset returned %h", data));
    end
    if (!seen)
      $display("NOTE reset of domain %0d not seen in the SPI status (%0d reads)", domain, reads);
    if (status[7] || data !== ID_VALUE)
      fail($sformatf("first read after reset of domain %0d: status %h ID %h", domain, status, data));
    spi_write(probe_address[15:0], probe_value);
    spi_read(probe_address[15:0], status, data);
    if (status[6] || data !== probe_value)
      fail($sformatf("write after reset of domain %0d: status %h, %h reads %h, wrote %h",
                     domain, status, probe_address, data, probe_value));
    // The reset command must act exactly once.
    repeat (20) begin
      spi_read(REG_ID, status, data);
      if (status[bit_of[domain]])
        fail($sformatf("domain %0d in reset again after its reset ended", domain));
    end
    $display("reset of domain %0d at %0t ns, %0d status reads", domain, $time, reads);
  endtask

  // ---------------------------------------------------------------------------
  // RAM error injection
  // ---------------------------------------------------------------------------

  // The accumulator RAM of one lane's coder is reached by hierarchical name,
  // so this build depends on the instance names of the lane and the coder.
  // Time-stamp codeword of an open segment
  // One flip is corrected in the trailer and two are not, which shows that
  // the downlink check sees a wrong time stamp.
`ifdef NETLIST
  task automatic flip_stamp(int lane, int first, int second);
    $fatal(1, "TEST FAILED the time-stamp flip needs the RTL");
  endtask

  task automatic flip_pending(int lane);
    $fatal(1, "TEST FAILED the lock record flip needs the RTL");
  endtask

  task automatic flip_counter(int copy, int position);
    $fatal(1, "TEST FAILED the time-stamp counter flip needs the RTL");
  endtask
`else
  // Time-stamp counter of one supervisor copy, outvoted on the next cycle
  task automatic flip_counter(int copy, int position);
    @(negedge osc_clk);
    case (copy)
      0: dut.supervisor.copy_0.state.counter[position] = !dut.supervisor.copy_0.state.counter[position];
      1: dut.supervisor.copy_1.state.counter[position] = !dut.supervisor.copy_1.state.counter[position];
      2: dut.supervisor.copy_2.state.counter[position] = !dut.supervisor.copy_2.state.counter[position];
      default: $fatal(1, "TEST FAILED no supervisor copy %0d", copy);
    endcase
    $display("flipped bit %0d of the time-stamp counter of supervisor copy %0d at %0t ns",
             position, copy, $time);
  endtask

  task automatic flip_pending(int lane);
    @(negedge osc_clk);
    dut.lock_record.pending[lane] = 1'b1;
    $display("Lock record pending flag of tap %0d set at %0t ns", lane, $time);
  endtask

  task automatic flip_stamp(int lane, int first, int second);
    logic [71:0] bits;
    bits = 72'(1) << first;
    if (second >= 0)
      bits |= 72'(1) << second;
    @(negedge dut.core_clk);
    case (lane)
      0: dut.lane[0].lane.ctrl.segment_time = dut.lane[0].lane.ctrl.segment_time ^ bits;
      1: dut.lane[1].lane.ctrl.segment_time = dut.lane[1].lane.ctrl.segment_time ^ bits;
      2: dut.lane[2].lane.ctrl.segment_time = dut.lane[2].lane.ctrl.segment_time ^ bits;
      3: dut.lane[3].lane.ctrl.segment_time = dut.lane[3].lane.ctrl.segment_time ^ bits;
      4: dut.lane[4].lane.ctrl.segment_time = dut.lane[4].lane.ctrl.segment_time ^ bits;
      5: dut.lane[5].lane.ctrl.segment_time = dut.lane[5].lane.ctrl.segment_time ^ bits;
      6: dut.lane[6].lane.ctrl.segment_time = dut.lane[6].lane.ctrl.segment_time ^ bits;
      7: dut.lane[7].lane.ctrl.segment_time = dut.lane[7].lane.ctrl.segment_time ^ bits;
      default: $fatal(1, "TEST FAILED no lane %0d", lane);
    endcase
    $display("flipped time-stamp codeword bits %h of lane %0d at %0t ns", bits, lane, $time);
  endtask
`endif

`ifdef INJECT_LANE
  task automatic flip_ram(int address, logic [29:0] bits);
    dut.lane[`INJECT_LANE].lane.coder.adapt.ram[address] =
      dut.lane[`INJECT_LANE].lane.coder.adapt.ram[address] ^ bits;
    $display("flipped bits %h of accumulator word %0d of lane %0d at %0t ns",
             bits, address, `INJECT_LANE, $time);
  endtask

  // A header word is flipped in the input FIFO memory half an rx_sclk
  // period after it was written, before the core can see its pointer.
  task automatic flip_header(int frame, logic [35:0] bits);
    int address;
    forever begin
      @(negedge dut.rx_sclk);
      if (dut.lane[`INJECT_LANE].lane.in_fifo.write_enable
          && dut.lane[`INJECT_LANE].lane.in_fifo.wr_data[28]
          && int'(dut.lane[`INJECT_LANE].lane.in_fifo.wr_data[25:0]) == frame)
        break;
    end
    address = int'(dut.lane[`INJECT_LANE].lane.in_fifo.write_address);
    @(negedge dut.rx_sclk);
    dut.lane[`INJECT_LANE].lane.in_fifo.memory[address] =
      dut.lane[`INJECT_LANE].lane.in_fifo.memory[address] ^ bits;
    $display("flipped bits %h of header word %0d (frame %0d) in the input FIFO of lane %0d at %0d ns",
             bits, address, frame, `INJECT_LANE, $time);
  endtask

  int fifo_double_reads = 0;
  always @(posedge dut.core_clk)
    if (dut.lane[`INJECT_LANE].lane.in_fifo.ecc_double)
      fifo_double_reads++;
`else
  task automatic flip_ram(int address, logic [29:0] bits);
    $fatal(1, "TEST FAILED RAM injection needs a build with INJECT_LANE");
  endtask

  task automatic flip_header(int frame, logic [35:0] bits);
    $fatal(1, "TEST FAILED RAM injection needs a build with INJECT_LANE");
  endtask
`endif

  // ---------------------------------------------------------------------------
  // Delay line of one tap, its header words and the rx reset
  // ---------------------------------------------------------------------------

  localparam logic [15:0] REG_LANE_DELAY = 16'h0020;

  int          watch_tap = -1;

  // The flattened netlist keeps none of the nets watched here, so a netlist
  // run that asks for the watch stops.
`ifdef NETLIST
  initial
    if ($value$plusargs("watch_tap=%d", watch_tap))
      $fatal(1, "TEST FAILED the delay watch needs the RTL");
`else
  logic [31:0] delay_taps [8];
  logic        watched_loadn;

  for (genvar i = 0; i < 8; i++) begin : delay_watch
    assign delay_taps[i] = 32'(dut.receiver.pad[i].delay.taps);
  end

  assign watched_loadn = watch_tap >= 0 ? dut.receiver.delay_loadn[watch_tap[2:0]] : 1'b1;

  initial
    void'($value$plusargs("watch_tap=%d", watch_tap));

  always @(posedge dut.rx_sclk)
    if (watch_tap >= 0 && dut.fifo_wr_valid[watch_tap] && dut.fifo_wr_ready[watch_tap]
        && dut.fifo_wr_data[29 * watch_tap + 28])
      $display("DELAY header tap %0d frame %0d flags %b taps %0d at %0d ns", watch_tap,
               dut.fifo_wr_data[29 * watch_tap +: 26], dut.fifo_wr_data[29 * watch_tap + 26 +: 2],
               delay_taps[watch_tap], $time);

  always @(negedge watched_loadn)
    $display("DELAY load tap %0d at %0d ns", watch_tap, $time);

  always @(negedge dut.rx_rst)
    if (watch_tap >= 0)
      $display("DELAY rx reset released taps %0d at %0d ns", delay_taps[watch_tap], $time);
`endif

  // LANE_DELAY written while the status shows the rx domain in reset, the
  // reset coming from RESET_CMD (stop_us 0) or from a stopped sensor clock
  task automatic delay_in_reset(int tap, logic [31:0] value, int stop_us);
    logic [7:0]  status;
    logic [31:0] data;
    int          reads;
    realtime     restart;
    if (stop_us > 0) begin
      sensor.clock_stopped = 1'b1;
      restart = $realtime + stop_us * 1000.0;
      $display("sensor clock stopped for %0d us at %0d ns", stop_us, $time);
    end else
      spi_write(REG_RESET, 32'h2);
    reads = 0;
    do begin
      spi_read(REG_ID, status, data);
      reads++;
    end while (!status[5] && reads < 20);
    if (!status[5]) begin
      fail("rx reset never shown in the SPI status");
      return;
    end
    spi_write(REG_LANE_DELAY + 16'(4 * tap), value);
    spi_read(REG_LANE_DELAY + 16'(4 * tap), status, data);
    if (data !== value)
      fail($sformatf("LANE_DELAY %0d reads %h during the rx reset, wrote %h", tap, data, value));
    if (!status[5])
      fail("rx reset ended before LANE_DELAY was read back");
    $display("DELAY written %0d to tap %0d during rx reset at %0d ns", value, tap, $time);
    if (stop_us > 0) begin
      if ($realtime < restart)
        #(restart - $realtime);
      else
        fail("write took longer than the clock stop");
      sensor.clock_stopped = 1'b0;
      $display("sensor clock restarted at %0d ns", $time);
    end
    reads = 0;
    do begin
      spi_read(REG_ID, status, data);
      reads++;
    end while (status[5] && reads < 2000);
    if (status[5])
      fail("rx reset never ended");
    spi_read(REG_LANE_DELAY + 16'(4 * tap), status, data);
    if (data !== value)
      fail($sformatf("LANE_DELAY %0d reads %h after the rx reset, wrote %h", tap, data, value));
    $display("rx reset over after %0d status reads at %0d ns", reads, $time);
  endtask

  // ---------------------------------------------------------------------------
  // Domain reset with an access at every port in its first cycle
  // ---------------------------------------------------------------------------

  // Domains: 0 core, 1 rx, 2 tx by RESET_CMD, 3 spi by CS_n. The reset is
  // released in the middle of line k - 1, and line k, the first line of a
  // segment, is started early so that its start word arrives in the first
  // cycle after the release.
  localparam realtime OSC_PERIOD = 40;
  localparam logic [15:0] REG_SIZE_LIMIT = 16'h000C;
  localparam logic [31:0] SIZE_ABOVE_WORST = 32'h00370000;

`ifdef NETLIST
  task automatic first_cycle(int domain, int hint, logic [31:0] size_limit);
    $fatal(1, "TEST FAILED the first-cycle reset needs the RTL");
  endtask

  task automatic reset_at_sync(int domain, int line, int offset);
    $fatal(1, "TEST FAILED the reset aimed at a line sync needs the RTL");
  endtask
`else
  // Clock edges
  realtime osc_edge = 0;
  realtime core_edge = 0;
  realtime core_period = 40.0 / 3.0;
  realtime tx_edge = 0;
  realtime tx_period = 10.0;
  realtime rx_edge = 0;
  longint  core_edges = 0;
  longint  tx_edges = 0;
  longint  rx_edges = 0;
  longint  rx_edge_bit = 0;

  always @(posedge osc_clk)
    osc_edge = $realtime;

  always @(posedge dut.core_clk) begin
    if ($realtime - core_edge < 20)
      core_period = $realtime - core_edge;
    core_edge = $realtime;
    core_edges++;
  end

  always @(posedge dut.tx_sclk) begin
    if ($realtime - tx_edge < 15)
      tx_period = $realtime - tx_edge;
    tx_edge = $realtime;
    tx_edges++;
  end

  always @(posedge dut.rx_sclk) begin
    rx_edge = $realtime;
    rx_edge_bit = sensor.bit_index;
    rx_edges++;
  end

  function automatic realtime edge_after(realtime last, realtime period, realtime after);
    return last + period * ($floor((after + 0.1 - last) / period) + 1.0);
  endfunction

  // Oscillator edges until the supervisor lowers the domain's reset, or -1
  function automatic int release_count(int domain);
    hsi_host_pkg::supervisor_t state;
    state = dut.supervisor.copy_0.v;
    case (domain)
      0: return state.core_wait ? -1 : int'(state.core_timer);
      1: case (state.rx_phase)
           hsi_host_pkg::PHASE_HOLD:  return dut.supervisor.RX_SETTLE + 1 - int'(state.rx_timer) + 47;
           hsi_host_pkg::PHASE_RESET: return 16 - int'(state.rx_timer) + 31;
           hsi_host_pkg::PHASE_STOP:  return 16 - int'(state.rx_timer) + 15;
           default:                   return 15 - int'(state.rx_timer);
         endcase
      default: case (state.tx_phase)
           hsi_host_pkg::PHASE_RESET: return 16 - int'(state.tx_timer) + 31;
           hsi_host_pkg::PHASE_STOP:  return 16 - int'(state.tx_timer) + 15;
           hsi_host_pkg::PHASE_RUN:   return 15 - int'(state.tx_timer);
           default:                   return -1;
         endcase
    endcase
  endfunction

  // Sensor bit timing
  function automatic real sensor_drift();
    return sensor.ppm_drift * $sin(6.283185307 * sensor.bit_time / (sensor.drift_period_us * 1000.0));
  endfunction

  function automatic realtime bit_start(longint number);
    return sensor.bit_time + real'(number - sensor.bit_index)
           * 2.5 * (1.0 + 1.0e-6 * (sensor.ppm_offset + sensor_drift()));
  endfunction

  // The sensor clock is pulled by up to 20 % so that a start word lands on
  // a chosen time. Clock and data move together, so the receiver only sees
  // a slower or faster link for a few hundred bit periods.
  real steer_base;

  function automatic void steer(longint number, realtime target);
    real    drift, period, needed, ppm;
    longint left;
    left = number - sensor.bit_index - 1;
    if (left < 1)
      return;
    drift  = sensor_drift();
    period = 2.5 * (1.0 + 1.0e-6 * (sensor.ppm_offset + drift));
    needed = (target - (sensor.bit_time + period)) / real'(left);
    ppm    = (needed / 2.5 - 1.0) * 1.0e6 - drift;
    if (ppm > steer_base + 2.0e5)
      ppm = steer_base + 2.0e5;
    if (ppm < steer_base - 2.0e5)
      ppm = steer_base - 2.0e5;
    sensor.ppm_offset = ppm;
  endfunction

  // Early start of line k
  // Line k is started early by moving the sensor's line grid at the last
  // bit of a word of tap 0, when every tap has taken that word whatever its
  // skew. Line k - 1 is cut there, and `gap` training words lead to the
  // start word, so the receiver sees a short line. Every later line moves
  // with the grid.
  longint line_bit = 0;
  int     cut_samples = -1;

  task automatic start_line_early(int line, realtime target);
    longint word, moved, index;
    int     gap;
    realtime next;
    wait (sensor.bit_index % 14 == 13);
    word  = sensor.bit_index / 14;
    index = word - sensor.first_word - longint'(line - 1) * sensor.WORDS_PER_LINE;
    next  = bit_start(14 * (word + 1));
    gap   = int'((target - next) / 35.0 + 0.5);
    gap   = gap < 2 ? 2 : gap > 8 ? 8 : gap;
    moved = word + 1 + gap - longint'(line) * sensor.WORDS_PER_LINE;
    sensor.first_word = moved;
    line_bit = 14 * (word + 1 + gap);
    cut_samples = int'(index);
    $display("FIRST cut line %0d after %0d samples, %0d training words, grid moved by %0d words",
             line - 1, index, gap, moved - (word - index - longint'(line - 1) * sensor.WORDS_PER_LINE));
  endtask

  // Release prediction
  // Each oscillator cycle of the reset recomputes the release edge, the
  // time for the start word and the time for the SPI command edge. A
  // command toggle is seen in the core two edges after it changes.
  realtime aim [2];

  task automatic aim_release(int domain, int line);
    realtime fall, release_edge, target;
    int      count, offset;
    case (domain)
      0:       wait (dut.supervisor.copy_0.v.core_assert === 1'b1);
      1:       wait (dut.supervisor.copy_0.v.rx_assert === 1'b1);
      default: wait (dut.supervisor.copy_0.v.tx_assert === 1'b1);
    endcase
    forever begin
      @(negedge osc_clk);
      count = release_count(domain);
      if (count < 0)
        continue;
      fall = osc_edge + OSC_PERIOD * count;
      case (domain)
        0: begin
          release_edge = edge_after(core_edge, core_period, fall) + core_period;
          target = release_edge + 0.5 * core_period;
          aim[1] = release_edge - 1.5 * core_period;
        end
        1: begin
          // rx_sclk rises in the middle of every fourth bit, so the start
          // bit is placed by its bit phase once the divider runs again.
          release_edge = fall + 15.0;
          target = fall + 20.0;
          if (line_bit != 0 && dut.supervisor.copy_0.v.rx_phase == hsi_host_pkg::PHASE_RUN
              && $realtime - rx_edge < 12) begin
            offset = int'((line_bit - rx_edge_bit) % 4);
            offset = offset == 0 ? 4 : offset;
            target = fall + (real'(offset) + 5.5) * 2.5;
          end
          aim[1] = edge_after(core_edge, core_period, release_edge) - 1.5 * core_period;
        end
        default: begin
          if (dut.supervisor.copy_0.v.tx_phase == hsi_host_pkg::PHASE_RUN && $realtime - tx_edge < 12)
            release_edge = edge_after(tx_edge, tx_period, fall) + tx_period;
          else
            release_edge = fall + 15.0;
          target = release_edge + 0.5 * tx_period;
          aim[1] = edge_after(core_edge, core_period, release_edge) - 1.5 * core_period;
        end
      endcase
      if (line_bit == 0 && target - $realtime <= 320.0)
        start_line_early(line, target);
      if (line_bit != 0)
        steer(line_bit, target);
      if (count == 0)
        break;
    end
  endtask

  // SPI frame whose command edge (24 for a read, 56 for a write) waits for
  // aim[index]. The edges before it come every `fast` ns, which is above
  // the 10 MHz of the host port when the reset is too short for a frame at
  // that rate. A negative aim sends the edge at once.
  task automatic spi_aimed(bit write, logic [15:0] address, logic [31:0] data, realtime fast,
                           int index, realtime gap, output logic [7:0] status,
                           output logic [31:0] read_data, output realtime issued);
    logic [63:0] mosi_bits;
    logic [63:0] miso_bits;
    int          edges, command;
    realtime     half;
    edges     = write ? 56 : 64;
    command   = write ? 56 : 24;
    mosi_bits = write ? {8'h02, address, data, 8'h00} : {8'h03, address, 40'h0};
    miso_bits = '0;
    spi_cs_n  = 1'b0;
    #50;
    for (int i = 0; i < edges; i++) begin
      half = i < command - 1 ? fast / 2.0 : SCK_HALF;
      spi_mosi = mosi_bits[63 - i];
      if (i == command - 1) begin
        if (aim[index] >= 0) begin
          while (aim[index] == 0 || $realtime < aim[index] - 100)
            @(negedge osc_clk);
          if (aim[index] > $realtime)
            #(aim[index] - $realtime);
        end else
          #(half);
        issued = $realtime;
      end else
        #(half);
      spi_sck = 1'b1;
      miso_bits[63 - i] = spi_miso;
      #(half);
      spi_sck = 1'b0;
    end
    #(SCK_HALF);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(gap);
    status    = miso_bits[39:32];
    read_data = miso_bits[31:0];
  endtask

  // Observations from the release
  realtime released_at;
  longint  release_base;
  longint  core_base;
  bit      released;

  task automatic watch_release(int domain, int line, int frame);
    string   name;
    longint  cycle;
    name = domain == 0 ? "core" : domain == 1 ? "rx" : "tx";
    case (domain)
      0: begin
        @(posedge dut.core_rst);
        @(negedge dut.core_rst);
        release_base = core_edges;
        core_base    = core_edges;
      end
      1: begin
        @(posedge dut.rx_rst);
        @(negedge dut.rx_rst);
        release_base = rx_edges;
        core_base    = core_edges + 1;
      end
      default: begin
        @(posedge dut.tx_rst);
        @(negedge dut.tx_rst);
        release_base = tx_edges;
        core_base    = core_edges + 1;
      end
    endcase
    released_at = $realtime;
    released = 1'b1;
    $display("FIRST release of %s at %0t ns", name, $time);
    fork
      begin
        wait (line_bit != 0 && sensor.bit_index >= line_bit);
        cycle = (domain == 0 ? core_edges : domain == 1 ? rx_edges : tx_edges) - release_base + 1;
        sensor.ppm_offset = steer_base;
        $display("FIRST sensor line %0d (frame %0d) start word in cycle %0d of %s, %0.3f ns after the release",
                 line, frame, cycle, name, sensor.bit_time - released_at);
      end
      begin
        if (domain != 0)
          @(posedge dut.core_clk);
        @(negedge dut.core_clk);
        $display("FIRST lanes offer words %b descriptors %b in the first core cycle",
                 dut.out_valid, dut.desc_valid);
      end
      begin
        if (domain != 1)
          watch_downlink(domain);
      end
    join
  endtask

  // Downlink from the release up to the first byte of the next packet that
  // starts after it
  task automatic watch_downlink(int domain);
    byte     tail [$];
    int      lead, training, idle, other, nonzero;
    bit      in_tail;
    logic [7:0] first_byte;
    lead = 0;
    training = 0;
    idle = 0;
    other = 0;
    nonzero = 0;
    in_tail = dl_frame === 1'b1;
    forever begin
      @(posedge dut.tx_eclk or negedge dut.tx_eclk);
      #0.4;
      if (dl_frame === 1'b1 && in_tail)
        tail.push_back(dl_data);
      else if (dl_frame === 1'b1) begin
        first_byte = dl_data;
        break;
      end else begin
        in_tail = 1'b0;
        if (dl_data === 8'hF0 && idle == 0)
          training++;
        else if (dl_data === 8'h00 && training == 0)
          lead++;
        else if (dl_data === 8'h00)
          idle++;
        else
          other++;
      end
    end
    for (int i = 0; i + 4 < tail.size(); i++)
      if (tail[i] != 0)
        nonzero++;
    $display("FIRST downlink after the release: packet tail %0d bytes (%0d nonzero before the CRC), %0d idle, %0d training, %0d idle, %0d other, next packet byte %h",
             tail.size(), nonzero, lead, training, idle, other, first_byte);
  endtask

  // Sequence of one scenario
  // The reset is released about 50 us into line k - 1, 150 us for rx so
  // that its 102 us start inside that line too, and line k then starts
  // early at the release.
  task automatic first_cycle(int domain, int hint, logic [31:0] size_limit);
    int          frame0, line, duration;
    realtime     lead, issued, arrival, release_target;
    logic [7:0]  status;
    logic [31:0] data;
    longint      arrived;
    int          cycle;
    string       kind;
    logic [7:0]  mosi [8];
    logic [7:0]  miso [8];
    logic [7:0]  status_later;
    logic [31:0] identity, identity_later;
    int          reads, again;

    // Line k, the first segment boundary from the hint on
    wait (sensor.lines_started >= 2);
    #5000;
    frame0 = int'(dut.receiver.frames[0]) - (sensor.lines_started - 1);
    line = hint;
    while ((line + frame0) % SEG_LINES != 0)
      line++;
    steer_base = sensor.ppm_offset;
    line_bit = 0;
    release_target = bit_start((sensor.first_word + longint'(line - 1) * sensor.WORDS_PER_LINE) * 14)
                     + (domain == 1 ? 150000.0 : 50000.0);
    $display("FIRST line %0d frame %0d cuts line %0d, domain %0d", line, line + frame0, line - 1, domain);

    // CS_n held high from a cut write frame up to the start word
    if (domain == 3) begin
      while (release_target - $realtime > 20000)
        @(negedge osc_clk);
      mosi = '{8'h02, REG_SIZE_LIMIT[15:8], REG_SIZE_LIMIT[7:0], 8'h00, 8'h36, 8'h00, 8'h00, 8'h00};
      spi_frame(mosi, 5, miso);
      $display("FIRST spi write frame cut after 40 edges at %0t ns", $time);
      while (release_target - $realtime > 320)
        @(negedge osc_clk);
      start_line_early(line, release_target);
      wait (sensor.bit_index >= line_bit);
      spi_cs_n = 1'b0;
      released_at = $realtime;
      $display("FIRST release of spi at %0t ns", $time);
      $display("FIRST sensor line %0d (frame %0d) start word in cycle 1 of spi, %0.3f ns after the release",
               line, line + frame0, sensor.bit_time - released_at);
      aim[1] = -1;
      fork
        begin
          @(negedge dut.core_clk);
          $display("FIRST lanes offer words %b descriptors %b in the first core cycle",
                   dut.out_valid, dut.desc_valid);
        end
      join_none
      spi_aimed(1'b0, REG_SIZE_LIMIT, 32'h0, 100.0, 1, CS_GAP, status, data, issued);
      $display("FIRST spi read %h first edge 50 ns after CS_n, status %h data %h", REG_SIZE_LIMIT, status, data);
    end else begin
      // Reset command edge aimed ahead of the release
      duration = domain == 0 ? 16 : domain == 1 ? dut.supervisor.RX_SETTLE + 48 : 47;
      lead = 180.0 + OSC_PERIOD * duration;
      while (release_target - lead - $realtime > 8000)
        @(negedge osc_clk);
      aim[0] = release_target - lead;
      aim[1] = 0;
      released = 1'b0;
      fork
        watch_release(domain, line, line + frame0);
        aim_release(domain, line);
      join_none
      spi_aimed(1'b1, REG_RESET, 32'(1) << domain, 100.0, 0, 50.0, status, data, issued);
      $display("FIRST reset command %0d issued at %0t ns", domain, $time);

      // Command that reaches the core in the first cycle after the release
      fork
        begin
          @(dut.host.copy_0.command_rx.synced);
          arrival = $realtime;
          arrived = core_edges;
        end
      join_none
      if (domain == 1) begin
        kind = "write";
        spi_aimed(1'b1, REG_SIZE_LIMIT, SIZE_ABOVE_WORST, 100.0, 1, CS_GAP, status, data, issued);
        spi_read(REG_SIZE_LIMIT, status, data);
      end else begin
        kind = "read";
        spi_aimed(1'b0, REG_SIZE_LIMIT, 32'h0, domain == 0 ? 16.0 : 50.0, 1, CS_GAP, status, data, issued);
      end
      wait (released);
      cycle = int'(arrived - core_base) + 1;
      $display("FIRST spi %s %h reaches the core in cycle %0d, %0.3f ns after the release, status %h data %h",
               kind, REG_SIZE_LIMIT, cycle, arrival - released_at, status, data);
    end

    // Later commands, and the reset acting once
    reads = 0;
    do begin
      spi_read(REG_ID, status, data);
      reads++;
    end while ((status[7] || status[5] || status[4]) && reads < 2000);
    identity = data;
    spi_write(REG_SIZE_LIMIT, size_limit);
    spi_read(REG_SIZE_LIMIT, status, data);
    again = 0;
    repeat (5) begin
      spi_read(REG_ID, status_later, identity_later);
      if (status_later[7] || status_later[5] || status_later[4])
        again++;
    end
    $display("FIRST after: ID %h, SIZE_LIMIT %h status %h, resets again %0d", identity, data, status, again);
  endtask

  // ---------------------------------------------------------------------------
  // Domain reset whose command edge follows a line-sync rise
  // ---------------------------------------------------------------------------

  // Edge 56 of the RESET_CMD write is placed `offset` ns after the rise of
  // line `line`'s sync, predicted from the sensor's bit clock, and the step
  // returns once the status shows the domain out of reset again.
  realtime sync_rise_at = 0;

  always @(posedge sen_sync)
    sync_rise_at = $realtime;

  task automatic reset_at_sync(int domain, int line, int offset);
    longint      position;
    realtime     issued;
    realtime     measured;
    logic [7:0]  status;
    logic [31:0] data;
    int          bit_of [3];
    int          reads;
    bit_of = '{7, 5, 4};
    wait (sensor.first_word >= 0);
    position = (sensor.first_word + longint'(line) * sensor.WORDS_PER_LINE) * 14 - sensor.SYNC_LEAD;
    if (bit_start(position) - $realtime < 7000) begin
      fail($sformatf("reset aimed at the sync of line %0d comes too late", line));
      return;
    end
    while (bit_start(position) - $realtime > 7000)
      @(negedge osc_clk);
    aim[0] = bit_start(position) + offset;
    spi_aimed(1'b1, REG_RESET, 32'(1) << domain, 100.0, 0, CS_GAP, status, data, issued);
    wait (sensor.lines_started > line);
    measured = issued - sync_rise_at;
    $display("SYNCRESET domain %0d line %0d: edge 56 at %0t ns, %0.1f ns after the line-sync rise",
             domain, line, $time, measured);
    if (measured < offset - 5.0 || measured > offset + 5.0)
      fail($sformatf("reset command edge %0.1f ns after the sync of line %0d, aimed at %0d ns",
                     measured, line, offset));
    reads = 0;
    do begin
      spi_read(REG_ID, status, data);
      reads++;
    end while (!status[bit_of[domain]] && reads < 4);
    while (status[bit_of[domain]] && reads < 400) begin
      spi_read(REG_ID, status, data);
      reads++;
    end
    if (status[bit_of[domain]])
      fail($sformatf("domain %0d still in reset %0d status reads after the command", domain, reads));
    $display("SYNCRESET domain %0d out of reset at %0t ns", domain, $time);
  endtask
`endif

  // ---------------------------------------------------------------------------
  // Script
  // ---------------------------------------------------------------------------

  realtime frame_low_since;
  always @(posedge dl_clk or negedge dl_clk)
    if (dl_frame === 1'b1)
      frame_low_since = $realtime;

  task automatic run_script(string path);
    int          fd, count;
    string       op;
    logic [31:0] a, b, c;
    logic [35:0] w;
    int          n, m, k;
    logic [7:0]  status;
    logic [31:0] data;
    realtime     limit;

    fd = $fopen(path, "r");
    if (fd == 0)
      $fatal(1, "TEST FAILED cannot open %s", path);
    while (!$feof(fd)) begin
      count = $fscanf(fd, "%s", op);
      if (count != 1)
        break;
      case (op)
        "write": begin
          void'($fscanf(fd, "%h %h", a, b));
          spi_write(a[15:0], b);
        end
        "read": begin
          void'($fscanf(fd, "%h %h %h", a, b, c));
          spi_read(a[15:0], status, data);
          if ((data & c) !== b)
            fail($sformatf("read %h: %h, expected %h under mask %h (status %h)", a, data, b, c, status));
        end
        "show": begin
          void'($fscanf(fd, "%h", a));
          spi_read(a[15:0], status, data);
          $display("register %h = %h (status %h) at %0t ns", a[15:0], data, status, $time);
        end
        "status_wait": begin
          void'($fscanf(fd, "%h %h %d", b, c, n));
          limit = $realtime + n * 1000.0;
          do begin
            spi_read(REG_STATUS, status, data);
            if ($realtime > limit) begin
              fail($sformatf("STATUS %h never matched %h under mask %h", data, b, c));
              break;
            end
          end while ((data & c) !== b);
          $display("STATUS %h at %0t ns", data, $time);
        end
        "wait": begin
          void'($fscanf(fd, "%d", n));
          #(n * 1000.0);
        end
        "reset_n": begin
          void'($fscanf(fd, "%d", n));
          reset_n = 1'b0;
          #(n * 1000.0);
          reset_n = 1'b1;
        end
        "lines": begin
          void'($fscanf(fd, "%d", n));
          sensor.start_lines(n);
          $display("sensor: %0d lines from %0t ns", n, $time);
        end
        "wait_lines": begin
          void'($fscanf(fd, "%d", n));
          wait (sensor.lines_started >= n);
        end
        "short": begin
          void'($fscanf(fd, "%d %d %d", k, n, m));
          sensor.short_line[k] = n;
          sensor.short_delay[k] = m;
        end
        "long": begin
          void'($fscanf(fd, "%d %d %d", k, n, m));
          sensor.long_line[k] = n;
          sensor.long_words[k] = m;
        end
        "reset": begin
          void'($fscanf(fd, "%d %h %h", k, a, b));
          domain_reset(k, a, b);
        end
        "flip": begin
          void'($fscanf(fd, "%d %h", n, a));
          flip_ram(n, a[29:0]);
        end
        "flip_header": begin
          void'($fscanf(fd, "%d %h", n, w));
          flip_header(n, w);
        end
        "first": begin
          void'($fscanf(fd, "%d %d %h", k, n, a));
          first_cycle(k, n, a);
        end
        "reset_at_sync": begin
          void'($fscanf(fd, "%d %d %d", k, n, m));
          reset_at_sync(k, n, m);
        end
        "delay_reset": begin
          void'($fscanf(fd, "%d %h %d", k, a, n));
          delay_in_reset(k, a, n);
        end
        "flip_counter": begin
          void'($fscanf(fd, "%d %d", n, k));
          flip_counter(n, k);
        end
        "flip_stamp": begin
          void'($fscanf(fd, "%d %d %d", n, k, m));
          flip_stamp(n, k, m);
        end
        "flip_pending": begin
          void'($fscanf(fd, "%d", n));
          flip_pending(n);
        end
        "unlock": begin
          void'($fscanf(fd, "%d", n));
          dut.pll.lose_lock = 1'b1;
          $display("PLL lock dropped for %0d us at %0t ns", n, $time);
          #(n * 1000.0);
          dut.pll.lose_lock = 1'b0;
        end
        "idle": begin
          void'($fscanf(fd, "%d", n));
          frame_low_since = $realtime;
          while ($realtime - frame_low_since < n * 1000.0)
            #1000;
        end
        "end":
          break;
        default:
          $fatal(1, "TEST FAILED unknown script step %s", op);
      endcase
    end
    $fclose(fd);
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    string path;
    if (!$value$plusargs("samples=%s", path))
      $fatal(1, "TEST FAILED missing +samples");
    $readmemh(path, sensor.samples);
    if (!$value$plusargs("capture=%s", path))
      $fatal(1, "TEST FAILED missing +capture");
    capture.open_file(path);
    if (!$value$plusargs("script=%s", path))
      $fatal(1, "TEST FAILED missing +script");

    run_script(path);

    capture.close_file();
    $display("capture: %0d packets, %0d packet bytes, %0d unknown samples",
             capture.packets, capture.packet_bytes, capture.unknown);
`ifdef INJECT_LANE
    $display("input FIFO double reads %0d", fifo_double_reads);
`endif
    if (capture.unknown != 0)
      fail("unknown value on the downlink");

    run_over = 1'b1;
    #1;
    foreach (handshake_violations[i])
      if (handshake_violations[i] != 0)
        fail($sformatf("HANDSHAKE %0d violations on lane %0d", handshake_violations[i], i));
    if (port_violations != 0)
      fail($sformatf("PORT %0d transfers at ports in reset", port_violations));
    if (errors == 0) begin
      $display("TEST PASSED tb_top");
      $finish;
    end else
      $fatal(1, "TEST FAILED tb_top: %0d errors", errors);
  end

  initial begin
    int limit_ms;
    if (!$value$plusargs("timeout_ms=%d", limit_ms))
      limit_ms = 100;
    #(limit_ms * 1.0e6);
    capture.close_file();
    $fatal(1, "TEST FAILED tb_top: time-out after %0d ms", limit_ms);
  end

endmodule
