// The SRAM read registers' clock gate in every mode, on the RTL from the pads: each of the nine
// wrappers' read registers must load the macro's read data in functional mode and in scan shift,
// and hold it in capture. The read data are forced at the wrappers, so that every edge brings new
// values. In the RTL the scan chains do not exist yet, so shift is the only mode in which the
// gate's test enable decides anything; the general bench never reaches it.
module read_gate_tb;

  localparam real PERIOD = 40.0;

  logic        clk = 0;
  logic        rst_n = 0;
  logic        test_mode = 0;
  logic        spi_cs_n = 1;
  wire         tx_clk;
  wire  [16:0] tx_data;
  wire         spi_sdio;
  wire         jtag_tdo;

  pullup (spi_sdio);
  pullup (jtag_tdo);

  oyonnax dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rx_clk    (1'b0),
    .rx_i      (9'd0),
    .rx_q      (9'd0),
    .tx_clk    (tx_clk),
    .tx_data   (tx_data),
    .spi_sclk  (1'b0),
    .spi_cs_n  (spi_cs_n),
    .spi_sdio  (spi_sdio),
    .jtag_tck  (1'b0),
    .jtag_tms  (1'b1),
    .jtag_tdi  (1'b0),
    .jtag_tdo  (jtag_tdo)
  );

  int seed = 1;
  int errors = 0;
  int checks [string];

  function automatic void fail(input string message);
    errors++;
    if (errors <= 30)
      $display("%t FAIL %s", $realtime, message);
  endfunction

  // One wrapper: force new read data before each edge, then compare the registers with the data
  // (load) or with their value before the edge (hold).
  `define READ_GATE(NAME, WIDTH) \
    begin : check_``NAME \
      logic [WIDTH-1:0] a_data, b_data, a_before, b_before; \
      forever begin \
        @(negedge clk); \
        a_data = {$urandom, $urandom}; \
        b_data = {$urandom, $urandom}; \
        force dut.u_core.NAME.a_dout = a_data; \
        force dut.u_core.NAME.b_dout = b_data; \
        a_before = dut.u_core.NAME.a_q; \
        b_before = dut.u_core.NAME.b_q; \
        @(posedge clk); \
        #1; \
        if (phase != "") begin \
          if (expect_load && (dut.u_core.NAME.a_q !== a_data || dut.u_core.NAME.b_q !== b_data)) \
            fail($sformatf("%s: %s read registers %h %h did not load %h %h", phase, `"NAME`", \
                           dut.u_core.NAME.a_q, dut.u_core.NAME.b_q, a_data, b_data)); \
          else if (!expect_load && (dut.u_core.NAME.a_q !== a_before || dut.u_core.NAME.b_q !== b_before)) \
            fail($sformatf("%s: %s read registers %h %h did not hold %h %h", phase, `"NAME`", \
                           dut.u_core.NAME.a_q, dut.u_core.NAME.b_q, a_before, b_before)); \
          checks[{phase, " ", `"NAME`"}]++; \
        end \
      end \
    end

  string phase = "";
  bit expect_load = 0;

  initial fork
    `READ_GATE(u_dec_ram, 32)
    `READ_GATE(u_unc_ram_0, 16)
    `READ_GATE(u_unc_ram_1, 16)
    `READ_GATE(u_unc_ram_2, 16)
    `READ_GATE(u_unc_ram_3, 16)
    `READ_GATE(u_unc_ram_4, 16)
    `READ_GATE(u_unc_ram_5, 16)
    `READ_GATE(u_unc_ram_6, 16)
    `READ_GATE(u_unc_ram_7, 16)
  join_none

  // Pins change a quarter period after the falling edge, and phases start on the next edge.
  task automatic run(input string name, input bit mode, input bit scan_enable, input bit load, input int cycles);
    @(negedge clk);
    phase = "";
    #(PERIOD / 4);
    test_mode = mode;
    spi_cs_n = scan_enable;
    @(negedge clk);
    phase = name;
    expect_load = load;
    repeat (cycles) @(negedge clk);
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 14);
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    fork
      forever #(PERIOD / 2) clk = ~clk;
    join_none
    #(4 * PERIOD);
    rst_n = 1;
    run("functional", 0, 1, 1, 20);
    run("shift", 1, 1, 1, 20);
    run("capture", 1, 0, 0, 20);
    run("shift again", 1, 1, 1, 20);
    run("capture again", 1, 0, 0, 5);
    run("functional again", 0, 0, 1, 20);
    @(negedge clk);
    phase = "";
    foreach (checks[key])
      if (checks[key] == 0)
        fail({"no check in ", key});
    $display("%t %0d wrapper phases checked, %0d errors", $realtime, checks.num(), errors);
    if (errors == 0 && checks.num() == 54)
      $display("READ GATE PASS");
    else
      $display("READ GATE FAIL");
    $finish;
  end

  initial begin
    #20000;
    fail("watchdog: the run did not end");
    $display("READ GATE FAIL");
    $finish;
  end

endmodule
