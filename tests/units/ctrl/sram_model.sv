// Test model of the two-port SRAM macros with fault injection and access checks
module sram_model #(
  parameter int WIDTH = 16
) (
  input  logic             a_clk,
  input  logic             a_men,
  input  logic             a_wen,
  input  logic             a_ren,
  input  logic [7:0]       a_addr,
  input  logic [WIDTH-1:0] a_din,
  input  logic             a_dly,
  output logic [WIDTH-1:0] a_dout,
  input  logic [WIDTH-1:0] a_bm,
  input  logic             b_clk,
  input  logic             b_men,
  input  logic             b_wen,
  input  logic             b_ren,
  input  logic [7:0]       b_addr,
  input  logic [WIDTH-1:0] b_din,
  input  logic             b_dly,
  output logic [WIDTH-1:0] b_dout,
  input  logic [WIDTH-1:0] b_bm,
  input  logic             bist_en,
  input  logic             bist_a_men,
  input  logic             bist_a_wen,
  input  logic             bist_a_ren,
  input  logic [7:0]       bist_a_addr,
  input  logic [WIDTH-1:0] bist_a_din,
  input  logic [WIDTH-1:0] bist_a_bm,
  input  logic             bist_b_men,
  input  logic             bist_b_wen,
  input  logic             bist_b_ren,
  input  logic [7:0]       bist_b_addr,
  input  logic [WIDTH-1:0] bist_b_din,
  input  logic [WIDTH-1:0] bist_b_bm
);

  logic [WIDTH-1:0] memory [0:255];

  // Faults, set by the testbench: 1 cell stuck, 2 read port bit stuck,
  // 3 write port bit that does not write
  int fault_kind = 0;
  int fault_port = 0;
  int fault_address = 0;
  int fault_bit = 0;
  logic fault_value = 1'b0;

  // Access history for the BIST_EN rule
  logic history_valid = 1'b0;
  logic bist_en_last;
  logic access_last;
  logic change_last = 1'b0;
  int errors = 0;

  logic             men [2];
  logic             wen [2];
  logic             ren [2];
  logic [7:0]       addr [2];
  logic [WIDTH-1:0] din [2];
  logic [WIDTH-1:0] bm [2];
  logic             access_now;

  initial begin
    string fault_path;
    if ($value$plusargs("fault_path=%s", fault_path) && fault_path == $sformatf("%m")) begin
      void'($value$plusargs("fault_kind=%d", fault_kind));
      void'($value$plusargs("fault_port=%d", fault_port));
      void'($value$plusargs("fault_address=%d", fault_address));
      void'($value$plusargs("fault_bit=%d", fault_bit));
      void'($value$plusargs("fault_value=%d", fault_value));
      $display("%m: fault %0d on port %0d, word %0d, bit %0d, value %0d", fault_kind, fault_port, fault_address, fault_bit, fault_value);
    end
    if ($test$plusargs("show_paths")) begin
      $display("model %m");
    end
    if ($test$plusargs("random_init")) begin
      for (int w = 0; w < 256; w++) begin
        for (int i = 0; i < WIDTH; i++) begin
          memory[w][i] = $urandom_range(1, 0);
        end
      end
    end
  end

  always_comb begin
    men[0] = bist_en ? bist_a_men : a_men;
    wen[0] = bist_en ? bist_a_wen : a_wen;
    ren[0] = bist_en ? bist_a_ren : a_ren;
    addr[0] = bist_en ? bist_a_addr : a_addr;
    din[0] = bist_en ? bist_a_din : a_din;
    bm[0] = bist_en ? bist_a_bm : a_bm;
    men[1] = bist_en ? bist_b_men : b_men;
    wen[1] = bist_en ? bist_b_wen : b_wen;
    ren[1] = bist_en ? bist_b_ren : b_ren;
    addr[1] = bist_en ? bist_b_addr : b_addr;
    din[1] = bist_en ? bist_b_din : b_din;
    bm[1] = bist_en ? bist_b_bm : b_bm;
  end

  assign access_now = a_men | b_men | bist_a_men | bist_b_men;

  function automatic logic [WIDTH-1:0] stored(input logic [WIDTH-1:0] value, input int address);
    logic [WIDTH-1:0] result;
    result = value;
    if (fault_kind == 1 && address == fault_address) begin
      result[fault_bit] = fault_value;
    end
    return result;
  endfunction

  function automatic logic [WIDTH-1:0] read_out(input logic [WIDTH-1:0] value, input int port);
    logic [WIDTH-1:0] result;
    result = value;
    if (fault_kind == 2 && port == fault_port) begin
      result[fault_bit] = fault_value;
    end
    return result;
  endfunction

  function automatic logic [WIDTH-1:0] written(input logic [WIDTH-1:0] old_value, input logic [WIDTH-1:0] new_value, input int port);
    logic [WIDTH-1:0] result;
    result = new_value;
    if (fault_kind == 3 && port == fault_port) begin
      result[fault_bit] = old_value[fault_bit];
    end
    return result;
  endfunction

  // Both clocks are the same net in the wrapper, so one process serves both ports
  always @(posedge a_clk) begin
    logic [WIDTH-1:0] next_a;
    logic [WIDTH-1:0] next_b;

    if (a_dly !== 1'b1 || b_dly !== 1'b1) begin
      $error("%m: DLY not tied high");
      errors++;
    end

    // No access in the cycle before and after a BIST_EN change
    if (history_valid && bist_en !== bist_en_last && (access_last || access_now)) begin
      $error("%m: access next to a BIST_EN change at %0t", $time);
      errors++;
    end
    if (change_last && access_now) begin
      $error("%m: access in the cycle after a BIST_EN change at %0t", $time);
      errors++;
    end
    change_last = history_valid && (bist_en !== bist_en_last);
    history_valid = 1'b1;
    bist_en_last = bist_en;
    access_last = access_now;

    // The ports never meet on a word while one of them writes
    if (men[0] && men[1] && addr[0] == addr[1] && (wen[0] || wen[1])) begin
      $error("%m: both ports on word %0d with a write at %0t", addr[0], $time);
      errors++;
    end

    next_a = a_dout;
    next_b = b_dout;
    if (men[0] && ren[0] && !wen[0]) begin
      next_a = read_out(stored(memory[addr[0]], addr[0]), 0);
    end
    if (men[1] && ren[1] && !wen[1]) begin
      next_b = read_out(stored(memory[addr[1]], addr[1]), 1);
    end
    if (men[0] && wen[0]) begin
      memory[addr[0]] <= stored(written(memory[addr[0]], (memory[addr[0]] & ~bm[0]) | (din[0] & bm[0]), 0), addr[0]);
    end
    if (men[1] && wen[1]) begin
      memory[addr[1]] <= stored(written(memory[addr[1]], (memory[addr[1]] & ~bm[1]) | (din[1] & bm[1]), 1), addr[1]);
    end
    a_dout <= next_a;
    b_dout <= next_b;
  end

endmodule
