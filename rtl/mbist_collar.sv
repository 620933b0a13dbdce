// BIST collar of one memory.
// The broadcast controls are registered here, next to the memory, and drive
// its BIST pins. A read sampled by the memory at edge c shows in the
// wrapper's capture flop after edge c+1, so the check and expected value are
// delayed two more cycles and compared with it, and any miss sets the sticky
// fail bit.
module mbist_collar #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             bist_en,
  input  logic             bist_clear,
  input  logic             bist_data,
  input  logic [7:0]       bist_addr,
  input  logic             bist_a_men,
  input  logic             bist_a_wen,
  input  logic             bist_a_ren,
  input  logic             bist_a_check,
  input  logic             bist_a_expect,
  input  logic             bist_b_men,
  input  logic             bist_b_wen,
  input  logic             bist_b_ren,
  input  logic             bist_b_check,
  input  logic             bist_b_expect,

  output logic             mem_bist_en,
  output logic             mem_a_men,
  output logic             mem_a_wen,
  output logic             mem_a_ren,
  output logic [7:0]       mem_a_addr,
  output logic [WIDTH-1:0] mem_a_din,
  output logic             mem_b_men,
  output logic             mem_b_wen,
  output logic             mem_b_ren,
  output logic [7:0]       mem_b_addr,
  output logic [WIDTH-1:0] mem_b_din,

  input  logic [WIDTH-1:0] a_q,
  input  logic [WIDTH-1:0] b_q,
  output logic             fail
);

  logic       clear;
  logic       data;
  logic [2:0] a_check;
  logic [2:0] a_expect;
  logic [2:0] b_check;
  logic [2:0] b_expect;
  logic       a_miss;
  logic       b_miss;

  // Local control registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_bist_en <= 1'b0;
      clear <= 1'b1;
      data <= 1'b0;
      mem_a_addr <= '0;
      mem_a_men <= 1'b0;
      mem_a_wen <= 1'b0;
      mem_a_ren <= 1'b0;
      mem_b_men <= 1'b0;
      mem_b_wen <= 1'b0;
      mem_b_ren <= 1'b0;
    end else begin
      mem_bist_en <= bist_en;
      clear <= bist_clear;
      data <= bist_data;
      mem_a_addr <= bist_addr;
      mem_a_men <= bist_a_men;
      mem_a_wen <= bist_a_wen;
      mem_a_ren <= bist_a_ren;
      mem_b_men <= bist_b_men;
      mem_b_wen <= bist_b_wen;
      mem_b_ren <= bist_b_ren;
    end
  end

  assign mem_b_addr = {~mem_a_addr[7], mem_a_addr[6:0]};
  assign mem_a_din = {WIDTH{data}};
  assign mem_b_din = {WIDTH{data}};

  // Check pipeline, aligned with the capture flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_check <= '0;
      a_expect <= '0;
      b_check <= '0;
      b_expect <= '0;
    end else begin
      a_check <= {a_check[1:0], bist_a_check};
      a_expect <= {a_expect[1:0], bist_a_expect};
      b_check <= {b_check[1:0], bist_b_check};
      b_expect <= {b_expect[1:0], bist_b_expect};
    end
  end

  assign a_miss = a_check[2] && (a_q != {WIDTH{a_expect[2]}});
  assign b_miss = b_check[2] && (b_q != {WIDTH{b_expect[2]}});

  // Sticky fail
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (clear) begin
      fail <= 1'b0;
    end else begin
      fail <= fail | a_miss | b_miss;
    end
  end

endmodule
