// Small scan circuit with a retimed scan enable, an rx_clk pair and known answers for every at-speed procedure
module small_domains (clk,
    rx_clk,
    jtag_tck,
    rst_n,
    test_mode,
    spi_cs_n,
    jtag_tdi,
    jtag_tdo,
    rx_i,
    tx_data);
 input clk;
 input rx_clk;
 input jtag_tck;
 input rst_n;
 input test_mode;
 input spi_cs_n;
 input jtag_tdi;
 output jtag_tdo;
 input [1:0] rx_i;
 output [1:0] tx_data;

 wire clk_core;
 wire clk_leaf;
 wire rx_clk_core;
 wire tck_core;
 wire rst_n_core;
 wire test_mode_core;
 wire spi_cs_n_core;
 wire tdi_core;
 wire rx_i0_core;
 wire rx_i1_core;
 wire scan_en;
 wire scan_enable_q_0;
 wire scan_enable_0;
 wire scan_enable_q_1;
 wire scan_enable_1;
 wire scan_enable_1_leaf;
 wire tck_n;
 wire f0_q;
 wire head_q;
 wire r0_d;
 wire r0_q;
 wire r1_d;
 wire r1_q;
 wire lockup_high;
 wire lockup_q;
 wire a0_d;
 wire a0_q;
 wire a1_d;
 wire a1_q;
 wire a2_d;
 wire a2_q;
 wire enable;
 wire gated_clk;
 wire b0_d;
 wire b0_q;
 wire b1_d;
 wire b1_q;
 wire t0_d;
 wire t0_q;
 wire tdo_core;
 wire scan_out_0;
 wire scan_out_1;
 wire tie_low;
 wire spare;

 // bond pads
 bondpad_70x70 IO_BOND_u_pad_clk (.pad(clk));
 bondpad_70x70 IO_BOND_u_pad_rx_clk (.pad(rx_clk));
 bondpad_70x70 IO_BOND_u_pad_jtag_tck (.pad(jtag_tck));

 // input pads
 sg13g2_IOPadIn u_pad_clk (.p2c(clk_core),
    .pad(clk));
 sg13g2_IOPadIn u_pad_rx_clk (.p2c(rx_clk_core),
    .pad(rx_clk));
 sg13g2_IOPadIn u_pad_jtag_tck (.p2c(tck_core),
    .pad(jtag_tck));
 sg13g2_IOPadIn u_pad_rst_n (.p2c(rst_n_core),
    .pad(rst_n));
 sg13g2_IOPadIn u_pad_test_mode (.p2c(test_mode_core),
    .pad(test_mode));
 sg13g2_IOPadIn u_pad_spi_cs_n (.p2c(spi_cs_n_core),
    .pad(spi_cs_n));
 sg13g2_IOPadIn u_pad_jtag_tdi (.p2c(tdi_core),
    .pad(jtag_tdi));
 sg13g2_IOPadIn u_pad_rx_i_0 (.p2c(rx_i0_core),
    .pad(rx_i[0]));
 sg13g2_IOPadIn u_pad_rx_i_1 (.p2c(rx_i1_core),
    .pad(rx_i[1]));

 // the clk tree, and an inverted tck for the falling-edge flop
 sg13g2_buf_1 clkbuf_leaf (.A(clk_core),
    .X(clk_leaf));
 sg13g2_inv_1 tck_inv (.A(tck_core),
    .Y(tck_n));

 // the scan enable, retimed on clk for each chain's band: it rises with the pad and falls at the
 // clk edge after the one that samples the pad low
 sg13g2_and2_1 scan_en_and (.A(test_mode_core),
    .B(spi_cs_n_core),
    .X(scan_en));
 sg13g2_dfrbpq_1 scan_enable_retime_0 (.Q(scan_enable_q_0),
    .CLK(clk_leaf),
    .D(scan_en),
    .RESET_B(rst_n_core));
 sg13g2_a21o_1 scan_enable_gate_0 (.A1(test_mode_core),
    .A2(scan_enable_q_0),
    .B1(scan_en),
    .X(scan_enable_0));
 sg13g2_dfrbpq_1 scan_enable_retime_1 (.Q(scan_enable_q_1),
    .CLK(clk_core),
    .D(scan_en),
    .RESET_B(rst_n_core));
 sg13g2_a21o_1 scan_enable_gate_1 (.A1(test_mode_core),
    .A2(scan_enable_q_1),
    .B1(scan_en),
    .X(scan_enable_1));
 sg13g2_buf_1 scan_enable_buf_1 (.A(scan_enable_1),
    .X(scan_enable_1_leaf));

 // chain 0: an rx_clk head and the rx_clk pair, a lockup latch, then three clk flops
 sg13g2_sdfrbpq_1 scan_head_0 (.Q(head_q),
    .CLK(rx_clk_core),
    .D(rx_i1_core),
    .RESET_B(rst_n_core),
    .SCD(rx_i0_core),
    .SCE(scan_enable_0));
 // the rx_clk pair: r0 takes the head and r1, and r1 takes r0 and the clk flop a1, which holds in
 // rx_clk's window, so r1's strobe is masked there
 sg13g2_nand2_1 u_r0_nand (.A(head_q),
    .B(r1_q),
    .Y(r0_d));
 sg13g2_sdfrbpq_1 r0_reg (.Q(r0_q),
    .CLK(rx_clk_core),
    .D(r0_d),
    .RESET_B(rst_n_core),
    .SCD(head_q),
    .SCE(scan_enable_0));
 sg13g2_xor2_1 u_r1_xor (.A(r0_q),
    .B(a1_q),
    .X(r1_d));
 sg13g2_sdfrbpq_1 r1_reg (.Q(r1_q),
    .CLK(rx_clk_core),
    .D(r1_d),
    .RESET_B(rst_n_core),
    .SCD(r0_q),
    .SCE(scan_enable_0));
 sg13g2_tiehi scan_lockup_tie_0 (.L_HI(lockup_high));
 sg13g2_dllrq_1 scan_lockup_0 (.D(r1_q),
    .GATE_N(rx_clk_core),
    .RESET_B(lockup_high),
    .Q(lockup_q));
 // a0 takes the free scan-in level of the window
 sg13g2_nand2_1 u_a0_nand (.A(rx_i0_core),
    .B(a2_q),
    .Y(a0_d));
 sg13g2_sdfrbpq_1 a0_reg (.Q(a0_q),
    .CLK(clk_leaf),
    .D(a0_d),
    .RESET_B(rst_n_core),
    .SCD(lockup_q),
    .SCE(scan_enable_0));
 sg13g2_xor2_1 u_a1_xor (.A(a0_q),
    .B(a2_q),
    .X(a1_d));
 sg13g2_sdfrbpq_1 a1_reg (.Q(a1_q),
    .CLK(clk_leaf),
    .D(a1_d),
    .RESET_B(rst_n_core),
    .SCD(a0_q),
    .SCE(scan_enable_0));
 // the crossing: a2 takes the held rx_clk head where a1 selects it, so its strobe is masked
 sg13g2_mux2_1 u_a2_mux (.A0(a0_q),
    .A1(head_q),
    .S(a1_q),
    .X(a2_d));
 sg13g2_sdfrbpq_1 a2_reg (.Q(a2_q),
    .CLK(clk_leaf),
    .D(a2_d),
    .RESET_B(rst_n_core),
    .SCD(a1_q),
    .SCE(scan_enable_0));

 // chain 1: a falling-edge tck head, a clk flop behind a clock gate that the scan enable opens, a
 // clk flop and a tck flop
 sg13g2_sdfrbpq_1 f0_reg (.Q(f0_q),
    .CLK(tck_n),
    .D(b1_q),
    .RESET_B(rst_n_core),
    .SCD(rx_i1_core),
    .SCE(scan_enable_1_leaf));
 sg13g2_or2_1 u_enable_or (.A(a0_q),
    .B(tdi_core),
    .X(enable));
 sg13g2_slgcp_1 u_clock_gate (.GATE(enable),
    .SCE(scan_enable_1),
    .CLK(clk_core),
    .GCLK(gated_clk));
 sg13g2_and2_1 u_b0_and (.A(a1_q),
    .B(b1_q),
    .X(b0_d));
 sg13g2_sdfrbpq_1 b0_reg (.Q(b0_q),
    .CLK(gated_clk),
    .D(b0_d),
    .RESET_B(rst_n_core),
    .SCD(f0_q),
    .SCE(scan_enable_1_leaf));
 sg13g2_nor2_1 u_b1_nor (.A(b0_q),
    .B(f0_q),
    .Y(b1_d));
 sg13g2_sdfrbpq_1 b1_reg (.Q(b1_q),
    .CLK(clk_leaf),
    .D(b1_d),
    .RESET_B(rst_n_core),
    .SCD(b0_q),
    .SCE(scan_enable_1_leaf));
 // t0 is on jtag_tck, so a fault seen only there is not tested at speed
 sg13g2_xor2_1 u_t0_xor (.A(b1_q),
    .B(a2_q),
    .X(t0_d));
 sg13g2_sdfrbpq_1 t0_reg (.Q(t0_q),
    .CLK(tck_core),
    .D(t0_d),
    .RESET_B(rst_n_core),
    .SCD(b1_q),
    .SCE(scan_enable_1_leaf));

 // a spare gate that drives nothing, and a tie
 sg13g2_tielo u_tie_low (.L_LO(tie_low));
 sg13g2_nand2_1 u_spare_nand (.A(a1_q),
    .B(tie_low),
    .Y(spare));

 // outputs
 sg13g2_inv_1 u_tdo_inv (.A(t0_q),
    .Y(tdo_core));
 sg13g2_mux2_1 scan_out_mux_0 (.A0(a1_q),
    .A1(a2_q),
    .S(test_mode_core),
    .X(scan_out_0));
 sg13g2_mux2_1 scan_out_mux_1 (.A0(b0_q),
    .A1(t0_q),
    .S(test_mode_core),
    .X(scan_out_1));
 sg13g2_IOPadOut16mA u_pad_tx_data_0 (.c2p(scan_out_0),
    .pad(tx_data[0]));
 sg13g2_IOPadOut16mA u_pad_tx_data_1 (.c2p(scan_out_1),
    .pad(tx_data[1]));
 sg13g2_IOPadOut16mA u_pad_jtag_tdo (.c2p(tdo_core),
    .pad(jtag_tdo));
endmodule
