// The memory BIST sequence of the test procedure, as the tester applies and strobes it
module bist_sequence_tb;

  localparam real CLK_PERIOD = 7.272;
  localparam real TCK_PERIOD = 100.0;

  // Steps 1 to 11 of the sequence, one character a jtag_tck cycle. The wait of step 6 is
  // inserted between steps 5 and 7.
  localparam int WAIT = 400;
  localparam string TMS_HEAD = {"11111", "0", "1100000110", "100110", "1100000110"};
  localparam string TDI_HEAD = {"00000", "0", "0000000100", "000100", "0000100100"};
  localparam string TDO_HEAD = {"-----", "-", "----1010--", "---0--", "----1010--"};
  localparam string TMS_TAIL = {"100000000000110", "1100000110", "100110", "1100000110", "100000000000110"};
  localparam string TDI_TAIL = {"000000000000000", "0000000100", "000000", "0000100100", "000000000000000"};
  localparam string TDO_TAIL = {"---1000000000--", "----1010--", "---1--", "----1010--", "---0000000000--"};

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

  // Random memory contents, as the scan step leaves them
  bind SRAM_2P_behavioral_bm_bist sram_preset #(
    .WIDTH (P_DATA_WIDTH),
    .WORDS (P_ADDR_COUNT)
  ) u_bench_preset ();

  function automatic string repeated(input string text, input int count);
    string result = "";
    repeat (count) result = {result, text};
    return result;
  endfunction

  function automatic string level(input logic value);
    case (value)
      1'b0: return "0";
      1'b1: return "1";
      1'bz: return "z";
      default: return "x";
    endcase
  endfunction

  initial begin
    string tms;
    string tdi;
    string expected;
    string read;
    string status;
    int compared;
    int mismatched;
    int unknown;
    int site;
    int stuck;
    int seed;

    $timeformat(-9, 3, " ns", 14);
    tms = {TMS_HEAD, repeated("0", WAIT), TMS_TAIL};
    tdi = {TDI_HEAD, repeated("0", WAIT), TDI_TAIL};
    expected = {TDO_HEAD, repeated("-", WAIT), TDO_TAIL};
    if (tms.len() != 488 || tdi.len() != 488 || expected.len() != 488)
      $fatal(1, "sequence of %0d, %0d and %0d cycles, expected 488", tms.len(), tdi.len(), expected.len());
    site = 0;
    stuck = 0;
    void'($value$plusargs("site=%d", site));
    void'($value$plusargs("level=%d", stuck));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    $display("BIST SITE %0d LEVEL %0d", site, stuck);
    $display("BIST MEMORY SEED %0d", seed);

    fork
      forever #(CLK_PERIOD / 2) clk = ~clk;
    join_none

    // Reset with clk running
    #1;
    rst_n = 0;
    #200;
    rst_n = 1;
    #500;

    // Each cycle: tms and tdi 10 ns after the rising edge, the falling edge at 50 ns, the strobe
    // at 95 ns, and the next rising edge at 100 ns.
    read = "";
    status = "";
    compared = 0;
    mismatched = 0;
    unknown = 0;
    for (int cycle = 0; cycle < 488; cycle++) begin
      logic tdo;
      #10;
      jtag_tms = tms[cycle] == "1";
      jtag_tdi = tdi[cycle] == "1";
      #40;
      jtag_tck = 0;
      #45;
      tdo = jtag_tdo;
      read = {read, expected[cycle] == "-" ? "-" : level(tdo)};
      if (expected[cycle] != "-") begin
        compared++;
        if ($isunknown(tdo))
          unknown++;
        else if (level(tdo) != expected[cycle])
          mismatched++;
      end
      #5;
      jtag_tck = 1;
    end
    #50;
    jtag_tck = 0;

    $display("BIST TDO EXPECTED %s", expected);
    $display("BIST TDO READ %s", read);
    $display("BIST STATUS STEP 7 %s", read.substr(435, 444));
    $display("BIST RESULT compared %0d mismatched %0d unknown %0d at %t", compared, mismatched, unknown, $realtime);
    $finish;
  end

endmodule
