// Oyonnax-TCM chip: the pad ring around oyonnax_core
module oyonnax #(
  parameter int N_TAPS = 4
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_mode,

  input  wire        rx_clk,
  input  wire [8:0]  rx_i,
  input  wire [8:0]  rx_q,

  output wire        tx_clk,
  output wire [16:0] tx_data,

  input  wire        spi_sclk,
  input  wire        spi_cs_n,
  inout  wire        spi_sdio,

  input  wire        jtag_tck,
  input  wire        jtag_tms,
  input  wire        jtag_tdi,
  output wire        jtag_tdo
);

  wire        core_clk;
  wire        core_rst_n;
  wire        core_test_mode;
  wire        core_rx_clk;
  wire [8:0]  core_rx_i;
  wire [8:0]  core_rx_q;
  wire        core_tx_clk;
  wire [16:0] core_tx_data;
  wire        core_spi_sclk;
  wire        core_spi_cs_n;
  wire        core_spi_sdio_in;
  wire        core_spi_sdio_out;
  wire        core_spi_sdio_oe;
  wire        core_jtag_tck;
  wire        core_jtag_tms;
  wire        core_jtag_tdi;
  wire        core_jtag_tdo;
  wire        core_jtag_tdo_oe;

  oyonnax_core #(
    .N_TAPS (N_TAPS)
  ) u_core (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .test_mode    (core_test_mode),
    .rx_clk       (core_rx_clk),
    .rx_i         (core_rx_i),
    .rx_q         (core_rx_q),
    .tx_clk       (core_tx_clk),
    .tx_data      (core_tx_data),
    .spi_sclk     (core_spi_sclk),
    .spi_cs_n     (core_spi_cs_n),
    .spi_sdio_in  (core_spi_sdio_in),
    .spi_sdio_out (core_spi_sdio_out),
    .spi_sdio_oe  (core_spi_sdio_oe),
    .jtag_tck     (core_jtag_tck),
    .jtag_tms     (core_jtag_tms),
    .jtag_tdi     (core_jtag_tdi),
    .jtag_tdo     (core_jtag_tdo),
    .jtag_tdo_oe  (core_jtag_tdo_oe)
  );

  // North
  sg13g2_IOPadIn u_pad_clk (.pad(clk), .p2c(core_clk));

  // West
  sg13g2_IOPadIn u_pad_rx_clk (.pad(rx_clk), .p2c(core_rx_clk));
  sg13g2_IOPadIn u_pad_rx_i_0 (.pad(rx_i[0]), .p2c(core_rx_i[0]));
  sg13g2_IOPadIn u_pad_rx_i_1 (.pad(rx_i[1]), .p2c(core_rx_i[1]));
  sg13g2_IOPadIn u_pad_rx_i_2 (.pad(rx_i[2]), .p2c(core_rx_i[2]));
  sg13g2_IOPadIn u_pad_rx_i_3 (.pad(rx_i[3]), .p2c(core_rx_i[3]));
  sg13g2_IOPadIn u_pad_rx_i_4 (.pad(rx_i[4]), .p2c(core_rx_i[4]));
  sg13g2_IOPadIn u_pad_rx_i_5 (.pad(rx_i[5]), .p2c(core_rx_i[5]));
  sg13g2_IOPadIn u_pad_rx_i_6 (.pad(rx_i[6]), .p2c(core_rx_i[6]));
  sg13g2_IOPadIn u_pad_rx_i_7 (.pad(rx_i[7]), .p2c(core_rx_i[7]));
  sg13g2_IOPadIn u_pad_rx_i_8 (.pad(rx_i[8]), .p2c(core_rx_i[8]));
  sg13g2_IOPadIn u_pad_rx_q_0 (.pad(rx_q[0]), .p2c(core_rx_q[0]));
  sg13g2_IOPadIn u_pad_rx_q_1 (.pad(rx_q[1]), .p2c(core_rx_q[1]));
  sg13g2_IOPadIn u_pad_rx_q_2 (.pad(rx_q[2]), .p2c(core_rx_q[2]));
  sg13g2_IOPadIn u_pad_rx_q_3 (.pad(rx_q[3]), .p2c(core_rx_q[3]));
  sg13g2_IOPadIn u_pad_rx_q_4 (.pad(rx_q[4]), .p2c(core_rx_q[4]));
  sg13g2_IOPadIn u_pad_rx_q_5 (.pad(rx_q[5]), .p2c(core_rx_q[5]));
  sg13g2_IOPadIn u_pad_rx_q_6 (.pad(rx_q[6]), .p2c(core_rx_q[6]));
  sg13g2_IOPadIn u_pad_rx_q_7 (.pad(rx_q[7]), .p2c(core_rx_q[7]));
  sg13g2_IOPadIn u_pad_rx_q_8 (.pad(rx_q[8]), .p2c(core_rx_q[8]));

  // East
  sg13g2_IOPadOut16mA u_pad_tx_clk (.pad(tx_clk), .c2p(core_tx_clk));
  sg13g2_IOPadOut16mA u_pad_tx_data_0 (.pad(tx_data[0]), .c2p(core_tx_data[0]));
  sg13g2_IOPadOut16mA u_pad_tx_data_1 (.pad(tx_data[1]), .c2p(core_tx_data[1]));
  sg13g2_IOPadOut16mA u_pad_tx_data_2 (.pad(tx_data[2]), .c2p(core_tx_data[2]));
  sg13g2_IOPadOut16mA u_pad_tx_data_3 (.pad(tx_data[3]), .c2p(core_tx_data[3]));
  sg13g2_IOPadOut16mA u_pad_tx_data_4 (.pad(tx_data[4]), .c2p(core_tx_data[4]));
  sg13g2_IOPadOut16mA u_pad_tx_data_5 (.pad(tx_data[5]), .c2p(core_tx_data[5]));
  sg13g2_IOPadOut16mA u_pad_tx_data_6 (.pad(tx_data[6]), .c2p(core_tx_data[6]));
  sg13g2_IOPadOut16mA u_pad_tx_data_7 (.pad(tx_data[7]), .c2p(core_tx_data[7]));
  sg13g2_IOPadOut16mA u_pad_tx_data_8 (.pad(tx_data[8]), .c2p(core_tx_data[8]));
  sg13g2_IOPadOut16mA u_pad_tx_data_9 (.pad(tx_data[9]), .c2p(core_tx_data[9]));
  sg13g2_IOPadOut16mA u_pad_tx_data_10 (.pad(tx_data[10]), .c2p(core_tx_data[10]));
  sg13g2_IOPadOut16mA u_pad_tx_data_11 (.pad(tx_data[11]), .c2p(core_tx_data[11]));
  sg13g2_IOPadOut16mA u_pad_tx_data_12 (.pad(tx_data[12]), .c2p(core_tx_data[12]));
  sg13g2_IOPadOut16mA u_pad_tx_data_13 (.pad(tx_data[13]), .c2p(core_tx_data[13]));
  sg13g2_IOPadOut16mA u_pad_tx_data_14 (.pad(tx_data[14]), .c2p(core_tx_data[14]));
  sg13g2_IOPadOut16mA u_pad_tx_data_15 (.pad(tx_data[15]), .c2p(core_tx_data[15]));
  sg13g2_IOPadOut16mA u_pad_tx_data_16 (.pad(tx_data[16]), .c2p(core_tx_data[16]));

  // South
  sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(core_rst_n));
  sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(core_test_mode));
  sg13g2_IOPadIn u_pad_spi_sclk (.pad(spi_sclk), .p2c(core_spi_sclk));
  sg13g2_IOPadIn u_pad_spi_cs_n (.pad(spi_cs_n), .p2c(core_spi_cs_n));
  sg13g2_IOPadInOut16mA u_pad_spi_sdio (.pad(spi_sdio), .c2p(core_spi_sdio_out), .c2p_en(core_spi_sdio_oe), .p2c(core_spi_sdio_in));
  sg13g2_IOPadIn u_pad_jtag_tck (.pad(jtag_tck), .p2c(core_jtag_tck));
  sg13g2_IOPadIn u_pad_jtag_tms (.pad(jtag_tms), .p2c(core_jtag_tms));
  sg13g2_IOPadIn u_pad_jtag_tdi (.pad(jtag_tdi), .p2c(core_jtag_tdi));
  sg13g2_IOPadTriOut16mA u_pad_jtag_tdo (.pad(jtag_tdo), .c2p(core_jtag_tdo), .c2p_en(core_jtag_tdo_oe));

  // Core supply
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_n0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_n1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_n2 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_s0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_s1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_n0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_n1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_n2 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_s0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_s1 ();

  // I/O supply
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_w0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n2 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_w0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s0 ();

endmodule
