// Scan enable of every scan flop and clock gate from the pads: low whenever test_mode is low, and
// in test mode high with spi_cs_n or with its level at the last clk rising edge, which reaches the
// falling-edge flops only once clk is low
module scan_enable_tb;

  localparam real CLK_PERIOD = 7.272;
  localparam real RX_PERIOD = 10.0;
  localparam real TCK_PERIOD = 100.0;
  // The models have no delays, so a check this long after an edge or a pin change sees the
  // settled enables. Pins change at least GUARD away from a clk edge, so that the check just
  // ahead of an edge sees what the flops sample.
  localparam real SETTLE = 0.05;
  localparam real GUARD = 0.2;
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

  // Model of the retime flops: test_mode & spi_cs_n taken at every clk rising edge, cleared by
  // rst_n. In func the reset comes through its synchronizer, but the sampled level is 0 there.
  logic retimed = 0;
  always @(posedge clk or negedge rst_n)
    retimed <= !rst_n ? 1'b0 : test_mode & spi_cs_n;

  // The falling-edge flops' latch follows the retime flop while clk is low. A reset while clk is
  // high leaves it unknown to the model until clk falls, as the latch may take the reset or hold.
  logic late = 0;
  always @(clk or retimed or rst_n)
    if (!clk)
      late = retimed;
    else if (!rst_n && late !== 1'b0)
      late = 1'bx;

  function automatic logic enable();
    return test_mode & (spi_cs_n | retimed);
  endfunction

  function automatic logic enable_fall();
    return test_mode & (spi_cs_n | late);
  endfunction

  int seed = 1;
  int errors = 0;
  string phase = "";
  // who drives spi_cs_n and rst_n: the random process or the phase
  bit random_select = 1;
  bit random_reset = 1;
  int samples = 0;
  int cycles = 0;
  int failures = 0;
  int shift_edges = 0;
  int fall_edges = 0;
  int capture_edges = 0;
  int functional_edges = 0;
  int rises = 0;
  int clears = 0;
  int drops = 0;
  int held_falls = 0;
  int falling_flops = 0;
  bit flop_failed [];
  bit gate_failed [];

  function automatic void fail_pin(input string kind, input string name, input logic level, input logic want,
                                   input string cause);
    failures++;
    errors++;
    if (failures <= SHOWN)
      $display("%t FAIL %s: %s %s SCE %b, expected %b %s (test_mode %b, spi_cs_n %b, rst_n %b, retimed %b, late %b)",
               $realtime, phase, kind, name, level, want, cause, test_mode, spi_cs_n, rst_n, retimed, late);
  endfunction

  function automatic void check(input string cause);
    bit settled;
    logic want;
    logic want_fall;
    if (phase == "")
      return;
    samples++;
    want = enable();
    want_fall = enable_fall();
    if (want !== want_fall)
      settled = 0;
    else if (want === 1'b1)
      settled = &pins.flop_sce === 1'b1 && &pins.gate_sce === 1'b1;
    else
      settled = |pins.flop_sce === 1'b0 && |pins.gate_sce === 1'b0;
    if (settled)
      return;
    for (int i = 0; i < pins.FLOPS; i++)
      if (pins.flop_sce[i] !== (pins.flop_falls[i] ? want_fall : want) && !flop_failed[i]
          && !(pins.flop_falls[i] && want_fall === 1'bx && pins.flop_sce[i] !== 1'bx)) begin
        flop_failed[i] = 1;
        fail_pin(pins.flop_falls[i] ? "falling-edge scan flop" : "scan flop", pins.flop_names[i], pins.flop_sce[i],
                 pins.flop_falls[i] ? want_fall : want, cause);
      end
    for (int i = 0; i < pins.GATES; i++)
      if (pins.gate_sce[i] !== want && !gate_failed[i]) begin
        gate_failed[i] = 1;
        fail_pin("clock gate", pins.gate_names[i], pins.gate_sce[i], want, cause);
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

  // The enables just ahead of a clk rising edge, as the flops sample them, and the kind of edge:
  // shift, the edge that samples the pad low while the enable is still high, capture in test mode,
  // or functional.
  function automatic void check_edge();
    if (phase == "")
      return;
    check("at a clk rising edge");
    if (!test_mode)
      functional_edges++;
    else if (enable() && !spi_cs_n)
      fall_edges++;
    else if (enable())
      shift_edges++;
    else
      capture_edges++;
  endfunction

  // Checks after every clock edge, pin change and enable change
  always @(clk) check_later(clk ? "after a clk rising edge" : "after a clk falling edge");
  always @(rx_clk) check_later("after an rx_clk edge");
  always @(jtag_tck) check_later("after a jtag_tck edge");
  always @(rst_n or test_mode or spi_cs_n or rx_i or rx_q or spi_sclk or jtag_tms or jtag_tdi or sdio_level)
    check_later("after a pin change");
  always @(pins.flop_sce or pins.gate_sce) check_later("after an SCE change");

  // The falling-edge flops' enables just ahead of a clk falling edge, and the falling edges at which
  // their enable is still high after the rising-edge flops' fell
  function automatic void check_falling_edge();
    if (phase == "")
      return;
    check("at a clk falling edge");
    if (enable_fall() && !enable())
      held_falls++;
  endfunction

  // Clocks. The half period as simulated, rounded to the time precision, keeps the pin changes clear
  // of the edges.
  realtime last_edge = 0;
  realtime half_period = CLK_PERIOD / 2;
  always begin
    #(CLK_PERIOD / 2);
    if (!clk) begin
      check_edge();
      if (phase != "")
        cycles++;
    end else
      check_falling_edge();
    clk = ~clk;
    half_period = $realtime - last_edge;
    last_edge = $realtime;
  end
  always #(RX_PERIOD / 2) rx_clk = ~rx_clk;
  always #(TCK_PERIOD / 2) jtag_tck = ~jtag_tck;

  // Pins change clear of the clk edges.
  task automatic clear_of_edges();
    realtime offset;
    offset = $realtime - last_edge;
    if (offset < GUARD)
      #(GUARD - offset);
    else if (offset > half_period - GUARD)
      #(half_period - offset + GUARD);
  endtask

  task automatic set_select(input logic level);
    clear_of_edges();
    if (test_mode && level && !spi_cs_n && !retimed)
      rises++;
    spi_cs_n = level;
  endtask

  task automatic pulse_reset(input real length);
    clear_of_edges();
    if (test_mode && !spi_cs_n && retimed)
      clears++;
    rst_n = 0;
    #(length);
    clear_of_edges();
    rst_n = 1;
  endtask

  // Random levels on the data pins, and on spi_cs_n outside test mode
  always begin
    #($urandom_range(20, 400) / 100.0);
    clear_of_edges();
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
    clear_of_edges();
    rst_n = 1;
    forever begin
      #($urandom_range(50, 800));
      if (random_reset)
        pulse_reset($urandom_range(500, 6000) / 100.0);
    end
  end

  // A phase starts just after a clk rising edge, and the model covers the change of mode.
  task automatic start(input string name, input bit mode, input bit select);
    phase = "";
    @(posedge clk);
    #(GUARD);
    drops = 0;
    samples = 0;
    cycles = 0;
    failures = 0;
    shift_edges = 0;
    fall_edges = 0;
    capture_edges = 0;
    functional_edges = 0;
    rises = 0;
    clears = 0;
    held_falls = 0;
    flop_failed = new[pins.FLOPS];
    gate_failed = new[pins.GATES];
    phase = name;
    random_select = !mode;
    test_mode = mode;
    if (mode)
      set_select(select);
  endtask

  task automatic end_phase();
    #1;
    $display("%t phase %s: %0d scan flops and %0d clock gates checked in %0d samples over %0d clk cycles; edges: %0d shift, %0d fall, %0d capture, %0d functional; %0d rises with spi_cs_n, %0d reset clears, %0d ends of test mode with the retime flops high; %0d falling-edge flops, %0d falling edges with their enable held; %0d failures",
             $realtime, phase, samples > 0 ? $bits(pins.flop_sce) : 0, samples > 0 ? $bits(pins.gate_sce) : 0,
             samples, cycles, shift_edges, fall_edges, capture_edges, functional_edges, rises, clears, drops,
             falling_flops, held_falls, failures);
    phase = "";
  endtask

  task automatic run(input string name, input bit mode, input bit select, input int length);
    start(name, mode, select);
    repeat (length) @(posedge clk);
    end_phase();
  endtask

  // Test mode entered with spi_cs_n high and left just after a clk edge, with the retime flops at 1,
  // which shows that the gates take test_mode. Leaving test mode also frees the soft reset, whose
  // flop holds shifted data, and that may clear the retime flops first, so it is done many times.
  task automatic mode_changes(input string name, input int count);
    start(name, 0, 0);
    repeat (count) begin
      random_select = 0;
      test_mode = 1;
      set_select(1);
      repeat ($urandom_range(3, 8)) @(posedge clk);
      #(GUARD);
      drops += retimed === 1'b1;
      test_mode = 0;
      random_select = 1;
      repeat ($urandom_range(5, 20)) @(posedge clk);
      #(GUARD);
    end
    end_phase();
  endtask

  // The test procedure's enable: spi_cs_n high or low over a few edges, changed between edges, with
  // a reset now and then right after it falls, while the retime flops still hold 1.
  task automatic procedure(input string name, input int length);
    random_reset = 0;
    start(name, 1, 1);
    while (cycles < length) begin
      repeat ($urandom_range(1, 6)) @(posedge clk);
      #($urandom_range(30, 700) / 100.0);
      set_select(!spi_cs_n);
      if (!spi_cs_n && retimed && $urandom_range(0, 3) == 0)
        pulse_reset(1.0);
    end
    end_phase();
    random_reset = 1;
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 14);
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    #(4 * CLK_PERIOD);
    foreach (pins.flop_falls[i])
      falling_flops += pins.flop_falls[i];
    run("functional", 0, 0, 3000);
    // spi_cs_n high at the last functional edges, then low as test mode starts
    random_select = 0;
    set_select(1);
    repeat (3) @(posedge clk);
    run("test mode entry", 1, 0, 100);
    run("capture", 1, 0, 300);
    procedure("shift and capture", 2000);
    run("shift", 1, 1, 300);
    mode_changes("mode changes", 40);
    run("functional again", 0, 0, 1000);
    $display("%t %0d errors", $realtime, errors);
    if (errors == 0)
      $display("SCAN ENABLE PASS");
    else
      $display("SCAN ENABLE FAIL");
    $finish;
  end

  initial begin
    #200000;
    $display("%t FAIL watchdog: the run did not end", $realtime);
    $display("SCAN ENABLE FAIL");
    $finish;
  end

endmodule
