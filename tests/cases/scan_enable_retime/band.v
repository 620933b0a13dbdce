// One band of the retimed scan enable in the kit's cells: the retime flop and its gate, the latch
// and gate of the falling-edge flops' enable, a buffer tree to the SCE pins, and a short chain with a
// falling-edge flop at its scan-in and a flop behind a clock gate at its end

module scan_enable_band (clk, rst_clk_n, test_mode, spi_cs_n, gate, d, scan_in, scan_out, q);
  input clk;
  input rst_clk_n;
  input test_mode;
  input spi_cs_n;
  input gate;
  input [4:0] d;
  input scan_in;
  output scan_out;
  output [4:0] q;

  wire scan_en;
  wire scan_enable_q;
  wire scan_enable;
  wire scan_enable_late;
  wire latch_high;
  wire scan_enable_fall;
  wire [3:0] enable_tree;
  wire [2:0] clk_tree;
  wire clk_n;
  wire gated_clk;

  // the RTL's enable and the retime
  sg13g2_and2_1 u_scan_en (.X(scan_en), .A(test_mode), .B(spi_cs_n));
  sg13g2_buf_1 clk_retime (.X(clk_tree[0]), .A(clk));
  sg13g2_dfrbpq_1 scan_enable_retime (.Q(scan_enable_q), .CLK(clk_tree[0]), .D(scan_en), .RESET_B(rst_clk_n));
  sg13g2_a21o_1 scan_enable_gate (.X(scan_enable), .A1(test_mode), .A2(scan_enable_q), .B1(scan_en));
  sg13g2_tiehi latch_tie (.L_HI(latch_high));
  sg13g2_dllrq_1 scan_enable_lockup (.Q(scan_enable_late), .D(scan_enable_q), .GATE_N(clk_tree[0]), .RESET_B(latch_high));
  sg13g2_a21o_1 scan_enable_fall_gate (.X(scan_enable_fall), .A1(test_mode), .A2(scan_enable_late), .B1(scan_en));

  // enable tree
  sg13g2_buf_2 enable_root (.X(enable_tree[0]), .A(scan_enable));
  sg13g2_buf_1 enable_left (.X(enable_tree[1]), .A(enable_tree[0]));
  sg13g2_buf_1 enable_right (.X(enable_tree[2]), .A(enable_tree[0]));
  sg13g2_buf_1 enable_leaf (.X(enable_tree[3]), .A(enable_tree[2]));

  // clock tree, two levels deeper to the chain than to the retime flop
  sg13g2_buf_1 clk_root (.X(clk_tree[1]), .A(clk));
  sg13g2_buf_1 clk_leaf (.X(clk_tree[2]), .A(clk_tree[1]));
  sg13g2_inv_1 clk_invert (.Y(clk_n), .A(clk_tree[2]));
  sg13g2_slgcp_1 clock_gate (.GCLK(gated_clk), .GATE(gate), .CLK(clk_tree[2]), .SCE(enable_tree[1]));

  // chain
  sg13g2_sdfrbpq_1 flop_fall (.Q(q[0]), .CLK(clk_n), .D(d[0]), .RESET_B(rst_clk_n), .SCD(scan_in), .SCE(scan_enable_fall));
  sg13g2_sdfrbpq_1 flop_1 (.Q(q[1]), .CLK(clk_tree[2]), .D(d[1]), .RESET_B(rst_clk_n), .SCD(q[0]), .SCE(enable_tree[1]));
  sg13g2_sdfrbpq_1 flop_2 (.Q(q[2]), .CLK(clk_tree[2]), .D(d[2]), .RESET_B(rst_clk_n), .SCD(q[1]), .SCE(enable_tree[3]));
  sg13g2_sdfrbpq_1 flop_3 (.Q(q[3]), .CLK(clk_tree[1]), .D(d[3]), .RESET_B(rst_clk_n), .SCD(q[2]), .SCE(enable_tree[2]));
  sg13g2_sdfrbpq_1 flop_gated (.Q(q[4]), .CLK(gated_clk), .D(d[4]), .RESET_B(rst_clk_n), .SCD(q[3]), .SCE(enable_tree[3]));
  sg13g2_buf_1 scan_out_buffer (.X(scan_out), .A(q[4]));

endmodule
