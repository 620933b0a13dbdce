// Unit bench of the SPI slave and the register file, driven by an SPI master model
module tb_spi_csr;

  localparam real CLK_HALF = 3.636;
  localparam real SCLK_HALF = 50.0;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        spi_sclk = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        master_oe = 1'b0;
  logic        master_out = 1'b0;
  wire         spi_sdio;
  logic        spi_sdio_out;
  logic        spi_sdio_oe;
  logic        reg_we;
  logic        reg_re;
  logic [6:0]  reg_addr;
  logic [15:0] reg_wdata;
  logic [15:0] reg_rdata;
  logic        mode512;
  logic        adapt_en;
  logic        slip_en;
  logic [15:0] sync_threshold;
  logic        soft_reset;
  logic        sym_count_inc = 1'b0;
  logic        step_count_inc = 1'b0;
  logic        slip_count_inc = 1'b0;
  logic        sync_bad = 1'b0;
  logic        bist_active = 1'b0;

  int errors = 0;

  always #(CLK_HALF) clk = ~clk;

  assign spi_sdio = master_oe ? master_out : 1'bz;
  assign spi_sdio = spi_sdio_oe ? spi_sdio_out : 1'bz;

  spi_slave u_spi_slave (
    .clk          (clk),
    .rst_n        (rst_n),
    .spi_sclk     (spi_sclk),
    .spi_cs_n     (spi_cs_n),
    .spi_sdio_in  (spi_sdio),
    .spi_sdio_out (spi_sdio_out),
    .spi_sdio_oe  (spi_sdio_oe),
    .reg_we       (reg_we),
    .reg_re       (reg_re),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata)
  );

  csr u_csr (
    .clk            (clk),
    .rst_n          (rst_n),
    .reg_we         (reg_we),
    .reg_re         (reg_re),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .mode512        (mode512),
    .adapt_en       (adapt_en),
    .slip_en        (slip_en),
    .sync_threshold (sync_threshold),
    .soft_reset     (soft_reset),
    .sym_count_inc  (sym_count_inc),
    .step_count_inc (step_count_inc),
    .slip_count_inc (slip_count_inc),
    .sync_bad       (sync_bad),
    .bist_active    (bist_active)
  );

  // Bus checks
  always @(spi_sdio_oe or master_oe) begin
    if (spi_sdio_oe && master_oe) begin
      $error("both sides drive spi_sdio at %0t", $time);
      errors++;
    end
  end

  always @(posedge spi_sdio_oe) begin
    if (spi_cs_n) begin
      $error("slave drives with spi_cs_n high at %0t", $time);
      errors++;
    end
  end

  // Read data leaves from the value at the strobe
  logic [15:0] strobe_value;

  always @(posedge clk) begin
    if (reg_re) begin
      strobe_value <= reg_rdata;
    end
  end

  task automatic check(input string what, input logic [79:0] seen, input logic [79:0] expected);
    if (seen !== expected) begin
      $error("%s: %h, expected %h", what, seen, expected);
      errors++;
    end
  endtask

  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  // One frame of up to 24 rising edges; a read returns the bits after edge 8
  task automatic frame(input logic read, input logic [6:0] address, input logic [15:0] data, input int edges, output logic [15:0] result);
    logic [23:0] bits;
    int driven_from;
    bits = {read, address, data};
    result = '0;
    driven_from = -1;
    #($urandom_range(7000, 0) * 0.001);
    spi_cs_n = 1'b0;
    master_oe = 1'b1;
    for (int i = 0; i < edges; i++) begin
      master_out = bits[23 - i];
      if (read && i >= 8) begin
        master_oe = 1'b0;
      end
      #(SCLK_HALF);
      spi_sclk = 1'b1;
      if (read && i >= 8) begin
        result[23 - i] = spi_sdio;
        if (spi_sdio_oe !== 1'b1) begin
          $error("slave not driving at rising edge %0d", i + 1);
          errors++;
        end
      end else if (spi_sdio_oe !== 1'b0) begin
        $error("slave drives at rising edge %0d", i + 1);
        errors++;
      end
      #(SCLK_HALF);
      spi_sclk = 1'b0;
    end
    master_oe = 1'b0;
    #(SCLK_HALF);
    spi_cs_n = 1'b1;
    #(100.0 + SCLK_HALF);
    if (spi_sdio_oe !== 1'b0) begin
      $error("slave still drives 100 ns after spi_cs_n rose");
      errors++;
    end
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [15:0] data);
    logic [15:0] unused;
    frame(1'b0, address, data, 24, unused);
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [15:0] data);
    frame(1'b1, address, 16'h0000, 24, data);
  endtask

  task automatic read_check(input logic [6:0] address, input logic [15:0] expected);
    logic [15:0] data;
    spi_read(address, data);
    check($sformatf("register %h", address), data, expected);
  endtask

  // Soft reset length in clk cycles
  int soft_cycles = 0;

  always @(posedge clk) begin
    if (soft_reset) begin
      soft_cycles++;
    end
  end

  // Reset values and access of every address
  function automatic logic [15:0] reset_value(input int address);
    case (address)
      'h00: return 16'h4F59;
      'h01: return 16'h0004;
      'h04: return 16'h0030;
      default: return 16'h0000;
    endcase
  endfunction

  task automatic pulse(ref logic signal, input int n);
    @(posedge clk);
    #1;
    signal = 1'b1;
    repeat (n) @(posedge clk);
    #1;
    signal = 1'b0;
  endtask

  // A register write straight into csr, sampled at exactly one edge
  logic [6:0]  direct_address;
  logic [15:0] direct_data;

  task automatic direct_write(input logic [6:0] address, input logic [15:0] data);
    @(posedge clk);
    #1;
    direct_address = address;
    direct_data = data;
    force u_csr.reg_we = 1'b1;
    force u_csr.reg_addr = direct_address;
    force u_csr.reg_wdata = direct_data;
    @(posedge clk);
    #1;
    release u_csr.reg_we;
    release u_csr.reg_addr;
    release u_csr.reg_wdata;
  endtask

  initial begin
    logic [15:0] data;

    #1;
    rst_n = 1'b0;
    #30;
    rst_n = 1'b1;
    wait_cycles(10);

    // Reset values, and writes that unlisted and read-only addresses ignore
    for (int a = 0; a < 128; a++) begin
      read_check(a, reset_value(a));
    end
    for (int a = 0; a < 128; a++) begin
      if (a != 'h01 && a != 'h02 && a != 'h04 && a != 'h0E) begin
        spi_write(a, 16'hFFFF);
      end
    end
    for (int a = 0; a < 128; a++) begin
      read_check(a, reset_value(a));
    end
    check("outputs after reset", {mode512, adapt_en, slip_en, sync_threshold, soft_reset}, {3'b001, 16'h0030, 1'b0});

    // CTRL and SYNC_THRESHOLD
    spi_write('h01, 16'hFFFF);
    read_check('h01, 16'h0007);
    check("CTRL outputs", {mode512, adapt_en, slip_en}, 3'b111);
    spi_write('h01, 16'h0002);
    read_check('h01, 16'h0002);
    check("CTRL outputs", {mode512, adapt_en, slip_en}, 3'b010);
    spi_write('h04, 16'hA5C3);
    read_check('h04, 16'hA5C3);
    check("SYNC_THRESHOLD output", sync_threshold, 16'hA5C3);

    // Short frames do nothing
    for (int n = 1; n < 24; n++) begin
      frame(1'b0, 'h04, 16'h1234, n, data);
    end
    read_check('h04, 16'hA5C3);
    for (int n = 1; n < 24; n++) begin
      frame(1'b1, 'h08, 16'h0000, n, data);
    end

    // Soft reset: 16 cycles, restarted by a new write, nothing on a 0
    soft_cycles = 0;
    spi_write('h02, 16'h0000);
    wait_cycles(40);
    check("soft reset on a 0", soft_cycles, 0);
    spi_write('h02, 16'h0001);
    wait_cycles(40);
    check("soft reset length", soft_cycles, 16);
    direct_write('h02, 16'h0001);
    wait_cycles(10);
    direct_write('h02, 16'h0001);
    soft_cycles = 0;
    wait_cycles(40);
    check("soft reset restarted", soft_cycles, 16);

    // STATUS
    sync_bad = 1'b1;
    wait_cycles(3);
    read_check('h03, 16'h0001);
    bist_active = 1'b1;
    wait_cycles(3);
    read_check('h03, 16'h0002);
    bist_active = 1'b0;
    wait_cycles(3);
    read_check('h03, 16'h0001);
    fork
      spi_write('h02, 16'h0001);
      begin
        wait (soft_reset === 1'b1);
        force u_spi_slave.reg_addr = 7'h03;
        @(posedge clk);
        #1;
        check("STATUS during soft reset", reg_rdata, 16'h0004);
        release u_spi_slave.reg_addr;
      end
    join
    sync_bad = 1'b0;

    // Symbol counter across the half boundary, with the HI half latched on reading LO
    pulse(sym_count_inc, 32'h1FFFE);
    read_check('h08, 16'hFFFE);
    pulse(sym_count_inc, 5);
    read_check('h09, 16'h0001);
    read_check('h08, 16'h0003);
    read_check('h09, 16'h0002);

    // Step counter
    pulse(step_count_inc, 32'h10005);
    read_check('h0B, 16'h0000);
    read_check('h0A, 16'h0005);
    read_check('h0B, 16'h0001);

    // Slip counter saturates
    pulse(slip_count_inc, 32'h10003);
    read_check('h0C, 16'hFFFF);

    // A read during increments returns the value at the strobe
    fork
      pulse(sym_count_inc, 2000);
      begin
        spi_read('h08, data);
        check("read during increments", data, strobe_value);
      end
    join

    // COUNT_CLEAR wins over an increment in the same cycle
    fork
      pulse(sym_count_inc, 2000);
      pulse(step_count_inc, 2000);
      pulse(slip_count_inc, 2000);
      spi_write('h0E, 16'h0001);
      begin
        wait (reg_we === 1'b1);
        @(posedge clk);
        #1;
        check("symbol count after a clear", u_csr.symbol_count, 0);
        check("step count after a clear", u_csr.step_count, 0);
        check("slip count after a clear", u_csr.slip_count, 0);
        check("latched halves after a clear", {u_csr.symbol_count_high, u_csr.step_count_high}, 0);
      end
    join
    wait_cycles(5);
    spi_write('h0E, 16'h0000);
    spi_read('h0C, data);
    if (data == 16'h0000) begin
      $error("COUNT_CLEAR with bit 0 low cleared the slip count");
      errors++;
    end
    spi_write('h0E, 16'h0001);
    read_check('h0C, 16'h0000);
    read_check('h08, 16'h0000);
    read_check('h09, 16'h0000);
    read_check('h0A, 16'h0000);
    read_check('h0B, 16'h0000);

    // Soft reset and BIST clear the counters and keep the configuration
    pulse(sym_count_inc, 70000);
    pulse(step_count_inc, 9);
    pulse(slip_count_inc, 3);
    read_check('h08, 16'd4464);
    spi_write('h02, 16'h0001);
    read_check('h08, 16'h0000);
    read_check('h09, 16'h0000);
    read_check('h0A, 16'h0000);
    read_check('h0C, 16'h0000);
    read_check('h01, 16'h0002);
    read_check('h04, 16'hA5C3);
    pulse(step_count_inc, 9);
    bist_active = 1'b1;
    wait_cycles(2);
    bist_active = 1'b0;
    read_check('h0A, 16'h0000);
    read_check('h01, 16'h0002);
    read_check('h04, 16'hA5C3);

    // A frame under reset and one running when the reset ends are ignored
    fork
      spi_write('h04, 16'h1111);
      begin
        #200;
        rst_n = 1'b0;
        #30;
        rst_n = 1'b1;
      end
    join
    read_check('h04, 16'h0030);
    rst_n = 1'b0;
    fork
      spi_write('h04, 16'h2222);
      begin
        #1000;
        rst_n = 1'b1;
      end
    join
    read_check('h04, 16'h0030);
    spi_write('h04, 16'h3333);
    read_check('h04, 16'h3333);

    if (errors == 0) begin
      $display("PASS tb_spi_csr");
    end else begin
      $error("FAIL tb_spi_csr, %0d errors", errors);
    end
    $finish;
  end

endmodule
