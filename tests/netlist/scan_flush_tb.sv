// Scan shift through all eight chains from the pads, with one capture cycle between two loads
module scan_flush_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD = 40.0;
  // Tester windows from the rising edge: inputs at the end of their 0 to 10 ns window, the scan
  // enable with the clocks low, the scan-outs at the start of their strobe window
  localparam real INPUT_TIME = 10.0;
  localparam real ENABLE_TIME = 25.0;
  localparam real STROBE_TIME = 30.0;
  localparam int MAX_LENGTH = 4096;
  localparam int SHOWN = 20;
  // Shift cycles beyond the longest chain in each load: the bits that pass every flop
  localparam int TAIL = 64;

  // Pins
  logic        clk = 0;
  logic        rst_n = 1;
  logic        test_mode = 1;
  logic        rx_clk = 0;
  wire  [8:0]  rx_i;
  wire  [8:0]  rx_q;
  wire         tx_clk;
  wire  [16:0] tx_data;
  logic        spi_sclk = 0;
  logic        spi_cs_n = 1;
  wire         spi_sdio;
  logic        jtag_tck = 0;
  logic        jtag_tms = 0;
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

  // The memories keep the model's unknown start, as a tester knows nothing of their contents.

  // SCE of every chain flop and clock gate, generated from the netlist and the chain file
  scan_enable_pins pins ();

  // Scan-in c is rx_i[c] for c below 4 and rx_q[c-4] above, scan-out c is tx_data[c]. The other
  // data pins hold 0 in shift and take random levels in the capture cycle.
  logic [CHAINS-1:0] scan_in;
  logic [4:0] rx_i_high = 0;
  logic [4:0] rx_q_high = 0;
  assign rx_i = {rx_i_high, scan_in[3:0]};
  assign rx_q = {rx_q_high, scan_in[7:4]};

  int lengths [CHAINS];
  // Chains whose first flop takes the scan-in pin on the falling edge
  bit falls_first [CHAINS];
  int seed = 1;
  int errors = 0;
  int cycle = 0;

  // Expected chain contents, index 0 next to the scan-in: 0 or 1, 2 for unknown, 3 for captured.
  // The bit applied in a cycle waits in pending until the next rising edge, and a falling-edge
  // flop at the scan-in holds it there.
  byte expected [CHAINS][$];
  byte pending [CHAINS];
  // What a capture edge would have left, had it shifted
  byte shifted [CHAINS][$];
  int unload_bits [CHAINS];
  int unload_unknown [CHAINS];
  int unload_as_shifted [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  // Inputs and outputs of the load: the bits applied in each cycle, those that entered the chain
  // model at each rising edge, and the scan-out
  bit recording = 0;
  byte applied [CHAINS][$];
  byte entered [CHAINS][$];
  logic seen [CHAINS][$];
  // Pin levels of the capture, applied from the last load cycle on
  logic [CHAINS-1:0] capture_scan_in;
  logic [12:0] capture_levels;
  // pin levels at the last load edge, at which the retime flops take spi_cs_n low
  string last_pins [$];
  // Load bits held at 0 as the test procedure holds the read selects: each position's flop, its
  // name, the bit the draw gave and the load cycle, counted back from the capture, that reaches it
  int zero_flops [CHAINS][$];
  string zero_names [CHAINS][$];
  int zero_cycles [CHAINS][$];
  logic zero_drawn [CHAINS][$];
  int to_capture = 0;
  // Capture record for the cell-function check: the load, the capture cycle's pins and the unload
  bit unloading = 0;
  logic unloaded [CHAINS][$];
  string capture_pins [$];
  // SCE at every edge: 1 at each flop's shift edges, 0 at its capture edge
  int rising_shifts = 0;
  int falling_shifts = 0;
  int captures = 0;
  int low_shifts = 0;
  int enable_failures = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40)
      $display("%t FAIL %s", $realtime, message);
  endfunction

  task automatic read_lengths();
    string file_name;
    int file;
    int count;
    int value;
    string taken_on;
    if (!$value$plusargs("lengths=%s", file_name)) begin
      fail("no chain length file (+lengths=FILE)");
      return;
    end
    file = $fopen(file_name, "r");
    if (file == 0) begin
      fail({"cannot open ", file_name});
      return;
    end
    count = 0;
    while (count < CHAINS && $fscanf(file, "%d %s", value, taken_on) == 2) begin
      lengths[count] = value;
      if (taken_on != "rise" && taken_on != "fall")
        fail($sformatf("%s: chain %0d takes its scan-in on edge '%s'", file_name, count, taken_on));
      falls_first[count] = taken_on == "fall";
      count++;
    end
    $fclose(file);
    if (count != CHAINS)
      fail($sformatf("%s holds %0d chain lengths, expected %0d", file_name, count, CHAINS));
    foreach (lengths[c])
      if (lengths[c] < 1 || lengths[c] > MAX_LENGTH)
        fail($sformatf("chain %0d: length %0d out of range", c, lengths[c]));
  endtask

  // Positions 'CHAIN FLOP INSTANCE', FLOP counted from the scan-in over the chain's flops. The bit
  // that flop k holds at the capture enters k + 2 cycles before it, or k + 1 cycles where a
  // falling-edge flop takes the scan-in, because that flop holds the last load cycle's own bit.
  task automatic read_zeros(input int load_cycles);
    string file_name;
    string chain_text;
    string flop_text;
    string name;
    int file;
    int chain;
    int flop;
    int count;
    if (!$value$plusargs("zeros=%s", file_name)) begin
      $display("no load bits held at 0 (+zeros=FILE)");
      return;
    end
    file = $fopen(file_name, "r");
    if (file == 0) begin
      fail({"cannot open ", file_name});
      return;
    end
    // Numbers are read as text because %d takes x and z.
    while ((count = $fscanf(file, "%s %s %s", chain_text, flop_text, name)) == 3) begin
      if (!is_number(chain_text) || !is_number(flop_text)) begin
        fail($sformatf("%s: unread position '%s %s %s'", file_name, chain_text, flop_text, name));
        continue;
      end
      chain = chain_text.atoi();
      flop = flop_text.atoi();
      if (chain < 0 || chain >= CHAINS || flop < 0 || flop - falls_first[chain] >= lengths[chain]
          || flop + 2 - falls_first[chain] > load_cycles) begin
        fail($sformatf("%s: %s at chain %0d flop %0d lies outside the chains", file_name, name, chain, flop));
        continue;
      end
      zero_flops[chain].push_back(flop);
      zero_names[chain].push_back(name);
      zero_cycles[chain].push_back(flop + 2 - falls_first[chain]);
      zero_drawn[chain].push_back(1'bx);
    end
    if (count != -1)
      fail($sformatf("%s: unread line after %0d positions", file_name, zero_count()));
    $fclose(file);
  endtask

  function automatic bit is_number(input string text);
    if (text.len() == 0 || text.len() > 6)
      return 0;
    for (int i = 0; i < text.len(); i++)
      if (text[i] < "0" || text[i] > "9")
        return 0;
    return 1;
  endfunction

  function automatic int zero_count();
    int count = 0;
    foreach (zero_flops[c])
      count += zero_flops[c].size();
    return count;
  endfunction

  // The chain model at the end of the load must hold 0 at every position.
  function automatic void check_zeros();
    int drawn_high = 0;
    foreach (zero_flops[c])
      foreach (zero_flops[c][i]) begin
        int place;
        byte level;
        place = zero_flops[c][i] - falls_first[c];
        level = place < 0 ? pending[c] : expected[c][place];
        $display("chain %0d: flop %0d (%s) loaded %0d, %0d cycles before the capture, in place of a drawn %b",
                 c, zero_flops[c][i], zero_names[c][i], level, zero_cycles[c][i], zero_drawn[c][i]);
        if (zero_drawn[c][i] === 1'b1)
          drawn_high++;
        if (level != 0)
          fail($sformatf("chain %0d: %s holds %0d at the capture in the bench's chain model", c,
                         zero_names[c][i], level));
      end
    $display("%0d load bits held at 0, %0d of them drawn 1", zero_count(), drawn_high);
  endfunction

  // The SCE pins of the flops that sample on one edge, just ahead of it
  function automatic void check_enables(input bit falling, input bit shift);
    if (falling)
      falling_shifts += shift;
    else begin
      rising_shifts += shift;
      captures += !shift;
      low_shifts += shift && !spi_cs_n;
    end
    for (int i = 0; i < pins.FLOPS; i++)
      if (pins.flop_falls[i] == falling && pins.flop_sce[i] !== shift)
        enable_failure("scan flop", pins.flop_names[i], pins.flop_sce[i], falling, shift);
    if (!falling)
      for (int i = 0; i < pins.GATES; i++)
        if (pins.gate_sce[i] !== shift)
          enable_failure("clock gate", pins.gate_names[i], pins.gate_sce[i], falling, shift);
  endfunction

  function automatic void enable_failure(input string kind, input string name, input logic level, input bit falling,
                                         input bit shift);
    enable_failures++;
    if (enable_failures <= SHOWN)
      fail($sformatf("scan enable: %s %s SCE %b at the %s %s edge of cycle %0d (spi_cs_n %b)", kind, name, level,
                     falling ? "falling" : "rising", shift ? "shift" : "capture", cycle, spi_cs_n));
  endfunction

  // One tester cycle, from the low phase before its rising edge: spi_cs_n, the strobe, the rising
  // edge, the inputs, then the falling edge. The spi_cs_n level is the one the retime flops take at
  // the rising edge. In 'hold' the inputs take the capture levels, so that the rising edge of the
  // capture sees the same pins as its falling edge.
  task automatic test_cycle(input bit shift, input bit hold, input bit select);
    logic [CHAINS-1:0] bits;
    spi_cs_n = select;
    #(STROBE_TIME - ENABLE_TIME);
    for (int c = 0; c < CHAINS; c++) begin
      observe(c, tx_data[c]);
      if (recording)
        seen[c].push_back(tx_data[c]);
      if (unloading)
        unloaded[c].push_back(tx_data[c]);
    end

    #(PERIOD - STROBE_TIME);
    check_enables(0, shift);
    if (shift && hold)
      record_pins(last_pins);
    clk = 1;
    rx_clk = 1;
    jtag_tck = 1;
    for (int c = 0; c < CHAINS; c++) begin
      if (shift) begin
        // a scan-in bit is lost while the reset holds the first flop
        expected[c].push_front(!rst_n ? 2 : pending[c]);
        void'(expected[c].pop_back());
        if (recording)
          entered[c].push_back(!rst_n ? 2 : pending[c]);
      end else begin
        shifted[c] = expected[c];
        shifted[c].push_front(pending[c]);
        void'(shifted[c].pop_back());
        foreach (expected[c][i])
          expected[c][i] = 3;
      end
    end

    #(INPUT_TIME);
    if (hold) begin
      bits = capture_scan_in;
      {rx_i_high, rx_q_high, spi_sclk, jtag_tms, jtag_tdi} = capture_levels;
    end else begin
      bits = $urandom;
      {rx_i_high, rx_q_high, spi_sclk, jtag_tms, jtag_tdi} = 0;
    end
    if (shift && to_capture > 0) begin
      for (int c = 0; c < CHAINS; c++)
        foreach (zero_cycles[c][i])
          if (zero_cycles[c][i] == to_capture) begin
            zero_drawn[c][i] = bits[c];
            bits[c] = 0;
          end
      if (hold)
        capture_scan_in = bits;
      to_capture--;
    end
    scan_in = bits;
    for (int c = 0; c < CHAINS; c++) begin
      pending[c] = !rst_n ? 2 : !shift && falls_first[c] ? 3 : bits[c] ? 1 : 0;
      if (recording)
        applied[c].push_back(!rst_n ? 2 : bits[c] ? 1 : 0);
    end
    if (!shift)
      record_pins(capture_pins);

    #(PERIOD / 2 - INPUT_TIME);
    check_enables(1, shift);
    clk = 0;
    rx_clk = 0;
    jtag_tck = 0;
    #(ENABLE_TIME - PERIOD / 2);
    cycle++;
  endtask

  task automatic record_pins(inout string levels [$]);
    levels.push_back($sformatf("test_mode %b", test_mode));
    levels.push_back($sformatf("rst_n %b", rst_n));
    levels.push_back($sformatf("spi_cs_n %b", spi_cs_n));
    levels.push_back($sformatf("spi_sclk %b", spi_sclk));
    levels.push_back($sformatf("jtag_tms %b", jtag_tms));
    levels.push_back($sformatf("jtag_tdi %b", jtag_tdi));
    levels.push_back($sformatf("rx_i %b", rx_i));
    levels.push_back($sformatf("rx_q %b", rx_q));
  endtask

  function automatic void observe(input int c, input logic level);
    byte want;
    want = expected[c][$];
    if (want == 0 || want == 1) begin
      compared[c]++;
      if (level !== want[0]) begin
        mismatches[c]++;
        if (mismatches[c] <= 3)
          fail($sformatf("chain %0d, cycle %0d: scan-out %b, expected %0d", c, cycle, level, want));
      end
    end else if (want == 3) begin
      // the unload of the capture, bit by bit from the end of the chain
      unload_bits[c]++;
      if ($isunknown(level))
        unload_unknown[c]++;
      if (shifted[c][$] > 1 || level === shifted[c][$][0])
        unload_as_shifted[c]++;
      void'(shifted[c].pop_back());
      shifted[c].push_front(2);
    end
  endfunction

  // The length at which the chain's output repeats its input over at least TAIL bits of the load
  function automatic int measured_length(input int c);
    for (int delay = 1; delay + TAIL <= entered[c].size(); delay++) begin
      bit fits;
      fits = 1;
      for (int t = delay; t < entered[c].size() && fits; t++)
        if (entered[c][t - delay] <= 1 && seen[c][t] !== entered[c][t - delay][0])
          fits = 0;
      if (fits)
        return delay;
    end
    return -1;
  endfunction

  // The record that scripts/scan_capture.py checks the unload against. Its load gives, for each
  // cycle, the level that the first flop of the chain took: a rising-edge flop takes the bit applied
  // in the cycle before, a falling-edge flop the bit of its own cycle. The pins of the last load edge
  // give the retime flops' level at the capture.
  task automatic write_record();
    string file_name;
    int file;
    if (!$value$plusargs("record=%s", file_name)) begin
      fail("no capture record file (+record=FILE)");
      return;
    end
    file = $fopen(file_name, "w");
    if (file == 0) begin
      fail({"cannot write ", file_name});
      return;
    end
    for (int c = 0; c < CHAINS; c++) begin
      $fwrite(file, "load %0d ", c);
      for (int i = 0; i < applied[c].size(); i++)
        $fwrite(file, "%s", level_text(falls_first[c] ? applied[c][i] : entered[c][i]));
      $fwrite(file, "\n");
    end
    foreach (last_pins[i])
      $fdisplay(file, "last %s", last_pins[i]);
    foreach (capture_pins[i])
      $fdisplay(file, "pin %s", capture_pins[i]);
    $fdisplay(file, "pull spi_sdio 1");
    $fdisplay(file, "pull jtag_tdo 1");
    for (int c = 0; c < CHAINS; c++) begin
      $fwrite(file, "unload %0d ", c);
      for (int i = 0; i < unloaded[c].size(); i++)
        $fwrite(file, "%b", unloaded[c][i]);
      $fwrite(file, "\n");
    end
    $fclose(file);
  endtask

  function automatic string level_text(input byte level);
    return level == 0 ? "0" : level == 1 ? "1" : "x";
  endfunction

  initial begin
    int longest;
    $timeformat(-9, 3, " ns", 14);
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    read_lengths();
    if (errors > 0) begin
      $display("SCAN FLUSH FAIL");
      $finish;
    end
    longest = 0;
    foreach (lengths[c]) begin
      longest = lengths[c] > longest ? lengths[c] : longest;
      for (int i = 0; i < lengths[c]; i++)
        expected[c].push_back(2);
      pending[c] = 2;
    end
    scan_in = 0;
    read_zeros(longest + TAIL);

    // Reset in test mode, then a load, a capture and an unload that loads again. spi_cs_n falls ahead
    // of the last load edge, which still shifts and leaves the retime flops low for the capture.
    rst_n = 0;
    repeat (2)
      test_cycle(1, 0, 1);
    rst_n = 1;
    recording = 1;
    to_capture = longest + TAIL;
    repeat (longest + TAIL - 1)
      test_cycle(1, 0, 1);
    capture_scan_in = $urandom;
    capture_levels = $urandom;
    test_cycle(1, 1, 0);
    recording = 0;
    check_zeros();
    test_cycle(0, 1, 0);
    unloading = 1;
    repeat (longest + TAIL)
      test_cycle(1, 0, 1);
    unloading = 0;
    write_record();

    foreach (lengths[c]) begin
      $display("chain %0d: length %0d, %0d bits compared, %0d wrong; capture: %0d bits, %0d unknown, %0d as if shifted",
               c, lengths[c], compared[c], mismatches[c], unload_bits[c], unload_unknown[c], unload_as_shifted[c]);
      if (mismatches[c] > 0 && measured_length(c) > 0)
        $display("chain %0d: the load comes out after %0d cycles", c, measured_length(c));
      else if (mismatches[c] > 0)
        $display("chain %0d: the load does not come out whole", c);
      // A falling-edge flop at the scan-in takes the first load bit half a cycle late, so that
      // chain compares one bit fewer when it is also the longest.
      if (compared[c] < 2 * TAIL - falls_first[c])
        fail($sformatf("chain %0d: only %0d bits compared", c, compared[c]));
      if (unload_bits[c] != lengths[c] + falls_first[c])
        fail($sformatf("chain %0d: %0d captured bits unloaded, expected %0d", c, unload_bits[c],
                       lengths[c] + falls_first[c]));
      if (unload_unknown[c] > 0)
        fail($sformatf("chain %0d: %0d captured bits unknown", c, unload_unknown[c]));
      if (unload_as_shifted[c] == unload_bits[c])
        fail($sformatf("chain %0d: the capture cycle shifted instead of capturing", c));
    end
    $display("scan enable: %0d rising and %0d falling shift edges and %0d capture edges checked on %0d scan flops and %0d clock gates, %0d shift edges with spi_cs_n low; %0d failures",
             rising_shifts, falling_shifts, captures, pins.FLOPS, pins.GATES, low_shifts, enable_failures);
    $display("%t %0d cycles, %0d errors", $realtime, cycle, errors);
    if (errors == 0)
      $display("SCAN FLUSH PASS");
    else
      $display("SCAN FLUSH FAIL");
    $finish;
  end

  initial begin
    #(PERIOD * (2 * MAX_LENGTH + 200));
    fail("watchdog: the run did not end");
    $display("SCAN FLUSH FAIL");
    $finish;
  end

endmodule
