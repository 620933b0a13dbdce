// Three-wire SPI slave, mode 0, oversampled by the core clock.
// The pins pass a synchronizer and the slave works on the edges of the
// synchronized spi_sclk. A frame is one R/W bit, a 7-bit address and 16 data
// bits, most significant bit first. A read fetches the register after the
// eighth rising edge and drives it from the eighth falling edge, and a write
// acts after the 24th rising edge.
module spi_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_sdio_in,
  output logic        spi_sdio_out,
  output logic        spi_sdio_oe,

  output logic        reg_we,
  output logic        reg_re,
  output logic [6:0]  reg_addr,
  output logic [15:0] reg_wdata,
  input  logic [15:0] reg_rdata
);

  logic        pins_rst_n;
  logic [2:0]  pins;
  logic        sclk;
  logic        cs_n;
  logic        sdio;
  logic        sclk_last;
  logic        cs_n_last;
  logic        frame;
  logic        rise;
  logic        fall;
  logic [4:0]  count;
  logic        read;
  logic [15:0] data;

  // Pin synchronizer, left running through a reset so that a chip select
  // falling as the slave leaves reset is not lost, while a frame that was
  // already running stays without an edge. Only in test mode does the reset
  // clear it and the edge flops, so that scan starts from known levels.
  assign pins_rst_n = rst_n | ~test_mode;

  sync_2ff #(
    .WIDTH (3)
  ) u_sync (
    .clk   (clk),
    .rst_n (pins_rst_n),
    .d     ({spi_sclk, spi_cs_n, spi_sdio_in}),
    .q     (pins)
  );

  assign sclk = pins[2];
  assign cs_n = pins[1];
  assign sdio = pins[0];

  // Edges
  always_ff @(posedge clk or negedge pins_rst_n) begin
    if (!pins_rst_n) begin
      sclk_last <= 1'b0;
      cs_n_last <= 1'b0;
    end else begin
      sclk_last <= sclk;
      cs_n_last <= cs_n;
    end
  end

  assign rise = frame & sclk & ~sclk_last;
  assign fall = frame & ~sclk & sclk_last;

  // A frame opens only on a seen falling edge of spi_cs_n, so a frame that
  // was already running when the reset ended is ignored.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame <= 1'b0;
    end else if (cs_n) begin
      frame <= 1'b0;
    end else if (cs_n_last) begin
      frame <= 1'b1;
    end
  end

  // Bit count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (!frame) begin
      count <= '0;
    end else if (rise && count != 5'd24) begin
      count <= count + 5'd1;
    end
  end

  // Command and address
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read <= 1'b0;
      reg_addr <= '0;
    end else if (rise && count == 5'd0) begin
      read <= sdio;
    end else if (rise && count < 5'd8) begin
      reg_addr <= {reg_addr[5:0], sdio};
    end
  end

  // Data shifts in on rising edges for a write, and out on falling edges for a read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data <= '0;
    end else if (reg_re) begin
      data <= reg_rdata;
    end else if (read && fall && count >= 5'd8) begin
      data <= {data[14:0], 1'b0};
    end else if (!read && rise && count >= 5'd8 && count != 5'd24) begin
      data <= {data[14:0], sdio};
    end
  end

  assign reg_wdata = data;

  // Register strobes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_re <= 1'b0;
      reg_we <= 1'b0;
    end else begin
      reg_re <= rise & read & (count == 5'd7);
      reg_we <= rise & ~read & (count == 5'd23);
    end
  end

  // Output driver
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spi_sdio_out <= 1'b0;
      spi_sdio_oe <= 1'b0;
    end else if (!frame) begin
      spi_sdio_out <= 1'b0;
      spi_sdio_oe <= 1'b0;
    end else if (read && fall && count >= 5'd8) begin
      spi_sdio_out <= data[15];
      spi_sdio_oe <= 1'b1;
    end
  end

endmodule
