// ---------------------------------------------------------------------------
// hsi_spi.sv
// SPI slave framing and held command register
// ---------------------------------------------------------------------------

module hsi_spi (
  input  logic        por,
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  input  logic        core_held,
  input  logic        rx_held,
  input  logic        tx_held,
  input  logic        pll_locked,
  input  logic [2:0]  done_tag,
  input  logic [31:0] read_data,

  output logic        command_toggle,
  output logic        command_tag,
  output logic        command_write,
  output logic [15:0] command_address,
  output logic [31:0] command_data
);

  import hsi_host_pkg::*;

  logic [6:0]  count;
  logic [30:0] shift;
  logic [23:0] header;
  logic [7:0]  status;
  logic [7:0]  status_out;
  logic [31:0] data_out;
  logic        data_phase;
  logic        reading;
  logic        last_write;
  logic        write_dropped;
  logic        dropped_now;
  logic        done_synced;
  logic [2:0]  done_copies;
  logic [3:0]  levels;

  // ------------------------------------------------------------------------
  // Status and response synchronizers
  // ------------------------------------------------------------------------

  // Reset by CS_n so that SCK edges of the current frame refresh them. The
  // first 24 edges of a frame are far more than the two flops need.
  hsi_sync2 #(.WIDTH(4)) level_sync (
    .clk (spi_sck),
    .rst (spi_cs_n),
    .d   ({core_held, rx_held, tx_held, pll_locked}),
    .q   (levels)
  );

  // The tag echo is synchronized from each register-file copy and voted.
  hsi_sync2 #(.WIDTH(3)) done_sync (
    .clk (spi_sck),
    .rst (spi_cs_n),
    .d   (done_tag),
    .q   (done_copies)
  );

  hsi_vote #(.WIDTH(1)) done_vote (
    .a (done_copies[0]), .b (done_copies[1]), .c (done_copies[2]), .y (done_synced)
  );

  // ------------------------------------------------------------------------
  // Receive shift, reset while CS_n is high
  // ------------------------------------------------------------------------

  always_ff @(posedge spi_sck or posedge spi_cs_n)
    if (spi_cs_n) begin
      count   <= '0;
      shift   <= '0;
      header  <= '0;
      status  <= '0;
      reading <= 1'b0;
    end else begin
      shift <= {shift[29:0], spi_mosi};
      if (count != 7'd64)
        count <= count + 7'd1;
      if (count == 7'd23) begin
        header  <= {shift[22:0], spi_mosi};
        reading <= ({shift[22:15]} == SPI_READ);
        status  <= {levels[3], dropped_now, levels[2], levels[1], levels[0], 3'b000};
      end
    end

  // Every command carries a tag unlike the core's last echo, and the core
  // echoes the tag of each command it executes. A write whose tag never
  // came back was dropped, however many commands were lost before it.
  assign dropped_now = last_write ? (done_synced != command_tag) : write_dropped;

  // ------------------------------------------------------------------------
  // Held command, cleared only at power-on
  // ------------------------------------------------------------------------

  // These flops cross to the core as data. They change only together with
  // command_toggle and stay put until the next command, at least 24 SCK
  // periods later.
  always_ff @(posedge spi_sck or posedge por)
    if (por) begin
      command_toggle  <= 1'b0;
      command_tag     <= 1'b0;
      command_write   <= 1'b0;
      command_address <= '0;
      command_data    <= '0;
      last_write      <= 1'b0;
      write_dropped   <= 1'b0;
    end else begin
      if (count == 7'd23 && shift[22:15] == SPI_READ) begin
        command_toggle  <= !command_toggle;
        command_tag     <= !done_synced;
        command_write   <= 1'b0;
        command_address <= {shift[14:0], spi_mosi};
        last_write      <= 1'b0;
        write_dropped   <= dropped_now;
      end
      if (count == 7'd55 && header[23:16] == SPI_WRITE) begin
        command_toggle  <= !command_toggle;
        command_tag     <= !done_synced;
        command_write   <= 1'b1;
        command_address <= header[15:0];
        command_data    <= {shift[30:0], spi_mosi};
        last_write      <= 1'b1;
      end
    end

  // ------------------------------------------------------------------------
  // Transmit shift on the falling edge
  // ------------------------------------------------------------------------

  // Status byte and read data have a shift register each, so that neither
  // needs a second load path.
  always_ff @(negedge spi_sck or posedge spi_cs_n)
    if (spi_cs_n) begin
      status_out <= '0;
      data_out   <= '0;
      data_phase <= 1'b0;
    end else begin
      status_out <= (reading && count == 7'd24) ? status : {status_out[6:0], 1'b0};
      data_out   <= {data_out[30:0], 1'b0};
      if (reading && count == 7'd32) begin
        data_out   <= (!status[7] && done_synced == command_tag) ? read_data : 32'h0;
        data_phase <= 1'b1;
      end
    end

  assign spi_miso = data_phase ? data_out[31] : status_out[7];

endmodule
