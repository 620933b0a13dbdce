// Memory BIST through the TAP pins, from random memory contents, with symbols streaming
module bist_tb;

  localparam real CLK_PERIOD = 7.272;
  localparam real RX_PERIOD = 10.0;
  localparam real TCK_PERIOD = 100.0;
  localparam logic [31:0] IDCODE = 32'h10A7C001;
  localparam logic [3:0] IR_BIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_CAPTURE = 4'b0101;
  localparam int MACROS = sram_presets::MACROS;
  // Two passes of 2,560 cycles; the run ends a few cycles after them.
  localparam int RUN_CYCLES_MIN = 5120;
  localparam int RUN_CYCLES_MAX = 8000;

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

  // Memory contents, fault injection and port counts in every instance of the kit's memory model
  bind SRAM_2P_behavioral_bm_bist sram_preset #(
    .WIDTH (P_DATA_WIDTH),
    .WORDS (P_ADDR_COUNT)
  ) u_bench_preset ();

  int seed = 1;
  int errors = 0;
  int clk_cycles = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 30)
      $display("%t FAIL %s", $realtime, message);
  endfunction

  always @(posedge clk)
    clk_cycles++;

  // TAP access from the pins: tms and tdi change after the falling edge, tdo is taken before the rise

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

  task automatic tap_step(input bit tms);
    logic unused;
    tck_cycle(tms, 0, unused);
  endtask

  task automatic shift_ir(input logic [3:0] code);
    logic [3:0] captured;
    tap_step(1);
    tap_step(1);
    tap_step(0);
    tap_step(0);
    for (int i = 0; i < 4; i++)
      tck_cycle(i == 3, code[i], captured[i]);
    tap_step(1);
    tap_step(0);
    if (captured !== IR_CAPTURE)
      fail($sformatf("instruction register captured %b, expected %b", captured, IR_CAPTURE));
  endtask

  // Ends in Run-Test/Idle; update_time is the falling tck edge of Update-DR
  realtime update_time;
  int update_cycle;

  task automatic shift_dr(input logic [31:0] data, input int length, output logic [31:0] captured);
    captured = 0;
    tap_step(1);
    tap_step(0);
    tap_step(0);
    for (int i = 0; i < length; i++)
      tck_cycle(i == length - 1, data[i], captured[i]);
    tap_step(1);
    update_time = $realtime;
    update_cycle = clk_cycles;
    tap_step(0);
  endtask

  task automatic read_status(output logic done, output logic [8:0] fails);
    logic [31:0] captured;
    shift_dr(32'h0, 10, captured);
    done = captured[0];
    fails = captured[9:1];
  endtask

  initial begin
    logic [31:0] captured;
    logic done;
    logic [8:0] fails;
    int start_cycle;
    int run_cycles;
    int polls;

    $timeformat(-9, 3, " ns", 14);
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    fork
      forever #(CLK_PERIOD / 2) clk = ~clk;
      forever begin
        #(RX_PERIOD / 2) rx_clk = 1;
        #2;
        rx_i = $urandom;
        rx_q = $urandom;
        #(RX_PERIOD / 2 - 2) rx_clk = 0;
      end
    join_none

    #1;
    rst_n = 0;
    #200;
    rst_n = 1;
    #500;

    // TAP reset, IDCODE, then the run bit
    for (int i = 0; i < 5; i++)
      tap_step(1);
    tap_step(0);
    shift_dr(32'h0, 32, captured);
    if (captured !== IDCODE)
      fail($sformatf("IDCODE reads %h, expected %h", captured, IDCODE));
    shift_ir(IR_BIST_CTRL);
    shift_dr(32'h1, 1, captured);
    start_cycle = update_cycle;
    $display("%t BIST started", update_time);

    // status until done
    shift_ir(IR_BIST_STATUS);
    polls = 0;
    do begin
      read_status(done, fails);
      polls++;
      if ($isunknown(done))
        fail($sformatf("done bit reads %b", done));
    end while (done !== 1'b1 && clk_cycles - start_cycle < RUN_CYCLES_MAX);
    run_cycles = clk_cycles - start_cycle;
    $display("%t BIST status after %0d polls, %0d clk cycles after the start: done %b, fail %b", $realtime,
             polls, run_cycles, done, fails);
    if (done !== 1'b1)
      fail($sformatf("no done within %0d clk cycles", RUN_CYCLES_MAX));
    else if (run_cycles < RUN_CYCLES_MIN)
      fail($sformatf("done after %0d clk cycles, a full run takes %0d", run_cycles, RUN_CYCLES_MIN));
    for (int k = 0; k < MACROS; k++) begin
      string name;
      int busy;
      name = sram_presets::names[k];
      busy = sram_presets::concurrent.exists(name) ? sram_presets::concurrent[name] : 0;
      $display("macro %s: %s, both ports busy in %0d cycles", name, fails[k] === 1'b0 ? "pass" : "FAIL", busy);
      if (fails[k] !== 1'b0)
        fail($sformatf("macro %s: fail bit %b", name, fails[k]));
      if (!sram_presets::concurrent.exists(name))
        fail($sformatf("macro %s: no memory model under that name", name));
      else if (busy < RUN_CYCLES_MIN)
        fail($sformatf("macro %s: both ports busy in only %0d cycles", name, busy));
    end
    if (sram_presets::preset_count != MACROS)
      fail($sformatf("%0d memory models preset, expected %0d", sram_presets::preset_count, MACROS));
    foreach (sram_presets::strays[i])
      fail({"memory model outside the named macros: ", sram_presets::strays[i]});

    // Clearing the run bit clears done and the fail bits.
    shift_ir(IR_BIST_CTRL);
    shift_dr(32'h0, 1, captured);
    if (captured[0] !== 1'b1)
      fail($sformatf("run bit reads %b during the run", captured[0]));
    repeat (10) @(posedge clk);
    shift_ir(IR_BIST_STATUS);
    read_status(done, fails);
    if (done !== 1'b0 || fails !== 9'd0)
      fail($sformatf("after the run bit was cleared: done %b, fail %b", done, fails));

    $display("%t BIST %0d clk cycles, %0d errors", $realtime, run_cycles, errors);
    if (errors == 0)
      $display("BIST PASS");
    else
      $display("BIST FAIL");
    $finish;
  end

  initial begin
    #200000;
    fail("watchdog: the run did not end");
    $display("BIST FAIL");
    $finish;
  end

endmodule
