// One band of the retimed scan enable on the kit's cell models, against a model of the test procedure
module scan_enable_retime_tb;

  // Tester cycle: clocks rise at 0 ns and fall at 20 ns, data at 5 ns, spi_cs_n at 25 ns
  localparam real PERIOD = 40.0;
  localparam real DATA_TIME = 5.0;
  localparam real FALL_TIME = 20.0;
  localparam real PAD_TIME = 25.0;
  // The models have no delays, so a check this long after a change sees the settled pins.
  localparam real SETTLE = 0.05;
  localparam int PINS = 6;
  localparam int FLOPS = 5;
  localparam int SHOWN = 20;

  logic clk = 0;
  logic rst_clk_n = 0;
  logic test_mode = 0;
  logic spi_cs_n = 1;
  logic gate = 0;
  logic [4:0] d = 0;
  logic scan_in = 0;
  wire scan_out;
  wire [4:0] q;

  scan_enable_band dut (
    .clk       (clk),
    .rst_clk_n (rst_clk_n),
    .test_mode (test_mode),
    .spi_cs_n  (spi_cs_n),
    .gate      (gate),
    .d         (d),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .q         (q)
  );

  wire [PINS-1:0] sce = {dut.clock_gate.SCE, dut.flop_gated.SCE, dut.flop_3.SCE, dut.flop_2.SCE,
                         dut.flop_1.SCE, dut.flop_fall.SCE};
  string names [PINS] = '{"flop_fall", "flop_1", "flop_2", "flop_3", "flop_gated", "clock_gate"};

  // Model of the procedure: the retime flop holds the enable of the last rising edge, and the latch
  // of the falling-edge flop passes it on while clk is low. Reset clears the flop, and the bench
  // applies it with clk low, so the latch follows.
  logic retimed = 0;
  logic late = 0;
  logic [4:0] chain = 0;
  string step = "start";
  int seed = 1;
  int errors = 0;
  int checks = 0;
  int shift_edges = 0;
  int capture_edges = 0;
  int fall_edges = 0;
  int rises = 0;
  int reset_clears = 0;
  int mode_drops = 0;
  int fall_shifts = 0;
  bit after_fall = 0;

  function automatic logic expected();
    return test_mode & (spi_cs_n | retimed);
  endfunction

  function automatic logic expected_fall();
    return test_mode & (spi_cs_n | late);
  endfunction

  function automatic logic expected_pin(input int i);
    return i == 0 ? expected_fall() : expected();
  endfunction

  function automatic void fail(input string message);
    errors++;
    if (errors <= SHOWN)
      $display("%t FAIL %s: %s", $realtime, step, message);
  endfunction

  // every SCE pin against the model
  function automatic void check_enable(input string when);
    checks++;
    for (int i = 0; i < PINS; i++)
      if (sce[i] !== expected_pin(i))
        fail($sformatf("%s SCE %b, expected %b %s (test_mode %b, spi_cs_n %b, rst_clk_n %b, retimed %b, late %b)",
                       names[i], sce[i], expected_pin(i), when, test_mode, spi_cs_n, rst_clk_n, retimed, late));
  endfunction

  function automatic void check_chain(input string when);
    if (q !== chain)
      fail($sformatf("chain holds %b, expected %b %s", q, chain, when));
  endfunction

  task automatic settle(input string when);
    #(SETTLE);
    check_enable(when);
  endtask

  // The rising edge: the enable as the flops sample it, then the model's next state
  task automatic rise();
    logic enable;
    logic [4:0] next;
    enable = expected();
    check_enable("at a rising edge");
    after_fall = test_mode && enable && !spi_cs_n;
    if (after_fall)
      fall_edges++;
    else if (test_mode && enable)
      shift_edges++;
    else if (test_mode)
      capture_edges++;
    next = chain;
    next[1] = enable ? chain[0] : d[1];
    next[2] = enable ? chain[1] : d[2];
    next[3] = enable ? chain[2] : d[3];
    if (gate || enable)
      next[4] = enable ? chain[3] : d[4];
    if (rst_clk_n) begin
      chain = next;
      retimed = test_mode & spi_cs_n;
    end
    clk = 1;
    settle("after a rising edge");
    check_chain("after a rising edge");
  endtask

  // The falling edge: the falling-edge flop still shifts in the cycle whose rising edge took the pad
  // low, and the latch then passes the retime flop's level on.
  task automatic fall();
    logic enable;
    enable = expected_fall();
    check_enable("at a falling edge");
    if (rst_clk_n)
      chain[0] = enable ? scan_in : d[0];
    if (after_fall && enable)
      fall_shifts++;
    if (rst_clk_n)
      late = retimed;
    clk = 0;
    settle("after a falling edge");
    check_chain("after a falling edge");
  endtask

  task automatic set_reset(input logic level);
    rst_clk_n = level;
    if (!level) begin
      if (test_mode && !spi_cs_n && retimed)
        reset_clears++;
      if (clk)
        fail("reset with clk high");
      retimed = 0;
      late = 0;
      chain = 0;
    end
    settle("after a reset change");
  endtask

  task automatic set_pad(input logic level);
    if (test_mode && level && !spi_cs_n && !retimed)
      rises++;
    spi_cs_n = level;
    settle("after a spi_cs_n change");
  endtask

  task automatic set_mode(input logic level);
    if (!level && expected())
      mode_drops++;
    test_mode = level;
    settle("after a test_mode change");
  endtask

  // One tester cycle from its rising edge; the pad level given is set at 25 ns, for the next edge.
  task automatic cycle(input logic pad);
    rise();
    #(DATA_TIME - SETTLE);
    d = $urandom;
    scan_in = $urandom;
    gate = $urandom;
    settle("after the data");
    #(FALL_TIME - DATA_TIME - SETTLE);
    fall();
    #(PAD_TIME - FALL_TIME - SETTLE);
    set_pad(pad);
    #(PERIOD - PAD_TIME - SETTLE);
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 14);
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // reset in func
    #(PAD_TIME);
    settle("in reset");
    repeat (2)
      cycle(1);
    set_reset(1);

    // func and mbist hold the enable low whatever the pad does
    step = "func";
    repeat (20)
      cycle($urandom);

    // Test mode entered with the pad low after a func edge that sampled it high
    step = "entry";
    cycle(1);
    cycle(0);
    set_mode(1);
    if (sce !== '0)
      fail("the enable is high on entering test mode with the pad low");

    // The enable rises with the pad, with no clock edge.
    step = "rise";
    cycle(0);
    cycle(1);
    if (sce !== '1)
      fail("the enable did not rise with the pad");

    step = "shift";
    repeat (8)
      cycle(1);

    // The pad falls before an edge: that edge still shifts, the next captures.
    step = "fall";
    cycle(0);
    if (sce !== '1)
      fail("the enable fell with the pad, ahead of the edge");
    cycle(0);
    if (sce !== '0)
      fail("the enable is still high after the edge that sampled the pad low");
    cycle(0);
    cycle(1);

    // Reset clears the retime flop: the enable falls at once with the pad low and stays with it high.
    step = "reset";
    repeat (3)
      cycle(1);
    cycle(0);
    set_reset(0);
    if (sce !== '0)
      fail("the enable stayed high in reset with the pad low");
    set_pad(1);
    if (sce !== '1)
      fail("the enable fell in reset with the pad high");
    set_reset(1);
    cycle(1);

    // Leaving test mode drops the enable at once, with the retime flop still high.
    step = "mbist";
    repeat (3)
      cycle(1);
    set_pad(0);
    set_mode(0);
    if (sce !== '0)
      fail("the enable stayed high after test mode ended");
    repeat (10)
      cycle($urandom);

    // Random test procedure: the pad high or low for a few cycles, resets and mode changes.
    step = "random";
    for (int i = 0; i < 400; i++) begin
      logic level;
      level = $urandom_range(0, 2) != 0;
      repeat ($urandom_range(1, 5)) begin
        if ($urandom_range(0, 40) == 0)
          set_mode(!test_mode);
        if ($urandom_range(0, 30) == 0) begin
          set_reset(0);
          #(1.0);
          set_reset(1);
        end
        cycle(level);
      end
    end

    $display("%t scan enable retime: %0d checks of %0d SCE pins, edges: %0d shift, %0d capture, %0d with the pad low and the enable high, %0d falling-edge shifts after them; %0d rises with the pad, %0d reset clears, %0d test-mode drops; %0d failures",
             $realtime, checks, PINS, shift_edges, capture_edges, fall_edges, fall_shifts, rises,
             reset_clears, mode_drops, errors);
    if (errors == 0)
      $display("SCAN ENABLE RETIME PASS");
    else
      $display("SCAN ENABLE RETIME FAIL");
    $finish;
  end

  initial begin
    #(PERIOD * 5000);
    fail("watchdog: the run did not end");
    $display("SCAN ENABLE RETIME FAIL");
    $finish;
  end

endmodule
