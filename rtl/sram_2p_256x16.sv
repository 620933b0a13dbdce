// Two-port 256x16 SRAM with capture flops on both read ports
module sram_2p_256x16 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        a_men,
  input  logic        a_wen,
  input  logic        a_ren,
  input  logic [7:0]  a_addr,
  input  logic [15:0] a_din,

  input  logic        b_men,
  input  logic        b_wen,
  input  logic        b_ren,
  input  logic [7:0]  b_addr,
  input  logic [15:0] b_din,

  input  logic        bist_en,
  input  logic        bist_a_men,
  input  logic        bist_a_wen,
  input  logic        bist_a_ren,
  input  logic [7:0]  bist_a_addr,
  input  logic [15:0] bist_a_din,
  input  logic        bist_b_men,
  input  logic        bist_b_wen,
  input  logic        bist_b_ren,
  input  logic [7:0]  bist_b_addr,
  input  logic [15:0] bist_b_din,

  output logic [15:0] a_q,
  output logic [15:0] b_q
);

  logic [15:0] a_dout;
  logic [15:0] b_dout;

  RM_IHPSG13_2P_256x16_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_men),
    .A_WEN       (a_wen),
    .A_REN       (a_ren),
    .A_ADDR      (a_addr),
    .A_DIN       (a_din),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout),
    .A_BM        ({16{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_a_men),
    .A_BIST_WEN  (bist_a_wen),
    .A_BIST_REN  (bist_a_ren),
    .A_BIST_ADDR (bist_a_addr),
    .A_BIST_DIN  (bist_a_din),
    .A_BIST_BM   ({16{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (b_men),
    .B_WEN       (b_wen),
    .B_REN       (b_ren),
    .B_ADDR      (b_addr),
    .B_DIN       (b_din),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        ({16{1'b1}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_en),
    .B_BIST_MEN  (bist_b_men),
    .B_BIST_WEN  (bist_b_wen),
    .B_BIST_REN  (bist_b_ren),
    .B_BIST_ADDR (bist_b_addr),
    .B_BIST_DIN  (bist_b_din),
    .B_BIST_BM   ({16{1'b1}})
  );

  // In test mode the capture flops take an XOR mix of every macro input of their port in place
  // of the read data, whose contents the tester cannot know. The logic that feeds the macro is
  // then observed, and the capture flops and the logic behind them are controlled.
  localparam int WIDTH = 16;
  localparam int CONTROLS = 23;

  logic [CONTROLS-1:0] a_controls;
  logic [CONTROLS-1:0] b_controls;
  logic [WIDTH-1:0]    a_bypass;
  logic [WIDTH-1:0]    b_bypass;

  assign a_controls = {bist_en, bist_a_men, bist_a_wen, bist_a_ren, a_men, a_wen, a_ren, bist_a_addr, a_addr};
  assign b_controls = {bist_en, bist_b_men, bist_b_wen, bist_b_ren, b_men, b_wen, b_ren, bist_b_addr, b_addr};

  always_comb begin
    a_bypass = a_din ^ bist_a_din;
    b_bypass = b_din ^ bist_b_din;
    for (int i = 0; i < CONTROLS; i++) begin
      a_bypass[i % WIDTH] ^= a_controls[i];
      b_bypass[i % WIDTH] ^= b_controls[i];
    end
  end

  // Read select, set only by a scan load. A memory pattern sets it to capture the read data of
  // a write and a later read in place of the bypass. It holds through every capture pulse and
  // stays 0 from reset in func.
  logic read_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) read_select <= 1'b0;
    else        read_select <= read_select;
  end

  // The read clock-to-output leaves room for one multiplexer, placed next to these flops.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_q <= '0;
      b_q <= '0;
    end else begin
      a_q <= (test_mode && !read_select) ? a_bypass : a_dout;
      b_q <= (test_mode && !read_select) ? b_bypass : b_dout;
    end
  end

endmodule
