// ---------------------------------------------------------------------------
// tb_top_x.sv
// Four-state check of the top-level outputs after reset
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_top_x #(
  parameter int NBANDS    = 160,
  parameter int SEG_LINES = 4
);

  logic       osc_clk = 1'b0;
  logic       reset_n = 1'b0;
  logic       pps = 1'b0;
  logic       spi_sck = 1'b0;
  logic       spi_cs_n = 1'b0;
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

  // The elaborated netlist has its parameters already applied.
`ifdef ELABORATED
  hsi_top dut (
`else
  hsi_top #(.NBANDS(NBANDS), .SEG_LINES(SEG_LINES)) dut (
`endif
    .osc_clk(osc_clk), .reset_n(reset_n), .pps(pps),
    .spi_sck(spi_sck), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .spi_miso(spi_miso),
    .irq(irq), .status_led(status_led),
    .sen_clk(sen_clk), .sen_sync(sen_sync), .sen_data(sen_data),
    .dl_clk(dl_clk), .dl_frame(dl_frame), .dl_data(dl_data)
  );

  // training words only, no lines
  sensor_source #(.NBANDS(NBANDS), .LINES_MAX(1)) sensor (
    .sen_clk(sen_clk), .sen_sync(sen_sync), .sen_data(sen_data)
  );

  always #20 osc_clk = ~osc_clk;

  int      errors = 0;
  int      samples = 0;
  bit      checking = 1'b0;
  realtime settle_us;

  // Icarus 13 gives $isunknown of a concatenation as 1 even when every bit
  // is known, so the outputs are gathered into one vector first.
  logic [14:0] watched;
  bit          planted = $test$plusargs("plant");

  task automatic sample_outputs(string where);
    if (!checking)
      return;
    samples++;
    watched = {irq, status_led, dl_clk, planted ? 1'bx : dl_frame, dl_data};
    if ($isunknown(watched) || (!spi_cs_n && $isunknown(spi_miso))) begin
      errors++;
      if (errors <= 10)
        $display("FAIL at %0t (%s): irq %b status_led %b dl_clk %b dl_frame %b dl_data %b spi_miso %b",
                 $time, where, irq, status_led, dl_clk, dl_frame, dl_data, spi_miso);
    end
  endtask

  always @(posedge osc_clk) sample_outputs("osc");
  always @(dl_clk) begin
    #0.4;
    sample_outputs("dl_clk");
  end

  // SPI read of ID, mode 0, 10 MHz
  task automatic read_id(output logic [7:0] status, output logic [31:0] data);
    logic [63:0] mosi;
    logic [63:0] miso;
    mosi = {8'h03, 16'h0000, 40'h0};
    spi_cs_n = 1'b0;
    #100;
    for (int b = 63; b >= 0; b--) begin
      spi_mosi = mosi[b];
      #50;
      spi_sck = 1'b1;
      miso[b] = spi_miso;
      #50;
      spi_sck = 1'b0;
    end
    #50;
    spi_cs_n = 1'b1;
    #300;
    status = miso[39:32];
    data   = miso[31:0];
  endtask

  initial begin
    logic [7:0]  status;
    logic [31:0] data;
    int          run_us;

    // The SPI domain is held in reset while CS_n is high, which a simulator
    // applies only on an edge, so CS_n rises once after time zero.
    #1;
    spi_cs_n = 1'b1;

    if (!$value$plusargs("settle_us=%d", run_us))
      run_us = 300;
    #2000;
    reset_n = 1'b1;

    // Outputs must be known once the supervisor has released every domain.
    #(run_us * 1000.0);
    checking = 1'b1;
    #(50_000.0);
    read_id(status, data);
    if ($isunknown(status) || $isunknown(data)) begin
      errors++;
      $display("FAIL SPI read of ID: status %b data %b", status, data);
    end else if (!status[7] && data !== 32'h48534901) begin
      errors++;
      $display("FAIL SPI read of ID: status %h data %h", status, data);
    end
    #(50_000.0);

    $display("four-state: %0d output samples, %0d with unknowns", samples, errors);
    if (samples == 0)
      $display("TEST FAILED tb_top_x: no samples");
    else if (errors == 0)
      $display("TEST PASSED tb_top_x");
    else
      $display("TEST FAILED tb_top_x: %0d errors", errors);
    $finish;
  end

endmodule
