// Scan enable of every scan flop and clock gate from the pads: low whenever test_mode is low,
// and spi_cs_n in test mode
module scan_enable_tb;

  localparam real CLK_PERIOD = 7.272;
  localparam real RX_PERIOD = 10.0;
  localparam real TCK_PERIOD = 100.0;
  // The models have no delays, so a check this long after an edge or a pin change sees the
  // settled enables.
  localparam real SETTLE = 0.05;
  localparam int SHOWN = 10;

  // Pins
  logic        clk = 0;
  logic        rst_n = 0;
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

  // The bench only pulls spi_sdio, so the chip's own driver wins whenever it is on.
  logic sdio_level = 1;
  assign (weak0, weak1) spi_sdio = sdio_level;
  pullup (jtag_tdo);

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

  // SCE of every scan cell, generated from the netlist
  scan_enable_pins pins ();

  int seed = 1;
  int errors = 0;
  string phase = "";
  bit expected = 0;
  bit random_select = 1;
  int samples = 0;
  int cycles = 0;
  int failures = 0;
  bit flop_failed [];
  bit gate_failed [];

  function automatic void fail_pin(input string kind, input string name, input logic level, input string cause);
    failures++;
    errors++;
    if (failures <= SHOWN)
      $display("%t FAIL %s: %s %s SCE %b, expected %b after %s (test_mode %b, spi_cs_n %b, rst_n %b)",
               $realtime, phase, kind, name, level, expected, cause, test_mode, spi_cs_n, rst_n);
  endfunction

  function automatic void check(input string cause);
    bit settled;
    if (phase == "")
      return;
    samples++;
    if (expected)
      settled = &pins.flop_sce === 1'b1 && &pins.gate_sce === 1'b1;
    else
      settled = |pins.flop_sce === 1'b0 && |pins.gate_sce === 1'b0;
    if (settled)
      return;
    for (int i = 0; i < pins.FLOPS; i++)
      if (pins.flop_sce[i] !== expected && !flop_failed[i]) begin
        flop_failed[i] = 1;
        fail_pin("scan flop", pins.flop_names[i], pins.flop_sce[i], cause);
      end
    for (int i = 0; i < pins.GATES; i++)
      if (pins.gate_sce[i] !== expected && !gate_failed[i]) begin
        gate_failed[i] = 1;
        fail_pin("clock gate", pins.gate_names[i], pins.gate_sce[i], cause);
      end
  endfunction

  task automatic check_later(input string cause);
    fork
      begin
        #(SETTLE);
        check(cause);
      end
    join_none
  endtask

  // Checks after every clock edge, pin change and enable change
  always @(clk) check_later("a clk edge");
  always @(rx_clk) check_later("an rx_clk edge");
  always @(jtag_tck) check_later("a jtag_tck edge");
  always @(rst_n or test_mode or spi_cs_n or rx_i or rx_q or spi_sclk or jtag_tms or jtag_tdi or sdio_level)
    check_later("a pin change");
  always @(pins.flop_sce or pins.gate_sce) check_later("an SCE change");

  always @(posedge clk)
    if (phase != "")
      cycles++;

  // Clocks
  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(RX_PERIOD / 2) rx_clk = ~rx_clk;
  always #(TCK_PERIOD / 2) jtag_tck = ~jtag_tck;

  // Random levels on the data pins, and on spi_cs_n outside test mode
  always begin
    #($urandom_range(20, 400) / 100.0);
    rx_i = $urandom;
    rx_q = $urandom;
    spi_sclk = $urandom;
    jtag_tms = $urandom;
    jtag_tdi = $urandom;
    sdio_level = $urandom;
    if (random_select && $urandom_range(0, 1))
      spi_cs_n = $urandom;
  end

  // Reset pulses
  initial begin
    #(20 * CLK_PERIOD);
    rst_n = 1;
    forever begin
      #($urandom_range(50, 800));
      rst_n = 0;
      #($urandom_range(500, 6000) / 100.0);
      rst_n = 1;
    end
  end

  task automatic run(input string name, input bit mode, input bit select, input bit level, input int length);
    phase = "";
    random_select = !mode;
    test_mode = mode;
    if (mode)
      spi_cs_n = select;
    #1;
    samples = 0;
    cycles = 0;
    failures = 0;
    flop_failed = new[pins.FLOPS];
    gate_failed = new[pins.GATES];
    expected = level;
    phase = name;
    repeat (length) @(posedge clk);
    #1;
    $display("%t phase %s: SCE %0d expected, %0d scan flops and %0d clock gates checked in %0d samples over %0d clk cycles, %0d failures",
             $realtime, name, level, samples > 0 ? $bits(pins.flop_sce) : 0, samples > 0 ? $bits(pins.gate_sce) : 0,
             samples, cycles, failures);
    phase = "";
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 14);
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    #(4 * CLK_PERIOD);
    run("functional", 0, 0, 0, 3000);
    run("shift", 1, 1, 1, 300);
    run("capture", 1, 0, 0, 300);
    run("functional again", 0, 0, 0, 1000);
    $display("%t %0d errors", $realtime, errors);
    if (errors == 0)
      $display("SCAN ENABLE PASS");
    else
      $display("SCAN ENABLE FAIL");
    $finish;
  end

  initial begin
    #100000;
    $display("%t FAIL watchdog: the run did not end", $realtime);
    $display("SCAN ENABLE FAIL");
    $finish;
  end

endmodule
