`timescale 1ns / 1ps
// Open and defined cases of the SRAM datasheet on one macro of each width, with whichever model
// the run compiles
module sram_strict_tb;

  logic clock = 0;
  always #5 clock = ~clock;

  sram_strict_cases #(.WIDTH(16)) narrow (clock);
  sram_strict_cases #(.WIDTH(32)) wide (clock);

  initial begin
    wait (narrow.done && wide.done);
    $display("cases %0d, failed %0d", narrow.cases + wide.cases, narrow.failed + wide.failed);
    if (narrow.failed + wide.failed == 0 && narrow.cases > 0 && wide.cases > 0)
      $display("SRAM BENCH PASS");
    else
      $display("SRAM BENCH FAIL");
    $finish;
  end

  initial begin
    #100us;
    $display("SRAM BENCH FAIL: watchdog");
    $finish;
  end

endmodule


module sram_strict_cases #(
  parameter int WIDTH = 16
) (
  input clock
);

  localparam string MACRO = WIDTH == 32 ? "RM_IHPSG13_2P_256x32_c2_bm_bist" : "RM_IHPSG13_2P_256x16_c2_bm_bist";
  localparam logic [WIDTH-1:0] LOW_HALF = {WIDTH / 2{1'b1}};

  // pins by port, 0 for A and 1 for B
  logic men [2];
  logic wen [2];
  logic ren [2];
  logic [7:0] address [2];
  logic [WIDTH-1:0] din [2];
  logic [WIDTH-1:0] bm [2];
  logic bist_en [2];
  logic bist_men [2];
  logic bist_wen [2];
  logic bist_ren [2];
  logic [7:0] bist_address [2];
  logic [WIDTH-1:0] bist_din [2];
  logic [WIDTH-1:0] bist_bm [2];
  logic dly [2];
  wire [WIDTH-1:0] dout [2];

  // Port B's clock runs 0.1 ns behind A's, within one cycle, so that A's edge is always the first.
  logic a_clock_unknown = 0;
  wire a_clock = a_clock_unknown && clock ? 1'bx : clock;
  wire b_clock;
  assign #0.1 b_clock = clock;

  int cases = 0;
  int failed = 0;
  bit done = 0;
  string name;
  string problem;

  if (WIDTH == 32) begin : wide_macro
    RM_IHPSG13_2P_256x32_c2_bm_bist macro (
      .A_CLK(a_clock), .A_MEN(men[0]), .A_WEN(wen[0]), .A_REN(ren[0]), .A_ADDR(address[0]), .A_DIN(din[0]),
      .A_DLY(dly[0]), .A_DOUT(dout[0]), .A_BM(bm[0]), .A_BIST_CLK(a_clock), .A_BIST_EN(bist_en[0]),
      .A_BIST_MEN(bist_men[0]), .A_BIST_WEN(bist_wen[0]), .A_BIST_REN(bist_ren[0]),
      .A_BIST_ADDR(bist_address[0]), .A_BIST_DIN(bist_din[0]), .A_BIST_BM(bist_bm[0]),
      .B_CLK(b_clock), .B_MEN(men[1]), .B_WEN(wen[1]), .B_REN(ren[1]), .B_ADDR(address[1]), .B_DIN(din[1]),
      .B_DLY(dly[1]), .B_DOUT(dout[1]), .B_BM(bm[1]), .B_BIST_CLK(b_clock), .B_BIST_EN(bist_en[1]),
      .B_BIST_MEN(bist_men[1]), .B_BIST_WEN(bist_wen[1]), .B_BIST_REN(bist_ren[1]),
      .B_BIST_ADDR(bist_address[1]), .B_BIST_DIN(bist_din[1]), .B_BIST_BM(bist_bm[1]));
  end else begin : narrow_macro
    RM_IHPSG13_2P_256x16_c2_bm_bist macro (
      .A_CLK(a_clock), .A_MEN(men[0]), .A_WEN(wen[0]), .A_REN(ren[0]), .A_ADDR(address[0]), .A_DIN(din[0]),
      .A_DLY(dly[0]), .A_DOUT(dout[0]), .A_BM(bm[0]), .A_BIST_CLK(a_clock), .A_BIST_EN(bist_en[0]),
      .A_BIST_MEN(bist_men[0]), .A_BIST_WEN(bist_wen[0]), .A_BIST_REN(bist_ren[0]),
      .A_BIST_ADDR(bist_address[0]), .A_BIST_DIN(bist_din[0]), .A_BIST_BM(bist_bm[0]),
      .B_CLK(b_clock), .B_MEN(men[1]), .B_WEN(wen[1]), .B_REN(ren[1]), .B_ADDR(address[1]), .B_DIN(din[1]),
      .B_DLY(dly[1]), .B_DOUT(dout[1]), .B_BM(bm[1]), .B_BIST_CLK(b_clock), .B_BIST_EN(bist_en[1]),
      .B_BIST_MEN(bist_men[1]), .B_BIST_WEN(bist_wen[1]), .B_BIST_REN(bist_ren[1]),
      .B_BIST_ADDR(bist_address[1]), .B_BIST_DIN(bist_din[1]), .B_BIST_BM(bist_bm[1]));
  end

  // stimulus

  function automatic logic [WIDTH-1:0] data(input int word, input int variant = 0);
    logic [WIDTH-1:0] value;
    for (int i = 0; i < WIDTH; i += 8)
      value[i +: 8] = 8'(word * 37 + i * 11 + variant * 101 + 5);
    return value;
  endfunction

  task automatic idle(input int port);
    men[port] = 0;
    wen[port] = 0;
    ren[port] = 0;
    bist_men[port] = 0;
    bist_wen[port] = 0;
    bist_ren[port] = 0;
    bm[port] = '1;
    bist_bm[port] = '1;
    dly[port] = 1;
  endtask

  // one access on the pins that BIST_EN selects
  task automatic operate(input int port, input logic enable, input logic write, input logic read,
                         input logic [7:0] word, input logic [WIDTH-1:0] value, input logic [WIDTH-1:0] mask = '1);
    idle(port);
    if (bist_en[port] === 1'b1) begin
      bist_men[port] = enable;
      bist_wen[port] = write;
      bist_ren[port] = read;
      bist_address[port] = word;
      bist_din[port] = value;
      bist_bm[port] = mask;
    end else begin
      men[port] = enable;
      wen[port] = write;
      ren[port] = read;
      address[port] = word;
      din[port] = value;
      bm[port] = mask;
    end
  endtask

  task automatic write(input int port, input logic [7:0] word, input logic [WIDTH-1:0] value,
                       input logic [WIDTH-1:0] mask = '1);
    operate(port, 1, 1, 0, word, value, mask);
  endtask

  task automatic read(input int port, input logic [7:0] word);
    operate(port, 1, 0, 1, word, 'x);
  endtask

  // Inputs change at the falling edge and outputs are looked at there.
  task automatic step(input int count = 1);
    repeat (count) begin
      @(posedge clock);
      @(negedge clock);
      idle(0);
      idle(1);
    end
  endtask

  task automatic prepare(input int word, input int variant = 0);
    write(0, word, data(word, variant));
    step();
  endtask

  // a word's content through a defined read of port B
  task automatic peek(input int word, output logic [WIDTH-1:0] value);
    read(1, word);
    step();
    value = dout[1];
  endtask

  // Both BIST_EN to a level, with no access in the cycles before and after the change
  task automatic switch_bist(input logic level);
    step(2);
    bist_en[0] = level;
    bist_en[1] = level;
    step(2);
  endtask

  // verdicts

  task automatic start(input string case_name);
    name = case_name;
    problem = "";
  endtask

  function automatic void want_known(input string what, input logic [WIDTH-1:0] seen, input logic [WIDTH-1:0] want);
    if (problem == "" && seen !== want)
      problem = $sformatf("%s is %h, expected %h", what, seen, want);
  endfunction

  function automatic void want_unknown(input string what, input logic [WIDTH-1:0] seen,
                                       input logic [WIDTH-1:0] bits = '1);
    for (int i = 0; i < WIDTH; i++)
      if (problem == "" && bits[i] && seen[i] !== 1'bx)
        problem = $sformatf("%s is %h, expected unknown in bit %0d", what, seen, i);
  endfunction

  task automatic finish();
    cases++;
    if (problem == "") begin
      $display("case %s %s: PASS", MACRO, name);
    end else begin
      failed++;
      $display("case %s %s: FAIL %s", MACRO, name, problem);
    end
  endtask

  logic [WIDTH-1:0] seen;

  initial begin
    bist_en = '{1'b0, 1'b0};
    idle(0);
    idle(1);
    step(3);

    // defined operations

    start("write_then_read");
    prepare(3);
    read(1, 3);
    step();
    want_known("B_DOUT", dout[1], data(3));
    finish();

    start("write_through");
    operate(0, 1, 1, 1, 4, data(4));
    step();
    want_known("A_DOUT", dout[0], data(4));
    peek(4, seen);
    want_known("word 4", seen, data(4));
    finish();

    start("masked_write_keeps");
    prepare(5);
    write(1, 5, data(5, 1), LOW_HALF);
    step();
    peek(5, seen);
    want_known("word 5", seen, data(5) & ~LOW_HALF | data(5, 1) & LOW_HALF);
    finish();

    start("hold");
    read(0, 3);
    step();
    step();
    want_known("A_DOUT after no operation", dout[0], data(3));
    write(0, 20, data(20));
    step();
    want_known("A_DOUT after a write", dout[0], data(3));
    finish();

    start("both_read");
    read(0, 3);
    read(1, 3);
    step();
    want_known("A_DOUT", dout[0], data(3));
    want_known("B_DOUT", dout[1], data(3));
    finish();

    start("different_words");
    prepare(9);
    write(0, 8, data(8));
    read(1, 9);
    step();
    want_known("B_DOUT", dout[1], data(9));
    finish();

    start("bist_steady");
    switch_bist(1);
    write(0, 30, data(30));
    step();
    read(1, 30);
    step();
    want_known("B_DOUT through the BIST pins", dout[1], data(30));
    switch_bist(0);
    peek(30, seen);
    want_known("word 30 after two idle BIST_EN changes", seen, data(30));
    finish();

    // open cases

    start("both_write");
    write(0, 7, data(7));
    write(1, 7, data(7, 1));
    step();
    peek(7, seen);
    want_unknown("word 7", seen);
    finish();

    start("read_while_written_b");
    prepare(8);
    write(0, 8, data(8, 1));
    read(1, 8);
    step();
    want_unknown("B_DOUT", dout[1]);
    finish();

    start("read_while_written_a");
    prepare(9);
    read(0, 9);
    write(1, 9, data(9, 1));
    step();
    want_unknown("A_DOUT", dout[0]);
    finish();

    start("unknown_address_write");
    prepare(10);
    prepare(11);
    prepare(12);
    write(0, 8'b0000_101x, data(10, 1));
    step();
    peek(10, seen);
    want_unknown("word 10", seen);
    peek(11, seen);
    want_unknown("word 11", seen);
    peek(12, seen);
    want_known("word 12, which the known address bits exclude", seen, data(12));
    finish();

    start("unknown_address_read");
    read(1, 'x);
    step();
    want_unknown("B_DOUT", dout[1]);
    finish();

    start("unknown_men");
    prepare(13);
    operate(0, 1'bx, 1, 0, 13, data(13, 1));
    step();
    peek(13, seen);
    want_unknown("word 13", seen);
    finish();

    start("unknown_wen");
    prepare(14);
    operate(0, 1, 1'bx, 0, 14, data(14, 1));
    step();
    peek(14, seen);
    want_unknown("word 14", seen);
    finish();

    start("unknown_ren");
    read(1, 3);
    step();
    operate(1, 1, 0, 1'bx, 3, 'x);
    step();
    want_unknown("B_DOUT", dout[1]);
    finish();

    start("bist_change_before");
    prepare(15);
    step(2);
    bist_en = '{1'b1, 1'b1};
    read(1, 15);
    step();
    want_unknown("B_DOUT", dout[1]);
    switch_bist(0);
    peek(15, seen);
    want_unknown("word 15", seen);
    finish();

    start("bist_change_after");
    prepare(16);
    step(2);
    read(1, 16);
    @(posedge clock);
    @(negedge clock);
    idle(0);
    idle(1);
    bist_en = '{1'b1, 1'b1};
    #1;
    want_unknown("B_DOUT", dout[1]);
    switch_bist(0);
    peek(16, seen);
    want_unknown("word 16", seen);
    finish();

    start("bist_unknown");
    prepare(17);
    step(2);
    bist_en[0] = 1'bx;
    write(0, 17, data(17, 1));
    step();
    switch_bist(0);
    peek(17, seen);
    want_unknown("word 17", seen);
    finish();

    start("masked_write_through");
    prepare(18);
    operate(0, 1, 1, 1, 18, data(18, 1), LOW_HALF);
    step();
    want_unknown("A_DOUT", dout[0], ~LOW_HALF);
    want_known("A_DOUT written bits", dout[0] & LOW_HALF, data(18, 1) & LOW_HALF);
    finish();

    start("unknown_mask");
    prepare(19);
    write(0, 19, data(19, 1), {{WIDTH - 1{1'b1}}, 1'bx});
    step();
    peek(19, seen);
    want_unknown("word 19", seen, 1);
    want_known("word 19 above bit 0", seen | 1, data(19, 1) | 1);
    finish();

    start("dly_low");
    prepare(21);
    write(0, 21, data(21, 1));
    dly[0] = 0;
    step();
    peek(21, seen);
    want_unknown("word 21", seen);
    finish();

    start("unknown_clock");
    prepare(22);
    write(0, 22, data(22, 1));
    a_clock_unknown = 1;
    step();
    a_clock_unknown = 0;
    peek(22, seen);
    want_unknown("word 22", seen);
    finish();

    done = 1;
  end

endmodule
