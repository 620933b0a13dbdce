// Four-state check of the chip's control outputs after reset, in functional mode and in test mode
module xcheck_tb;

  localparam real CLK_PERIOD = 7.272;
  localparam real RX_PERIOD = 10.0;
  localparam real TCK_PERIOD = 100.0;
  localparam real TEST_PERIOD = 40.0;
  localparam real SPI_HALF = 50.0;
  localparam logic [15:0] CHIP_ID = 16'h4F59;
  localparam logic [31:0] IDCODE = 32'h10A7C001;

  typedef enum int {RELEASED, DRIVEN, UNKNOWN} pin_state;

  // Pins
  logic        clk = 0;
  logic        rst_n = 1;
  logic        test_mode = 0;
  logic        rx_clk = 0;
  logic [8:0]  rx_i = 0;
  logic [8:0]  rx_q = 0;
  wire         tx_clk;
  wire  [16:0] tx_data;
  logic        spi_sclk = 0;
  logic        spi_cs_n = 1;
  wire         spi_sdio;
  logic        jtag_tck = 0;
  logic        jtag_tms = 1;
  logic        jtag_tdi = 0;
  wire         jtag_tdo;

  // The bench drives spi_sdio as the SPI master, and both driver pins carry a weak pull that
  // the probe turns both ways: a pin that follows it is released.
  logic sdio_enable = 0;
  logic sdio_out = 0;
  logic sdio_pull = 1;
  logic tdo_pull = 1;
  assign spi_sdio = sdio_enable ? sdio_out : 1'bz;
  assign (weak0, weak1) spi_sdio = sdio_pull;
  assign (weak0, weak1) jtag_tdo = tdo_pull;

  oyonnax dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rx_clk    (rx_clk),
    .rx_i      (rx_i),
    .rx_q      (rx_q),
    .tx_clk    (tx_clk),
    .tx_data   (tx_data),
    .spi_sclk  (spi_sclk),
    .spi_cs_n  (spi_cs_n),
    .spi_sdio  (spi_sdio),
    .jtag_tck  (jtag_tck),
    .jtag_tms  (jtag_tms),
    .jtag_tdi  (jtag_tdi),
    .jtag_tdo  (jtag_tdo)
  );

  string mode = "func";
  int seed = 1;
  int errors = 0;
  int samples = 0;
  int tx_clk_rises = 0;
  int tx_data_changes = 0;
  bit running = 0;
  bit spi_busy = 0;
  bit tap_busy = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 30)
      $display("%t FAIL %s", $realtime, message);
  endfunction

  function automatic pin_state classify(input logic low, input logic high);
    if (low === 1'b0 && high === 1'b1)
      return RELEASED;
    if (low === high && (high === 1'b0 || high === 1'b1))
      return DRIVEN;
    return UNKNOWN;
  endfunction

  task automatic probe_sdio(output pin_state state, output logic level);
    logic low;
    logic high;
    sdio_pull = 0;
    #0.05;
    low = spi_sdio;
    sdio_pull = 1;
    #0.05;
    high = spi_sdio;
    state = classify(low, high);
    level = high;
  endtask

  task automatic probe_tdo(output pin_state state, output logic level);
    logic low;
    logic high;
    tdo_pull = 0;
    #0.05;
    low = jtag_tdo;
    tdo_pull = 1;
    #0.05;
    high = jtag_tdo;
    state = classify(low, high);
    level = high;
  endtask

  // One look at every control output. quiet: neither driver may be on.
  task automatic check_pins(input bit quiet, input bit outputs, input string where);
    pin_state state;
    logic level;
    samples++;
    if (outputs && $isunknown(tx_clk))
      fail($sformatf("%s: tx_clk is %b", where, tx_clk));
    if (outputs && $isunknown(tx_data))
      fail($sformatf("%s: tx_data is %b", where, tx_data));
    if (!sdio_enable) begin
      probe_sdio(state, level);
      if (state == UNKNOWN)
        fail($sformatf("%s: spi_sdio driver unknown (%b)", where, level));
      else if (quiet && state == DRIVEN)
        fail($sformatf("%s: spi_sdio driven", where));
    end
    probe_tdo(state, level);
    if (state == UNKNOWN)
      fail($sformatf("%s: jtag_tdo driver unknown (%b)", where, level));
    else if (quiet && state == DRIVEN)
      fail($sformatf("%s: jtag_tdo driven", where));
  endtask

  always @(posedge tx_clk)
    if (running)
      tx_clk_rises++;

  always @(tx_data)
    if (running)
      tx_data_changes++;

  // Functional mode

  task automatic spi_read(input logic [6:0] address, output logic [15:0] data);
    logic [23:0] word;
    word = {1'b1, address, 16'h0000};
    spi_busy = 1;
    spi_cs_n = 0;
    sdio_enable = 1;
    sdio_out = word[23];
    #(2 * SPI_HALF);
    for (int k = 1; k <= 24; k++) begin
      if (k >= 9)
        data[24 - k] = spi_sdio;
      spi_sclk = 1;
      #(SPI_HALF / 2);
      if (k == 8)
        sdio_enable = 0;
      #(SPI_HALF / 2);
      spi_sclk = 0;
      if (k < 8)
        sdio_out = word[23 - k];
      #(SPI_HALF);
    end
    spi_cs_n = 1;
    #(4 * SPI_HALF);
    spi_busy = 0;
  endtask

  task automatic tck_cycle(input bit tms, input bit tdi, output logic tdo);
    jtag_tms = tms;
    jtag_tdi = tdi;
    #(TCK_PERIOD / 2 - 1);
    tdo = jtag_tdo;
    #1;
    jtag_tck = 1;
    #(TCK_PERIOD / 2);
    jtag_tck = 0;
  endtask

  task automatic read_idcode(output logic [31:0] code);
    logic tdo;
    tap_busy = 1;
    for (int i = 0; i < 5; i++)
      tck_cycle(1, 0, tdo);
    tck_cycle(0, 0, tdo);
    tck_cycle(1, 0, tdo);
    tck_cycle(0, 0, tdo);
    tck_cycle(0, 0, tdo);
    for (int i = 0; i < 32; i++) begin
      tck_cycle(i == 31, 0, tdo);
      code[i] = tdo;
    end
    tck_cycle(1, 0, tdo);
    tck_cycle(0, 0, tdo);
    #(2 * TCK_PERIOD);
    tap_busy = 0;
  endtask

  task automatic run_functional();
    logic [15:0] id;
    logic [31:0] code;
    rst_n = 0;
    fork
      forever #(CLK_PERIOD / 2) clk = ~clk;
      forever begin
        #(RX_PERIOD / 2) rx_clk = 1;
        #2;
        rx_i = $urandom;
        rx_q = $urandom;
        #(RX_PERIOD / 2 - 2) rx_clk = 0;
      end
      forever begin
        #(TCK_PERIOD / 2) jtag_tck = tap_busy ? jtag_tck : ~jtag_tck;
      end
    join_none

    // reset, then the idle chip with symbols streaming
    #200;
    rst_n = 1;
    running = 1;
    fork
      forever begin
        @(posedge clk);
        #(CLK_PERIOD - 1.0);
        check_pins(!spi_busy && !tap_busy, 1, "func");
      end
    join_none
    #2000;

    // both drivers on and off again
    @(negedge jtag_tck);
    fork
      begin
        spi_read(7'h00, id);
        if (id !== CHIP_ID)
          fail($sformatf("SPI ID reads %h, expected %h", id, CHIP_ID));
      end
      begin
        read_idcode(code);
        if (code !== IDCODE)
          fail($sformatf("IDCODE reads %h, expected %h", code, IDCODE));
      end
    join
    #8000;

    // The decoder's first block must have left, so that the datapath's outputs were exercised.
    if (tx_clk_rises == 0 || tx_data_changes == 0)
      fail($sformatf("no decoded output: %0d tx_clk rises, %0d tx_data changes", tx_clk_rises, tx_data_changes));
  endtask

  // Test mode: clk, rx_clk and jtag_tck at 40 ns in phase, random scan data from the start

  task automatic test_cycle(input bit scan_enable);
    realtime start;
    start = $realtime;
    spi_cs_n = scan_enable;
    rx_i = $urandom;
    rx_q = $urandom;
    jtag_tms = $urandom;
    jtag_tdi = $urandom;
    spi_sclk = $urandom;
    #(TEST_PERIOD / 2 - 2);
    check_pins(1, 0, rst_n ? "test" : "test, reset");
    #(start + TEST_PERIOD / 2 - $realtime);
    clk = 1;
    rx_clk = 1;
    jtag_tck = 1;
    #(TEST_PERIOD / 2);
    clk = 0;
    rx_clk = 0;
    jtag_tck = 0;
  endtask

  task automatic run_test();
    test_mode = 1;
    running = 1;
    for (int i = 0; i < 60; i++)
      test_cycle(1);
    for (int i = 0; i < 20; i++)
      test_cycle(i % 5 != 4);

    // Only reset flops drive tx_clk and tx_data[16:8]; tx_data[7:0] carry the scan-outs.
    rst_n = 0;
    for (int i = 0; i < 4; i++) begin
      test_cycle(1);
      if ($isunknown(tx_clk) || $isunknown(tx_data[16:8]))
        fail($sformatf("test, reset: tx_clk %b, tx_data[16:8] %b", tx_clk, tx_data[16:8]));
    end
    rst_n = 1;

    // shift bursts with capture cycles between them
    for (int i = 0; i < 400; i++)
      test_cycle($urandom_range(0, 7) != 0);
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 14);
    void'($value$plusargs("mode=%s", mode));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (mode == "func")
      run_functional();
    else if (mode == "test")
      run_test();
    else
      fail({"unknown mode ", mode});
    $display("%t mode %s: %0d samples, %0d tx_clk rises, %0d tx_data changes, %0d errors", $realtime,
             mode, samples, tx_clk_rises, tx_data_changes, errors);
    if (errors == 0 && samples > 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  end

  initial begin
    #100000;
    fail("watchdog: the run did not end");
    $display("XCHECK FAIL");
    $finish;
  end

endmodule
