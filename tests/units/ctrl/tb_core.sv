// Chip-level bench of the control paths: SPI registers, TAP, memory BIST through the TAP, and the test-mode pin drivers
module tb_core;

  localparam real CLK_HALF = 3.636;
  localparam real RX_HALF = 5.0;
  localparam real TCK_HALF = 50.0;
  localparam real SCLK_HALF = 50.0;

  logic        clk = 1'b0;
  logic        rx_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        test_mode = 1'b0;
  logic [8:0]  rx_i = '0;
  logic [8:0]  rx_q = '0;
  wire         tx_clk;
  wire  [16:0] tx_data;
  logic        spi_sclk = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        master_oe = 1'b0;
  logic        master_out = 1'b0;
  wire         spi_sdio;
  logic        jtag_tck = 1'b0;
  logic        jtag_tms = 1'b1;
  logic        jtag_tdi = 1'b0;
  wire         jtag_tdo;

  int errors = 0;
  int cycle = 0;
  string fault_path = "";
  logic [8:0] fail_expected = '0;

  always #(CLK_HALF) clk = ~clk;
  always #(RX_HALF) rx_clk = ~rx_clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Symbols keep streaming in, BIST or not
  always @(posedge rx_clk) begin
    #4.6;
    rx_i <= $urandom;
    rx_q <= $urandom;
  end

  assign spi_sdio = master_oe ? master_out : 1'bz;

  oyonnax u_chip (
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

  task automatic check(input string what, input logic [31:0] seen, input logic [31:0] expected);
    if (seen !== expected) begin
      $error("%s: %h, expected %h", what, seen, expected);
      errors++;
    end
  endtask

  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  // SPI master
  task automatic spi_frame(input logic read, input logic [6:0] address, input logic [15:0] data, output logic [15:0] result);
    logic [23:0] bits;
    bits = {read, address, data};
    result = '0;
    spi_cs_n = 1'b0;
    master_oe = 1'b1;
    for (int i = 0; i < 24; i++) begin
      master_out = bits[23 - i];
      if (read && i >= 8) begin
        master_oe = 1'b0;
      end
      #(SCLK_HALF);
      spi_sclk = 1'b1;
      if (read && i >= 8) begin
        result[23 - i] = spi_sdio;
      end
      #(SCLK_HALF);
      spi_sclk = 1'b0;
    end
    master_oe = 1'b0;
    #(SCLK_HALF);
    spi_cs_n = 1'b1;
    #(150.0);
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [15:0] data);
    spi_frame(1'b1, address, 16'h0000, data);
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [15:0] data);
    logic [15:0] unused;
    spi_frame(1'b0, address, data, unused);
  endtask

  // TAP master
  task automatic tck_cycle(input logic m, input logic d = 1'b0);
    jtag_tms = m;
    jtag_tdi = d;
    #(TCK_HALF);
    jtag_tck = 1'b1;
    #(TCK_HALF);
    jtag_tck = 1'b0;
  endtask

  // From Run-Test/Idle through a shift and back. The falling edge in
  // Update is marked for the start-time check.
  // Functional memory writes, to show the datapath was busy around each run
  int functional_writes = 0;

  always @(posedge clk) begin
    if (u_chip.u_core.dec_a_men === 1'b1 && u_chip.u_core.dec_a_wen === 1'b1) begin
      functional_writes++;
    end
  end

  int update_cycle;
  int active_cycle;

  always @(posedge u_chip.u_core.bist_active) begin
    active_cycle = cycle;
  end

  task automatic jtag_shift(input logic ir, input int n, input logic [31:0] data, output logic [31:0] result);
    tck_cycle(1'b1);
    if (ir) begin
      tck_cycle(1'b1);
    end
    tck_cycle(1'b0);
    tck_cycle(1'b0);
    result = '0;
    for (int i = 0; i < n; i++) begin
      #1;
      result[i] = jtag_tdo;
      tck_cycle(i == n - 1, data[i]);
    end
    jtag_tms = 1'b1;
    #(TCK_HALF);
    jtag_tck = 1'b1;
    #(TCK_HALF);
    jtag_tck = 1'b0;
    update_cycle = cycle;
    tck_cycle(1'b0);
  endtask

  task automatic instruction(input logic [3:0] code);
    logic [31:0] captured;
    jtag_shift(1'b1, 4, {28'd0, code}, captured);
    check("IR capture", captured[3:0], 4'b0101);
  endtask

  // Start of the run: datapath held within four clk cycles of Update-DR
  task automatic start_bist();
    logic [31:0] unused;
    instruction(4'b1000);
    active_cycle = -1;
    jtag_shift(1'b0, 1, 32'd1, unused);
    if (active_cycle < 0 || active_cycle - update_cycle > 4) begin
      $error("BIST started %0d clk edges after Update-DR", active_cycle - update_cycle);
      errors++;
    end
    $display("BIST hold %0d clk edges after Update-DR", active_cycle - update_cycle);
  endtask

  // Poll BIST_STATUS until done, as the test procedure does
  task automatic wait_done(output logic [9:0] status, output int polls);
    logic [31:0] result;
    instruction(4'b1001);
    polls = 0;
    do begin
      jtag_shift(1'b0, 10, 32'd0, result);
      polls++;
    end while (result[0] !== 1'b1 && polls < 100);
    status = result[9:0];
  endtask

  task automatic stop_bist();
    logic [31:0] unused;
    instruction(4'b1000);
    jtag_shift(1'b0, 1, 32'd0, unused);
  endtask

  initial begin
    logic [15:0] data;
    logic [31:0] result;
    logic [9:0]  status;
    int polls;
    int start_cycle;

    void'($value$plusargs("fault_path=%s", fault_path));
    for (int k = 0; k < 9; k++) begin
      if (k == 0 && fault_path == "tb_core.u_chip.u_core.u_dec_ram.u_macro.u_model") begin
        fail_expected[0] = 1'b1;
      end
      if (k > 0 && fault_path == $sformatf("tb_core.u_chip.u_core.u_unc_ram_%0d.u_macro.u_model", k - 1)) begin
        fail_expected[k] = 1'b1;
      end
    end

    #1;
    rst_n = 1'b0;
    #40;
    rst_n = 1'b1;
    wait_cycles(20);
    repeat (5) tck_cycle(1'b1);
    tck_cycle(1'b0);

    // Pins idle after reset
    check("spi_sdio after reset", spi_sdio, 1'bz);
    check("jtag_tdo after reset", jtag_tdo, 1'bz);

    // Registers through the pads
    spi_read('h00, data);
    check("ID", data, 16'h4F59);
    spi_read('h01, data);
    check("CTRL", data, 16'h0004);
    spi_write('h04, 16'h1357);
    spi_read('h04, data);
    check("SYNC_THRESHOLD", data, 16'h1357);

    // Soft reset holds both datapath domains and clears the counters
    spi_read('h08, data);
    if (data == 16'h0000) begin
      $error("no symbols counted before the soft reset");
      errors++;
    end
    fork
      spi_write('h02, 16'h0001);
      begin
        int low_cycles;
        wait (u_chip.u_core.dp_rst_n === 1'b0);
        low_cycles = 0;
        while (u_chip.u_core.dp_rst_n !== 1'b1) begin
          @(posedge clk);
          low_cycles++;
        end
        $display("datapath reset low for %0d clk cycles after a soft reset", low_cycles);
        if (low_cycles < 16) begin
          $error("soft reset held the datapath for %0d cycles", low_cycles);
          errors++;
        end
      end
      begin
        wait (u_chip.u_core.rx_rst_n === 1'b0);
      end
    join
    spi_read('h01, data);
    check("CTRL kept by the soft reset", data, 16'h0004);
    spi_read('h04, data);
    check("SYNC_THRESHOLD kept by the soft reset", data, 16'h1357);

    // IDCODE
    jtag_shift(1'b0, 32, 32'd0, result);
    check("IDCODE", result, 32'h10A7C001);
    check("jtag_tdo between shifts", jtag_tdo, 1'bz);

    // A full BIST run with symbols streaming
    if (functional_writes == 0) begin
      $error("no functional memory writes before the run");
      errors++;
    end
    $display("%0d functional writes before the run", functional_writes);
    start_cycle = cycle;
    start_bist();
    spi_read('h03, data);
    check("STATUS during BIST", data & 16'h0002, 16'h0002);
    wait_done(status, polls);
    $display("BIST done after %0d clk cycles (%0d polls), status %b", cycle - start_cycle, polls, status);
    check("BIST_STATUS", status, {fail_expected, 1'b1});
    check("datapath held after done", u_chip.u_core.dp_rst_n, 1'b0);
    stop_bist();
    wait_cycles(10);
    spi_read('h03, data);
    check("STATUS after BIST", data & 16'h0002, 16'h0000);
    instruction(4'b1001);
    jtag_shift(1'b0, 10, 32'd0, result);
    check("BIST_STATUS after the run bit is cleared", result, 32'd0);

    // A TAP reset aborts a run
    start_bist();
    #($urandom_range(30000, 1000));
    repeat (5) tck_cycle(1'b1);
    tck_cycle(1'b0);
    wait_cycles(40);
    check("hold after a TAP reset", u_chip.u_core.bist_active, 1'b0);
    instruction(4'b1001);
    jtag_shift(1'b0, 10, 32'd0, result);
    check("BIST_STATUS after an abort", result, 32'd0);

    // And a later run still passes
    start_bist();
    wait_done(status, polls);
    check("BIST_STATUS after an abort and rerun", status, {fail_expected, 1'b1});
    stop_bist();

    // Test mode: neither pin drives, whatever the logic holds
    test_mode = 1'b1;
    force u_chip.u_core.u_spi_slave.spi_sdio_oe = 1'b1;
    force u_chip.u_core.u_jtag_tap.tdo_oe = 1'b1;
    #100;
    check("spi_sdio in test mode", spi_sdio, 1'bz);
    check("jtag_tdo in test mode", jtag_tdo, 1'bz);
    release u_chip.u_core.u_spi_slave.spi_sdio_oe;
    release u_chip.u_core.u_jtag_tap.tdo_oe;
    test_mode = 1'b0;

    if (errors == 0) begin
      $display("PASS tb_core");
    end else begin
      $error("FAIL tb_core, %0d errors", errors);
    end
    $finish;
  end

endmodule
