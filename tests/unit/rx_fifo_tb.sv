// Unit test of rx_fifo behind the two reset_syncs that drive it in the core, with the clk side's
// datapath reset reaching the FIFO up to 7.0 ns late
//
// Interface specification, Input bus: after rst_n rises, the input side leaves reset on the second
// rising edge of rx_clk, and the symbol on the third rising edge is symbol 0. The same holds after
// the datapath clear of a soft reset or a BIST run ends, counted from its fall. Each run releases
// rst_n (or ends the clear) with clk and rx_clk in a given phase, and the datapath reset from u_rst_dp
// reaches the FIFO after a delay of 0 to 7.0 ns, the bound that a layout was allowed for that path. The
// FIFO must then give symbol 0 first, as the first of a pair, and every later symbol once and in
// order, and each Gray pointer must change by one bit at a time.

module rx_fifo_tb;

  localparam real CLK_PERIOD = 7.272;
  // Each symbol is set up this long before its rx_clk edge.
  localparam real SETUP = 5.0;
  // The datapath clear lasts 16 clk cycles or more.
  localparam int CLEAR_CYCLES = 16;
  // Symbols checked after each release
  localparam int SYMBOLS = 24;
  localparam int DELAYS = 15;
  localparam real DELAY_STEP = 0.5;

  logic clk = 1'b0;
  logic rx_clk = 1'b0;
  logic rst_n = 1'b0;
  logic clear = 1'b0;
  logic [8:0] rx_i = '0;
  logic [8:0] rx_q = '0;
  logic slip = 1'b0;
  wire dp_rst_n;
  wire rx_rst_n;
  logic dp_rst_late_n = 1'b0;
  wire sym_valid;
  wire sym_second;
  wire signed [8:0] sym_i;
  wire signed [8:0] sym_q;

  reset_sync u_rst_dp (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (clear),
    .test_mode (1'b0),
    .rst_n_out (dp_rst_n)
  );

  reset_sync u_rst_rx (
    .clk       (rx_clk),
    .rst_n     (rst_n),
    .clear     (clear),
    .test_mode (1'b0),
    .rst_n_out (rx_rst_n)
  );

  // The clk side's reset into the FIFO, late by the run's delay
  real delay = 0.0;
  always @(dp_rst_n) begin
    dp_rst_late_n <= #(delay) dp_rst_n;
  end

  rx_fifo dut (
    .rx_clk     (rx_clk),
    .rx_rst_n   (rx_rst_n),
    .rx_i       (rx_i),
    .rx_q       (rx_q),
    .clk        (clk),
    .rst_n      (dp_rst_late_n),
    .slip       (slip),
    .sym_valid  (sym_valid),
    .sym_second (sym_second),
    .sym_i      (sym_i),
    .sym_q      (sym_q)
  );

  int errors = 0;
  int runs = 0;
  int checked = 0;
  string label = "";

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) begin
      $error("rx_fifo: FAIL run %0d (%s): %s", runs, label, message);
    end
  endfunction

  // A symbol carries the index of its rx_clk edge, counted from the release, and a check word.
  function automatic logic [8:0] check_word(input int index);
    return 9'((index * 37 + 11) ^ (index >> 3));
  endfunction

  // Clocks: each run starts both with its own phases from the release at time zero of the run.
  real rx_period = 10.0;
  real rx_phase = 0.3;
  real clk_phase = 7.0;
  bit clocks_on = 1'b0;
  // rx_clk edges since the run began, and those before the last release
  int rx_edges = 0;
  int base = 0;

  task automatic run_clk();
    #(clk_phase);
    while (clocks_on) begin
      clk = 1'b1;
      #(CLK_PERIOD / 2);
      clk = 1'b0;
      #(CLK_PERIOD / 2);
    end
  endtask

  // rx_clk, with the symbol of each edge set up SETUP before it (the first edge's at the release)
  task automatic run_rx_clk();
    realtime next_edge;
    next_edge = $realtime + rx_phase;
    while (clocks_on) begin
      if (next_edge - SETUP > $realtime) begin
        #(next_edge - SETUP - $realtime);
      end
      rx_i = 9'(rx_edges + 1);
      rx_q = check_word(rx_edges + 1);
      #(next_edge - $realtime);
      rx_clk = 1'b1;
      rx_edges++;
      #(rx_period / 2);
      rx_clk = 1'b0;
      next_edge = next_edge + rx_period;
    end
  endtask

  // Output check: symbol 0 first and as the first of a pair, then every edge's symbol in order
  bit checking = 1'b0;
  int expected = 3;
  int received = 0;
  always @(negedge clk) begin
    if (checking && sym_valid) begin
      if (sym_second !== 1'(received % 2)) begin
        fail($sformatf("symbol %0d after the release leaves with sym_second %b", received, sym_second));
      end
      if (sym_i !== 9'(expected) || sym_q !== check_word(expected)) begin
        fail($sformatf("symbol %0d after the release is rx_clk edge %0d's (check word %s), expected edge %0d's",
                       received, 32'(unsigned'(sym_i)),
                       (sym_q === check_word(unsigned'(sym_i))) ? "right" : "wrong", expected));
        expected = 32'(unsigned'(sym_i));
      end
      expected++;
      received++;
      checked++;
    end
  end

  // Gray pointers change by one bit at a time, or return to 0 in a reset.
  logic [3:0] last_write_gray = '0;
  logic [3:0] last_read_gray = '0;
  always @(dut.write_gray) begin
    if (!(dut.write_gray == '0 && !(rx_rst_n && dp_rst_late_n))
        && $countones(dut.write_gray ^ last_write_gray) != 1) begin
      fail($sformatf("write_gray moves from %b to %b", last_write_gray, dut.write_gray));
    end
    last_write_gray = dut.write_gray;
  end
  always @(dut.read_gray) begin
    if (!(dut.read_gray == '0 && !(rx_rst_n && dp_rst_late_n))
        && $countones(dut.read_gray ^ last_read_gray) != 1) begin
      fail($sformatf("read_gray moves from %b to %b", last_read_gray, dut.read_gray));
    end
    last_read_gray = dut.read_gray;
  end

  task automatic check_count();
    if (received < SYMBOLS) begin
      fail($sformatf("%0d symbols left the FIFO, expected %0d or more", received, SYMBOLS));
    end
  endtask

  // One run: rst_n rises at the run's time zero, the FIFO runs, then a datapath clear of 16 clk
  // cycles ends at a clk edge and the count starts again from its fall.
  task automatic run(input real period, input real phase, input real clk_start, input real late);
    runs++;
    label = $sformatf("rx_clk %.3f ns from %.1f ns, clk from %.1f ns, reset %.1f ns late",
                      period, phase, clk_start, late);
    rx_period = period;
    rx_phase = phase;
    clk_phase = clk_start;
    delay = late;
    rst_n = 1'b0;
    clear = 1'b0;
    #(2 * period + 20.0);
    // power-on release
    rx_edges = 0;
    base = 0;
    expected = 3;
    received = 0;
    checking = 1'b1;
    clocks_on = 1'b1;
    fork
      run_clk();
      run_rx_clk();
    join_none
    rst_n = 1'b1;
    #((SYMBOLS + 10) * period + 4 * CLK_PERIOD + late);
    check_count();
    // datapath clear, a clk flop's output just after its edge
    @(posedge clk);
    #0.1;
    checking = 1'b0;
    clear = 1'b1;
    repeat (CLEAR_CYCLES) @(posedge clk);
    #0.1;
    base = rx_edges;
    expected = base + 3;
    received = 0;
    checking = 1'b1;
    clear = 1'b0;
    #((SYMBOLS + 10) * period + 4 * CLK_PERIOD + late);
    check_count();
    checking = 1'b0;
    clocks_on = 1'b0;
    wait fork;
  endtask

  // rx_clk at 10 ns with the phases of the failing release (rst_n, then rx_clk 0.3 ns and clk 7.0 ns
  // after it), and at other periods and phases
  localparam real PERIODS [3] = '{10.0, 13.1, 55.0};
  localparam real PHASES [4] = '{0.3, 2.6, 5.1, 8.9};
  localparam real CLK_STARTS [3] = '{7.0, 0.4, 3.9};

  initial begin
    for (int p = 0; p < 3; p++) begin
      for (int r = 0; r < 4; r++) begin
        for (int c = 0; c < 3; c++) begin
          for (int d = 0; d < DELAYS; d++) begin
            run(PERIODS[p], PHASES[r], CLK_STARTS[c], d * DELAY_STEP);
          end
        end
      end
    end
    if (errors == 0) begin
      $display("rx_fifo: PASS %0d runs, each a release of rst_n and of a datapath clear, %0d symbols checked; clk side's reset 0 to %.1f ns late",
               runs, checked, (DELAYS - 1) * DELAY_STEP);
    end else begin
      $display("rx_fifo: FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #5ms;
    fail("time-out");
    $finish;
  end

endmodule
