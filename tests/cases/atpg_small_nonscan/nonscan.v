// The small scan circuit with its spare flop used outside the chains, as a metal fix would use it
module nonscan (clk,
    rst_n,
    test_mode,
    spi_cs_n,
    jtag_tms,
    jtag_tdi,
    jtag_tdo,
    rx_i,
    tx_data);
 input clk;
 input rst_n;
 input test_mode;
 input spi_cs_n;
 input jtag_tms;
 input jtag_tdi;
 output jtag_tdo;
 input [1:0] rx_i;
 output [1:0] tx_data;

 wire clk_core;
 wire rst_n_core;
 wire test_mode_core;
 wire spi_cs_n_core;
 wire tms_core;
 wire tdi_core;
 wire rx_i0_core;
 wire rx_i1_core;
 wire scan_enable;
 wire clock_enable;
 wire gated_clk;
 wire ring_d0;
 wire ring_d1;
 wire ring_d2;
 wire ring_d3;
 wire ring_q0;
 wire ring_q1;
 wire ring_q2;
 wire ring_q3;
 wire hold_d0;
 wire hold_d1;
 wire hold_d2;
 wire hold_d3;
 wire hold_q0;
 wire hold_q1;
 wire hold_q2;
 wire hold_q3;
 wire tie_low;
 wire select;
 wire spare;
 wire tdo_sum;
 wire tdo_core;
 wire scan_out_0;
 wire scan_out_1;
 wire soft_enable;
 wire soft_reset_n;
 wire soft_d;
 wire soft_q;
 wire scan_lockup_high_0_0;
 wire scan_lockup_q_0_0;
 wire spare_r00_c00_low0;
 wire spare_r00_c00_high0;
 wire spare_r00_c00_low1;
 wire status_d;
 wire status_q;

 // bond pads, corner, filler and supply pads
 bondpad_70x70 IO_BOND_u_pad_clk (.pad(clk));
 bondpad_70x70 IO_BOND_u_pad_rst_n (.pad(rst_n));
 bondpad_70x70 IO_BOND_u_pad_test_mode (.pad(test_mode));
 bondpad_70x70 IO_BOND_u_pad_spi_cs_n (.pad(spi_cs_n));
 bondpad_70x70 IO_BOND_u_pad_jtag_tms (.pad(jtag_tms));
 bondpad_70x70 IO_BOND_u_pad_jtag_tdi (.pad(jtag_tdi));
 bondpad_70x70 IO_BOND_u_pad_jtag_tdo (.pad(jtag_tdo));
 bondpad_70x70 IO_BOND_u_pad_rx_i_0 (.pad(rx_i[0]));
 bondpad_70x70 IO_BOND_u_pad_rx_i_1 (.pad(rx_i[1]));
 bondpad_70x70 IO_BOND_u_pad_tx_data_0 (.pad(tx_data[0]));
 bondpad_70x70 IO_BOND_u_pad_tx_data_1 (.pad(tx_data[1]));
 sg13g2_Corner IO_CORNER_NORTH_EAST_INST ();
 sg13g2_Filler1000 IO_FILL_IO_NORTH_0_0 ();
 sg13g2_IOPadVdd u_pad_vdd_n0 ();

 // input pads
 sg13g2_IOPadIn u_pad_clk (.p2c(clk_core),
    .pad(clk));
 sg13g2_IOPadIn u_pad_rst_n (.p2c(rst_n_core),
    .pad(rst_n));
 sg13g2_IOPadIn u_pad_test_mode (.p2c(test_mode_core),
    .pad(test_mode));
 sg13g2_IOPadIn u_pad_spi_cs_n (.p2c(spi_cs_n_core),
    .pad(spi_cs_n));
 sg13g2_IOPadIn u_pad_jtag_tms (.p2c(tms_core),
    .pad(jtag_tms));
 sg13g2_IOPadIn u_pad_jtag_tdi (.p2c(tdi_core),
    .pad(jtag_tdi));
 sg13g2_IOPadIn u_pad_rx_i_0 (.p2c(rx_i0_core),
    .pad(rx_i[0]));
 sg13g2_IOPadIn u_pad_rx_i_1 (.p2c(rx_i1_core),
    .pad(rx_i[1]));

 // scan enable
 sg13g2_and2_1 scan_enable_and (.A(test_mode_core),
    .B(spi_cs_n_core),
    .X(scan_enable));
 sg13g2_antennanp ANTENNA_1 (.A(test_mode_core));

 // chain 0 on the free-running clock
 sg13g2_nand2_1 u_in_nand (.A(rx_i0_core),
    .B(tms_core),
    .Y(ring_d0));
 sg13g2_sdfrbpq_1 \ring_q[0]$_DFF_PN0_  (.Q(ring_q0),
    .CLK(clk_core),
    .D(ring_d0),
    .RESET_B(rst_n_core),
    .SCD(rx_i0_core),
    .SCE(scan_enable));
 sg13g2_xnor2_1 u_feedback_xnor (.A(ring_q0),
    .B(ring_q3),
    .Y(ring_d1));
 sg13g2_sdfrbpq_1 \ring_q[1]$_DFF_PN0_  (.Q(ring_q1),
    .CLK(clk_core),
    .D(ring_d1),
    .RESET_B(rst_n_core),
    .SCD(ring_q0),
    .SCE(scan_enable));
 sg13g2_tielo u_tie_low (.L_LO(tie_low));
 // kept with its output open, as the unused tie of a revision bit
 sg13g2_tiehi u_tie_high ();
 sg13g2_nor2_1 u_low_nor (.A(ring_q1),
    .B(tie_low),
    .Y(ring_d2));
 // A lockup latch as the stitch places one, open while clk is low and with its reset tied off,
 // although both flops share a clock here
 sg13g2_tiehi scan_lockup_tie_0_0 (.L_HI(scan_lockup_high_0_0));
 sg13g2_dllrq_1 scan_lockup_0_0 (.D(ring_q1),
    .GATE_N(clk_core),
    .RESET_B(scan_lockup_high_0_0),
    .Q(scan_lockup_q_0_0));
 sg13g2_sdfrbpq_1 \ring_q[2]$_DFF_PN0_  (.Q(ring_q2),
    .CLK(clk_core),
    .D(ring_d2),
    .RESET_B(rst_n_core),
    .SCD(scan_lockup_q_0_0),
    .SCE(scan_enable));

 // The product rx_i[1] & hold_q[3] is the consensus of the mux terms, so it never sets the output.
 sg13g2_mux2_1 u_select_mux (.A0(hold_q3),
    .A1(rx_i1_core),
    .S(ring_q2),
    .X(select));
 sg13g2_a21oi_1 u_merge (.A1(rx_i1_core),
    .A2(hold_q3),
    .B1(select),
    .Y(ring_d3));
 sg13g2_sdfrbpq_1 \ring_q[3]$_DFF_PN0_  (.Q(ring_q3),
    .CLK(clk_core),
    .D(ring_d3),
    .RESET_B(rst_n_core),
    .SCD(ring_q2),
    .SCE(scan_enable));

 // chain 1, mostly behind the clock gate
 sg13g2_nor2_1 u_enable_nor (.A(tdi_core),
    .B(ring_q1),
    .Y(clock_enable));
 sg13g2_slgcp_1 u_clock_gate (.GATE(clock_enable),
    .SCE(scan_enable),
    .CLK(clk_core),
    .GCLK(gated_clk));
 sg13g2_xnor2_1 u_hold_xnor (.A(hold_q3),
    .B(tdi_core),
    .Y(hold_d0));
 sg13g2_sdfrbpq_1 \hold_q[0]$_DFF_PN0_  (.Q(hold_q0),
    .CLK(clk_core),
    .D(hold_d0),
    .RESET_B(rst_n_core),
    .SCD(rx_i1_core),
    .SCE(scan_enable));
 sg13g2_nand2_1 u_hold_nand (.A(hold_q0),
    .B(ring_q0),
    .Y(hold_d1));
 sg13g2_sdfrbpq_1 \hold_q[1]$_DFFE_PN0P_  (.Q(hold_q1),
    .CLK(gated_clk),
    .D(hold_d1),
    .RESET_B(rst_n_core),
    .SCD(hold_q0),
    .SCE(scan_enable));
 // The mux passes hold_q[1] only while jtag_tdi holds the clock gate shut, so its A1 and S sa0
 // faults are redundant.
 sg13g2_mux2_1 u_hold_mux (.A0(ring_q2),
    .A1(hold_q1),
    .S(tdi_core),
    .X(hold_d2));
 sg13g2_sdfrbpq_1 \hold_q[2]$_DFFE_PN0P_  (.Q(hold_q2),
    .CLK(gated_clk),
    .D(hold_d2),
    .RESET_B(rst_n_core),
    .SCD(hold_q1),
    .SCE(scan_enable));
 sg13g2_xor2_1 u_hold_xor (.A(hold_q2),
    .B(rx_i0_core),
    .X(hold_d3));
 sg13g2_sdfrbpq_1 \hold_q[3]$_DFFE_PN0P_  (.Q(hold_q3),
    .CLK(gated_clk),
    .D(hold_d3),
    .RESET_B(rst_n_core),
    .SCD(hold_q2),
    .SCE(scan_enable));

 // A flop cleared by ring_q[2] outside test mode, so that one reset can follow another in the
 // reset capture
 sg13g2_or2_1 u_soft_or (.A(ring_q2),
    .B(test_mode_core),
    .X(soft_enable));
 sg13g2_and2_1 u_soft_and (.A(rst_n_core),
    .B(soft_enable),
    .X(soft_reset_n));
 sg13g2_nand2_1 u_soft_nand (.A(hold_q0),
    .B(tms_core),
    .Y(soft_d));
 sg13g2_sdfrbpq_1 \soft_q$_DFF_PN0_  (.Q(soft_q),
    .CLK(clk_core),
    .D(soft_d),
    .RESET_B(soft_reset_n),
    .SCD(hold_q3),
    .SCE(scan_enable));

 // spare gate that drives nothing
 sg13g2_nand2_1 u_spare_nand (.A(ring_q2),
    .B(tdi_core),
    .Y(spare));

 // The spare cluster after a fix that took its flop, xor and nor, renamed after their new
 // function. The flop samples the ring on clk and is reset by rst_n, but it stands in no chain, so
 // the capture sees it unknown and only the reset capture gives it a known level.
 sg13g2_tielo spare_r00_c00_tielo0 (.L_LO(spare_r00_c00_low0));
 sg13g2_tiehi spare_r00_c00_tiehi0 (.L_HI(spare_r00_c00_high0));
 sg13g2_tielo spare_r00_c00_tielo1 (.L_LO(spare_r00_c00_low1));
 sg13g2_xor2_1 u_status_xor (.A(ring_q3),
    .B(rx_i1_core),
    .X(status_d));
 sg13g2_sdfrbpq_1 status_q_reg (.Q(status_q),
    .CLK(clk_core),
    .D(status_d),
    .RESET_B(rst_n_core),
    .SCD(spare_r00_c00_low0),
    .SCE(spare_r00_c00_low0));
 sg13g2_nand2_1 spare_r00_c00_nand0 (.A(spare_r00_c00_low0),
    .B(spare_r00_c00_high0));
 sg13g2_inv_1 spare_r00_c00_inv0 (.A(spare_r00_c00_low0),
    .Y());
 sg13g2_mux2_1 spare_r00_c00_mux0 (.A0(spare_r00_c00_high0),
    .A1(spare_r00_c00_high0),
    .S(spare_r00_c00_high0));
 sg13g2_a21o_1 spare_r00_c00_ao0 (.A1(spare_r00_c00_low1),
    .A2(spare_r00_c00_low1),
    .B1(spare_r00_c00_low1));
 sg13g2_buf_8 spare_r00_c00_buf0 (.A(spare_r00_c00_low0));

 // jtag_tdo has no output enable, so the capture strobes it. The status flop now gates it.
 sg13g2_xor2_1 u_tdo_xor (.A(tms_core),
    .B(hold_q1),
    .X(tdo_sum));
 sg13g2_nor2_1 u_tdo_nor (.A(tdo_sum),
    .B(status_q),
    .Y(tdo_core));

 // scan-out muxes and output pads
 sg13g2_mux2_1 scan_out_mux_0 (.A0(ring_q1),
    .A1(ring_q3),
    .S(test_mode_core),
    .X(scan_out_0));
 sg13g2_mux2_1 scan_out_mux_1 (.A0(hold_q2),
    .A1(soft_q),
    .S(test_mode_core),
    .X(scan_out_1));
 sg13g2_IOPadOut16mA u_pad_tx_data_0 (.c2p(scan_out_0),
    .pad(tx_data[0]));
 sg13g2_IOPadOut16mA u_pad_tx_data_1 (.c2p(scan_out_1),
    .pad(tx_data[1]));
 sg13g2_IOPadOut16mA u_pad_jtag_tdo (.c2p(tdo_core),
    .pad(jtag_tdo));
endmodule
