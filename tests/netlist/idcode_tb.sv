// IDCODE read through the TAP pins of a netlist, against the value given by +idcode=HEX
module idcode_tb;

  localparam real TCK_PERIOD = 100.0;
  localparam logic [3:0] IR_IDCODE = 4'b0010;
  localparam logic [3:0] IR_CAPTURE = 4'b0101;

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

  // tdo drives only in the shift states
  assign (weak0, weak1) spi_sdio = 1'b1;
  assign (weak0, weak1) jtag_tdo = 1'b1;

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

  logic [31:0] expected;
  int errors = 0;

  // One tck cycle: tms and tdi set after the falling edge, tdo sampled just before the rise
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

  task automatic step(input bit tms);
    logic ignored;
    tck_cycle(tms, 0, ignored);
  endtask

  // From Run-Test/Idle through Capture-DR, 32 bits out, back to Run-Test/Idle
  task automatic read_dr(output logic [31:0] value);
    step(1);
    step(0);
    step(0);
    for (int i = 0; i < 32; i++)
      tck_cycle(i == 31, 0, value[i]);
    step(1);
    step(0);
  endtask

  task automatic load_ir(input logic [3:0] code);
    logic [3:0] captured;
    step(1);
    step(1);
    step(0);
    step(0);
    for (int i = 0; i < 4; i++)
      tck_cycle(i == 3, code[i], captured[i]);
    step(1);
    step(0);
    if (captured !== IR_CAPTURE) begin
      errors++;
      $error("instruction register captured %b, expected %b", captured, IR_CAPTURE);
    end
  endtask

  task automatic check(input string when, input logic [31:0] value);
    $display("IDCODE %s reads 0x%08h", when, value);
    if (value !== expected) begin
      errors++;
      $error("IDCODE %s reads 0x%08h, expected 0x%08h", when, value, expected);
    end
  endtask

  initial begin
    logic [31:0] value;

    $timeformat(-9, 3, " ns", 14);
    if (!$value$plusargs("idcode=%h", expected))
      $fatal(1, "no +idcode=HEX given");

    fork
      forever #3.636 clk = ~clk;
      forever #5.0 rx_clk = ~rx_clk;
    join_none

    #1;
    rst_n = 0;
    #200;
    rst_n = 1;
    #500;

    // Test-Logic-Reset selects IDCODE, then the instruction loaded by name
    for (int i = 0; i < 5; i++)
      step(1);
    step(0);
    read_dr(value);
    check("after the TAP reset", value);
    load_ir(IR_IDCODE);
    read_dr(value);
    check("after loading IDCODE", value);

    if (errors == 0)
      $display("IDCODE PASS 0x%08h", expected);
    else
      $display("IDCODE FAIL, %0d errors", errors);
    $finish;
  end

  initial begin
    #200000;
    $fatal(1, "the bench did not end within 200 us");
  end

endmodule
