// The SRAM capture flops in every mode, on the RTL from the pads: each of the nine wrappers' capture
// flops must load the macro's read data with test_mode low and the bypass word of the macro's inputs
// with test_mode high, unless the wrapper's read select is set. The read data and every macro input
// are forced at the wrappers to new random values before each edge. The RTL has no scan chains, so
// shift and capture differ only in spi_cs_n, and the read selects are forced where a scan load would
// set them.
module read_bypass_tb;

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

  // Bypass word: write data XOR BIST write data, with control bit j folded into bit j modulo the
  // width. Control bits from 0 up: address, BIST address, REN, WEN, MEN, BIST REN, WEN, MEN, BIST_EN.
  function automatic logic [31:0] bypass(input int width, input logic [31:0] din, input logic [31:0] bist_din,
                                         input logic [7:0] addr, input logic [7:0] bist_addr,
                                         input logic [2:0] enables, input logic [2:0] bist_enables,
                                         input logic bist_en);
    logic [22:0] controls;
    logic [31:0] word;
    controls = {bist_en, bist_enables, enables, bist_addr, addr};
    word = din ^ bist_din;
    for (int j = 0; j < 23; j++)
      word[j % width] ^= controls[j];
    return width < 32 ? word & ((32'd1 << width) - 32'd1) : word;
  endfunction

  // One wrapper: force new read data and macro inputs before each edge, then compare the capture
  // flops with the read data (test_mode low) or the bypass word (test_mode high).
  `define READ_BYPASS(NAME, WIDTH) \
    begin : check_``NAME \
      logic [WIDTH-1:0] a_data, b_data, a_din, b_din, bist_a_din, bist_b_din, a_expect, b_expect; \
      logic [7:0] a_addr, b_addr, bist_a_addr, bist_b_addr; \
      logic [2:0] a_enables, b_enables, bist_a_enables, bist_b_enables; \
      logic bist_en; \
      forever begin \
        @(negedge clk); \
        {a_data, b_data, a_din, b_din} = {$urandom, $urandom, $urandom, $urandom}; \
        {bist_a_din, bist_b_din} = {$urandom, $urandom}; \
        {a_addr, b_addr, bist_a_addr, bist_b_addr} = $urandom; \
        {a_enables, b_enables, bist_a_enables, bist_b_enables, bist_en} = 13'($urandom); \
        force dut.u_core.NAME.a_dout = a_data; \
        force dut.u_core.NAME.b_dout = b_data; \
        force dut.u_core.NAME.a_din = a_din; \
        force dut.u_core.NAME.b_din = b_din; \
        force dut.u_core.NAME.bist_a_din = bist_a_din; \
        force dut.u_core.NAME.bist_b_din = bist_b_din; \
        force dut.u_core.NAME.a_addr = a_addr; \
        force dut.u_core.NAME.b_addr = b_addr; \
        force dut.u_core.NAME.bist_a_addr = bist_a_addr; \
        force dut.u_core.NAME.bist_b_addr = bist_b_addr; \
        force dut.u_core.NAME.a_ren = a_enables[0]; \
        force dut.u_core.NAME.a_wen = a_enables[1]; \
        force dut.u_core.NAME.a_men = a_enables[2]; \
        force dut.u_core.NAME.b_ren = b_enables[0]; \
        force dut.u_core.NAME.b_wen = b_enables[1]; \
        force dut.u_core.NAME.b_men = b_enables[2]; \
        force dut.u_core.NAME.bist_a_ren = bist_a_enables[0]; \
        force dut.u_core.NAME.bist_a_wen = bist_a_enables[1]; \
        force dut.u_core.NAME.bist_a_men = bist_a_enables[2]; \
        force dut.u_core.NAME.bist_b_ren = bist_b_enables[0]; \
        force dut.u_core.NAME.bist_b_wen = bist_b_enables[1]; \
        force dut.u_core.NAME.bist_b_men = bist_b_enables[2]; \
        force dut.u_core.NAME.bist_en = bist_en; \
        a_expect = WIDTH'(bypass(WIDTH, 32'(a_din), 32'(bist_a_din), a_addr, bist_a_addr, a_enables, bist_a_enables, bist_en)); \
        b_expect = WIDTH'(bypass(WIDTH, 32'(b_din), 32'(bist_b_din), b_addr, bist_b_addr, b_enables, bist_b_enables, bist_en)); \
        if (!expect_bypass) begin \
          a_expect = a_data; \
          b_expect = b_data; \
        end \
        @(posedge clk); \
        #1; \
        if (phase != "") begin \
          if (dut.u_core.NAME.a_q !== a_expect || dut.u_core.NAME.b_q !== b_expect) \
            fail($sformatf("%s: %s capture flops %h %h, expected %s %h %h", phase, `"NAME`", \
                           dut.u_core.NAME.a_q, dut.u_core.NAME.b_q, expect_bypass ? "bypass" : "read data", \
                           a_expect, b_expect)); \
          checks[{phase, " ", `"NAME`"}]++; \
        end \
      end \
    end

  string phase = "";
  bit expect_bypass = 0;

  initial fork
    `READ_BYPASS(u_dec_ram, 32)
    `READ_BYPASS(u_unc_ram_0, 16)
    `READ_BYPASS(u_unc_ram_1, 16)
    `READ_BYPASS(u_unc_ram_2, 16)
    `READ_BYPASS(u_unc_ram_3, 16)
    `READ_BYPASS(u_unc_ram_4, 16)
    `READ_BYPASS(u_unc_ram_5, 16)
    `READ_BYPASS(u_unc_ram_6, 16)
    `READ_BYPASS(u_unc_ram_7, 16)
  join_none

  // The read selects as a memory pattern's load sets them. A released select keeps its level, since
  // it only holds itself, until the reset clears it.
  task automatic select_reads(input bit level);
    force dut.u_core.u_dec_ram.read_select = level;
    force dut.u_core.u_unc_ram_0.read_select = level;
    force dut.u_core.u_unc_ram_1.read_select = level;
    force dut.u_core.u_unc_ram_2.read_select = level;
    force dut.u_core.u_unc_ram_3.read_select = level;
    force dut.u_core.u_unc_ram_4.read_select = level;
    force dut.u_core.u_unc_ram_5.read_select = level;
    force dut.u_core.u_unc_ram_6.read_select = level;
    force dut.u_core.u_unc_ram_7.read_select = level;
  endtask

  task automatic release_reads();
    release dut.u_core.u_dec_ram.read_select;
    release dut.u_core.u_unc_ram_0.read_select;
    release dut.u_core.u_unc_ram_1.read_select;
    release dut.u_core.u_unc_ram_2.read_select;
    release dut.u_core.u_unc_ram_3.read_select;
    release dut.u_core.u_unc_ram_4.read_select;
    release dut.u_core.u_unc_ram_5.read_select;
    release dut.u_core.u_unc_ram_6.read_select;
    release dut.u_core.u_unc_ram_7.read_select;
  endtask

  // Pins change a quarter period after the falling edge, and phases start on the next edge.
  task automatic run(input string name, input bit mode, input bit scan_enable, input bit bypass_mode, input int cycles);
    @(negedge clk);
    phase = "";
    #(PERIOD / 4);
    test_mode = mode;
    spi_cs_n = scan_enable;
    @(negedge clk);
    phase = name;
    expect_bypass = bypass_mode;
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
    // the reset synchronizer of clk releases the capture flops two edges later
    repeat (3) @(negedge clk);
    run("functional", 0, 1, 0, 20);
    run("shift", 1, 1, 1, 20);
    run("capture", 1, 0, 1, 20);
    run("shift again", 1, 1, 1, 20);
    run("capture again", 1, 0, 1, 5);
    run("functional again", 0, 0, 0, 20);

    // read selects set: the read data in capture and in func
    select_reads(1);
    run("capture read selected", 1, 0, 0, 20);
    run("functional read selected", 0, 0, 0, 10);
    release_reads();
    run("capture read select released", 1, 0, 0, 10);

    // the reset clears every read select
    @(negedge clk);
    phase = "";
    rst_n = 0;
    repeat (2) @(negedge clk);
    rst_n = 1;
    repeat (3) @(negedge clk);
    run("capture after reset", 1, 0, 1, 10);
    @(negedge clk);
    phase = "";
    foreach (checks[key])
      if (checks[key] == 0)
        fail({"no check in ", key});
    $display("%t %0d wrapper phases checked, %0d errors", $realtime, checks.num(), errors);
    if (errors == 0 && checks.num() == 90)
      $display("READ BYPASS PASS");
    else
      $display("READ BYPASS FAIL");
    $finish;
  end

  initial begin
    #40000;
    fail("watchdog: the run did not end");
    $display("READ BYPASS FAIL");
    $finish;
  end

endmodule
