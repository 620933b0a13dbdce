STIL 1.0;
Header {
  Title "The rx_clk and tck windows, a hand-written case for the expander";
}
Signals {
  "clk" In;
  "jtag_tck" In;
  "rx_clk" In;
  "rst_n" In;
  "test_mode" In;
  "spi_cs_n" In;
  "jtag_tdi" In;
  "jtag_tms" In;
  "rx_i[0]" In;
  "rx_i[1]" In;
  "rx_i[2]" In;
  "rx_i[3]" In;
  "rx_i[4]" In;
  "rx_i[5]" In;
  "rx_i[6]" In;
  "rx_i[7]" In;
  "rx_i[8]" In;
  "rx_q[0]" In;
  "rx_q[1]" In;
  "rx_q[2]" In;
  "rx_q[3]" In;
  "rx_q[4]" In;
  "rx_q[5]" In;
  "rx_q[6]" In;
  "rx_q[7]" In;
  "rx_q[8]" In;
  "spi_sclk" In;
  "spi_sdio" InOut;
  "jtag_tdo" Out;
  "tx_clk" Out;
  "tx_data[0]" Out;
  "tx_data[1]" Out;
  "tx_data[2]" Out;
  "tx_data[3]" Out;
  "tx_data[4]" Out;
  "tx_data[5]" Out;
  "tx_data[6]" Out;
  "tx_data[7]" Out;
  "tx_data[8]" Out;
  "tx_data[9]" Out;
  "tx_data[10]" Out;
  "tx_data[11]" Out;
  "tx_data[12]" Out;
  "tx_data[13]" Out;
  "tx_data[14]" Out;
  "tx_data[15]" Out;
  "tx_data[16]" Out;
}
SignalGroups {
  "clocks" = '"clk" + "jtag_tck" + "rx_clk"';
  "_data" = '"jtag_tdi" + "jtag_tms" + "rx_i[0]" + "rx_i[1]" + "rx_i[2]" + "rx_i[3]" + "rx_i[4]" + "rx_i[5]" + "rx_i[6]" + "rx_i[7]" + "rx_i[8]" + "rx_q[0]" + "rx_q[1]" + "rx_q[2]" + "rx_q[3]" + "rx_q[4]" + "rx_q[5]" + "rx_q[6]" + "rx_q[7]" + "rx_q[8]" + "spi_sclk" + "spi_sdio"';
  "_po" = '"jtag_tdo" + "tx_clk" + "tx_data[0]" + "tx_data[1]" + "tx_data[2]" + "tx_data[3]" + "tx_data[4]" + "tx_data[5]" + "tx_data[6]" + "tx_data[7]" + "tx_data[8]" + "tx_data[9]" + "tx_data[10]" + "tx_data[11]" + "tx_data[12]" + "tx_data[13]" + "tx_data[14]" + "tx_data[15]" + "tx_data[16]"';
  "_so" = '"tx_data[0]" + "tx_data[1]" + "tx_data[2]" + "tx_data[3]" + "tx_data[4]" + "tx_data[5]" + "tx_data[6]" + "tx_data[7]"';
  "_xo" = '"jtag_tdo" + "tx_clk" + "tx_data[8]" + "tx_data[9]" + "tx_data[10]" + "tx_data[11]" + "tx_data[12]" + "tx_data[13]" + "tx_data[14]" + "tx_data[15]" + "tx_data[16]"';
}
Timing {
  WaveformTable "tester" {
    Period '40ns';
    Waveforms {
      "clocks" { 01P { '0ns' D/U/U; '20ns' D/U/D; } }
      "spi_cs_n" { 01 { '25ns' D/U; } }
      "rst_n" { 01 { '5ns' D/U; } }
      "test_mode" { 01 { '5ns' D/U; } }
      "_data" { 01 { '5ns' D/U; } }
      "_po" { LHX { '0ns' X; '30ns' L/H/X; } }
    }
  }
  WaveformTable "atspeed" {
    Period '40ns';
    Waveforms {
      "clk" { 0 { '0ns' D; } T { '0ns' D; '10ns' U; '13.636ns' D; '17.272ns' U; '20.908ns' D; } }
      "jtag_tck" { 0 { '0ns' D; } }
      "rx_clk" { 0 { '0ns' D; } }
      "spi_cs_n" { 01 { '25ns' D/U; } }
      "rst_n" { 01 { '5ns' D/U; } }
      "test_mode" { 01 { '5ns' D/U; } }
      "_data" { 01 { '5ns' D/U; } }
      "_po" { X { '0ns' X; } }
    }
  }
  WaveformTable "atspeed_rx" {
    Period '40ns';
    Waveforms {
      "rx_clk" { 0 { '0ns' D; } T { '0ns' D; '10ns' U; '15ns' D; '20ns' U; '25ns' D; } }
      "clk" { 0 { '0ns' D; } }
      "jtag_tck" { 0 { '0ns' D; } }
      "spi_cs_n" { 01 { '25ns' D/U; } }
      "rst_n" { 01 { '5ns' D/U; } }
      "test_mode" { 01 { '5ns' D/U; } }
      "_data" { 01 { '5ns' D/U; } }
      "_po" { X { '0ns' X; } }
    }
  }
}
ScanStructures {
  ScanChain "chain0" {
    ScanLength 3;
    ScanIn "rx_i[0]";
    ScanOut "tx_data[0]";
    ScanCells "cell_0_0" "cell_0_1" "cell_0_2";
  }
  ScanChain "chain1" {
    ScanLength 3;
    ScanIn "rx_i[1]";
    ScanOut "tx_data[1]";
    ScanCells "cell_1_0" "cell_1_1" "cell_1_2";
  }
  ScanChain "chain2" {
    ScanLength 3;
    ScanIn "rx_i[2]";
    ScanOut "tx_data[2]";
    ScanCells "cell_2_0" "cell_2_1" "cell_2_2";
  }
  ScanChain "chain3" {
    ScanLength 3;
    ScanIn "rx_i[3]";
    ScanOut "tx_data[3]";
    ScanCells "cell_3_0" "cell_3_1" "cell_3_2";
  }
  ScanChain "chain4" {
    ScanLength 3;
    ScanIn "rx_q[0]";
    ScanOut "tx_data[4]";
    ScanCells "cell_4_0" "cell_4_1" "cell_4_2";
  }
  ScanChain "chain5" {
    ScanLength 3;
    ScanIn "rx_q[1]";
    ScanOut "tx_data[5]";
    ScanCells "cell_5_0" "cell_5_1" "cell_5_2";
  }
  ScanChain "chain6" {
    ScanLength 3;
    ScanIn "rx_q[2]";
    ScanOut "tx_data[6]";
    ScanCells "cell_6_0" "cell_6_1" "cell_6_2";
  }
  ScanChain "chain7" {
    ScanLength 3;
    ScanIn "rx_q[3]";
    ScanOut "tx_data[7]";
    ScanCells "cell_7_0" "cell_7_1" "cell_7_2";
  }
}
PatternBurst "scan_burst" { PatList { "scan"; } }
PatternExec { PatternBurst "scan_burst"; }
Procedures {
  "test_setup" {
    W "tester";
    V { "clocks"=000; "test_mode"=1; "spi_cs_n"=1; "rst_n"=1; "_data"=0000000000000000000000; "_po"=XXXXXXXXXXXXXXXXXXX; }
    V { "rst_n"=0; }
    V { "rst_n"=1; }
  }
  "load_unload" {
    W "tester";
    C { "clocks"=000; "test_mode"=1; "rst_n"=1; "spi_cs_n"=1; "_data"=0000000000000000000000; "_po"=XXXXXXXXXXXXXXXXXXX; }
    Shift { V { "rx_i[0]"=#; "rx_i[1]"=#; "rx_i[2]"=#; "rx_i[3]"=#; "rx_q[0]"=#; "rx_q[1]"=#; "rx_q[2]"=#; "rx_q[3]"=#; "tx_data[0]"=#; "tx_data[1]"=#; "tx_data[2]"=#; "tx_data[3]"=#; "tx_data[4]"=#; "tx_data[5]"=#; "tx_data[6]"=#; "tx_data[7]"=#; "spi_cs_n"=#; "clocks"=PPP; } }
  }
  "capture" {
    W "tester";
    V { "clocks"=000; "_data"=#; "spi_cs_n"=0; "_po"=#; }
    V { "clocks"=PPP; "spi_cs_n"=1; "_xo"=XXXXXXXXXXX; "_so"=#; }
  }
  "launch_capture" {
    W "tester";
    V { "clocks"=000; "spi_cs_n"=0; "_po"=XXXXXXXXXXXXXXXXXXX; }
    V { }
    W "atspeed";
    V { "clk"=T; "rx_clk"=0; "jtag_tck"=0; }
    W "tester";
    V { "clocks"=000; "spi_cs_n"=1; "_xo"=XXXXXXXXXXX; "_so"=#; }
  }
  "launch_shift" {
    W "tester";
    V { "clocks"=000; "spi_cs_n"=0; "_po"=XXXXXXXXXXXXXXXXXXX; }
    V { }
    W "atspeed";
    V { "clk"=T; "rx_clk"=0; "jtag_tck"=0; }
    W "tester";
    V { "clocks"=000; "spi_cs_n"=1; "_xo"=XXXXXXXXXXX; "_so"=#; }
  }
  "launch_capture_rx" {
    W "tester";
    V { "clocks"=000; "spi_cs_n"=0; "_po"=XXXXXXXXXXXXXXXXXXX; }
    V { }
    W "atspeed_rx";
    V { "rx_clk"=T; "clk"=0; "jtag_tck"=0; }
    W "tester";
    V { "clocks"=000; "spi_cs_n"=1; "_xo"=XXXXXXXXXXX; "_so"=#; }
  }
  "launch_capture_tck" {
    W "tester";
    V { "clocks"=000; "spi_cs_n"=0; "_po"=XXXXXXXXXXXXXXXXXXX; }
    V { }
    V { "clocks"=0P0; }
    V { "clocks"=0P0; }
    V { "clocks"=000; "spi_cs_n"=1; "_xo"=XXXXXXXXXXX; "_so"=#; }
  }
  "test_end" {
    W "tester";
    V { "clocks"=000; "rst_n"=0; "_po"=XXXXXXXXXXXXXXXXXXX; }
    V { "test_mode"=0; }
    V { "rst_n"=1; }
  }
}
Pattern "scan" {
  W "tester";
  Call "test_setup";
  "chain_test": Call "load_unload" {
    "rx_i[0]"=0011;
    "rx_i[1]"=0011;
    "rx_i[2]"=0011;
    "rx_i[3]"=0011;
    "rx_q[0]"=0011;
    "rx_q[1]"=0011;
    "rx_q[2]"=0011;
    "rx_q[3]"=0011;
    "tx_data[0]"=XXXX;
    "tx_data[1]"=XXXX;
    "tx_data[2]"=XXXX;
    "tx_data[3]"=XXXX;
    "tx_data[4]"=XXXX;
    "tx_data[5]"=XXXX;
    "tx_data[6]"=XXXX;
    "tx_data[7]"=XXXX;
    "spi_cs_n"=1111;
  }
  "pattern_0": Call "load_unload" {
    "rx_i[0]"=0110;
    "rx_i[1]"=0110;
    "rx_i[2]"=0110;
    "rx_i[3]"=0110;
    "rx_q[0]"=0110;
    "rx_q[1]"=0110;
    "rx_q[2]"=0110;
    "rx_q[3]"=0110;
    "tx_data[0]"=XLLH;
    "tx_data[1]"=XLLH;
    "tx_data[2]"=XLLH;
    "tx_data[3]"=XLLH;
    "tx_data[4]"=XLLH;
    "tx_data[5]"=XLLH;
    "tx_data[6]"=XLLH;
    "tx_data[7]"=XLLH;
    "spi_cs_n"=1100;
  }
  Call "capture" { "_data"=0101010101010101010101; "_po"=XLHLHLHLHLHLHLHLHLH; "_so"=HLHLHLHL; }
  "pattern_1": Call "load_unload" {
    "rx_i[0]"=1010;
    "rx_i[1]"=1010;
    "rx_i[2]"=1010;
    "rx_i[3]"=1010;
    "rx_q[0]"=1010;
    "rx_q[1]"=1010;
    "rx_q[2]"=1010;
    "rx_q[3]"=1010;
    "tx_data[0]"=XLHH;
    "tx_data[1]"=XLHH;
    "tx_data[2]"=XLHH;
    "tx_data[3]"=XLHH;
    "tx_data[4]"=XLHH;
    "tx_data[5]"=XLHH;
    "tx_data[6]"=XLHH;
    "tx_data[7]"=XLHH;
    "spi_cs_n"=1100;
  }
  Call "launch_capture_rx" { "_so"=LLHHLLHH; }
  "pattern_2": Call "load_unload" {
    "rx_i[0]"=1100;
    "rx_i[1]"=1100;
    "rx_i[2]"=1100;
    "rx_i[3]"=1100;
    "rx_q[0]"=1100;
    "rx_q[1]"=1100;
    "rx_q[2]"=1100;
    "rx_q[3]"=1100;
    "tx_data[0]"=XHLL;
    "tx_data[1]"=XHLL;
    "tx_data[2]"=XHLL;
    "tx_data[3]"=XHLL;
    "tx_data[4]"=XHLL;
    "tx_data[5]"=XHLL;
    "tx_data[6]"=XHLL;
    "tx_data[7]"=XHLL;
    "spi_cs_n"=1100;
  }
  Call "launch_capture_tck" { "_so"=HHLLHHLL; }
  "unload": Call "load_unload" {
    "rx_i[0]"=0000;
    "rx_i[1]"=0000;
    "rx_i[2]"=0000;
    "rx_i[3]"=0000;
    "rx_q[0]"=0000;
    "rx_q[1]"=0000;
    "rx_q[2]"=0000;
    "rx_q[3]"=0000;
    "tx_data[0]"=XHHL;
    "tx_data[1]"=XHHL;
    "tx_data[2]"=XHHL;
    "tx_data[3]"=XHHL;
    "tx_data[4]"=XHHL;
    "tx_data[5]"=XHHL;
    "tx_data[6]"=XHHL;
    "tx_data[7]"=XHHL;
    "spi_cs_n"=1111;
  }
  Call "test_end";
}
