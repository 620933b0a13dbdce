`timescale 1ns / 1ps
// Two-port SRAM model for the netlist benches that gives unknown wherever the macros' datasheet
// leaves the result open. It follows the kit's model where the datasheet defines the operation:
// BIST_EN selects the BIST or functional pins, a write stores the bits whose BM is 1, a read or a
// write-through updates DOUT and every other cycle holds it. Accesses of both ports to one word,
// unknown controls and accesses next to a BIST_EN change make the word or the read data unknown.
module sram_strict #(
  parameter int WIDTH = 32,
  parameter int ADDRESS = 8
) (
  input                A_CLK,
  input                A_MEN,
  input                A_WEN,
  input                A_REN,
  input  [ADDRESS-1:0] A_ADDR,
  input  [WIDTH-1:0]   A_DIN,
  input                A_DLY,
  output [WIDTH-1:0]   A_DOUT,
  input  [WIDTH-1:0]   A_BM,
  input                A_BIST_CLK,
  input                A_BIST_EN,
  input                A_BIST_MEN,
  input                A_BIST_WEN,
  input                A_BIST_REN,
  input  [ADDRESS-1:0] A_BIST_ADDR,
  input  [WIDTH-1:0]   A_BIST_DIN,
  input  [WIDTH-1:0]   A_BIST_BM,
  input                B_CLK,
  input                B_MEN,
  input                B_WEN,
  input                B_REN,
  input  [ADDRESS-1:0] B_ADDR,
  input  [WIDTH-1:0]   B_DIN,
  input                B_DLY,
  output [WIDTH-1:0]   B_DOUT,
  input  [WIDTH-1:0]   B_BM,
  input                B_BIST_CLK,
  input                B_BIST_EN,
  input                B_BIST_MEN,
  input                B_BIST_WEN,
  input                B_BIST_REN,
  input  [ADDRESS-1:0] B_BIST_ADDR,
  input  [WIDTH-1:0]   B_BIST_DIN,
  input  [WIDTH-1:0]   B_BIST_BM
);

  localparam int WORDS = 2 ** ADDRESS;
  // Edges of the two ports closer than this count as one cycle. Both ports run on the SRAM clock
  // and differ only by the tree's skew, and the window stays under half the 7.27 ns core period.
  localparam realtime SAME_CYCLE = 2ns;

  // A word is valid only while its stamp equals the epoch, so that one step forgets every word.
  logic [WIDTH-1:0] words [WORDS];
  int unsigned stamp [WORDS];
  int unsigned epoch = 1;
  logic [WIDTH-1:0] dout [2];

  // each port's last edge
  realtime edge_time [2] = '{-1.0e9, -1.0e9};
  logic bist_level [2] = '{1'bx, 1'bx};
  bit bist_changed [2];
  bit active [2];
  bit flagged [2];
  bit may_write [2];
  bit may_read [2];
  bit any_word [2];
  logic [ADDRESS-1:0] last_address [2];

  // open cases met
  int both_written = 0;
  int read_written = 0;
  int unknown_control = 0;
  int bist_window = 0;
  int masked_through = 0;

  assign A_DOUT = dout[0];
  assign B_DOUT = dout[1];

  // BIST multiplexer, where an unknown BIST_EN merges both sides bit by bit
  wire a_clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire b_clock = B_BIST_EN ? B_BIST_CLK : B_CLK;

  initial begin
    dout[0] = 'x;
    dout[1] = 'x;
    $display("strict SRAM model in %m, %0d words of %0d bits", WORDS, WIDTH);
  end

  function automatic bit known(input logic value);
    return value === 1'b0 || value === 1'b1;
  endfunction

  function automatic bit valid_address(input logic [ADDRESS-1:0] address);
    return !$isunknown(address);
  endfunction

  // 1 where a word's address agrees with every known bit of an address
  function automatic bit candidate(input int word, input logic [ADDRESS-1:0] address);
    for (int i = 0; i < ADDRESS; i++)
      if (known(address[i]) && address[i] !== word[i])
        return 0;
    return 1;
  endfunction

  function automatic bit overlap(input logic [ADDRESS-1:0] first, input logic [ADDRESS-1:0] second);
    for (int i = 0; i < ADDRESS; i++)
      if (known(first[i]) && known(second[i]) && first[i] !== second[i])
        return 0;
    return 1;
  endfunction

  function automatic logic [WIDTH-1:0] content(input int word);
    return stamp[word] == epoch ? words[word] : 'x;
  endfunction

  // Every word and the read data unknown, for the pattern bench at the start of a capture
  task automatic forget();
    epoch++;
    dout[0] = 'x;
    dout[1] = 'x;
  endtask

  // An access that the datasheet does not allow may have written any word. It leaves every word
  // and its read data unknown, and the other port's read in the same cycle too.
  task automatic disallow(input int port);
    int other;
    other = 1 - port;
    epoch <= epoch + 1;
    dout[port] <= 'x;
    if (may_read[other] && edge_time[port] - edge_time[other] < SAME_CYCLE
        && edge_time[other] - edge_time[port] < SAME_CYCLE)
      dout[other] <= 'x;
    flagged[port] = 1;
    bist_window++;
  endtask

  // Bits that a possible write leaves unknown in every word it may reach
  task automatic spoil(input logic [ADDRESS-1:0] address, input logic [WIDTH-1:0] reach,
                       input bit every, input bit other_too, input logic [ADDRESS-1:0] other_address);
    for (int word = 0; word < WORDS; word++)
      if ((every || candidate(word, address)) && (!other_too || candidate(word, other_address))) begin
        words[word] <= content(word) & ~reach | {WIDTH{1'bx}} & reach;
        stamp[word] <= epoch;
      end
  endtask

  task automatic access(input int port, input bit sure_edge, input logic bist, input logic men,
                        input logic wen, input logic ren, input logic [ADDRESS-1:0] address,
                        input logic [WIDTH-1:0] din, input logic [WIDTH-1:0] bm, input logic dly,
                        input logic functional_men, input logic bist_men);
    int other;
    bit steady;
    bit write_may;
    bit write_sure;
    bit read_may;
    bit read_sure;
    logic [WIDTH-1:0] written;
    logic [WIDTH-1:0] reach;
    logic [WIDTH-1:0] value;
    other = 1 - port;

    // BIST_EN window
    steady = known(bist) && bist === bist_level[port] && !bist_changed[port];
    bist_level[port] = bist;
    bist_changed[port] = 0;
    edge_time[port] = $realtime;
    active[port] = functional_men !== 1'b0 || bist_men !== 1'b0;
    flagged[port] = 0;
    if (active[port] && !steady) begin
      may_write[port] = 1;
      may_read[port] = 1;
      any_word[port] = 1;
      last_address[port] = address;
      disallow(port);
      return;
    end

    write_may = men !== 1'b0 && wen !== 1'b0;
    write_sure = sure_edge && men === 1'b1 && wen === 1'b1 && dly === 1'b1;
    read_may = men !== 1'b0 && ren !== 1'b0;
    read_sure = sure_edge && men === 1'b1 && ren === 1'b1 && known(wen) && dly === 1'b1;

    // write
    if (write_may) begin
      for (int i = 0; i < WIDTH; i++)
        reach[i] = bm[i] !== 1'b0;
      if (write_sure && valid_address(address)) begin
        written = content(address);
        for (int i = 0; i < WIDTH; i++)
          if (bm[i] === 1'b1)
            written[i] = din[i];
          else if (bm[i] !== 1'b0)
            written[i] = 1'bx;
        if ($isunknown(bm))
          unknown_control++;
        words[address] <= written;
        stamp[address] <= epoch;
      end else begin
        spoil(address, reach, 0, 0, address);
        unknown_control++;
      end
    end

    // read data
    if (read_may) begin
      if (!read_sure) begin
        value = 'x;
        unknown_control++;
      end else if (wen === 1'b0) begin
        value = valid_address(address) ? content(address) : 'x;
        if (!valid_address(address))
          unknown_control++;
      end else begin
        for (int i = 0; i < WIDTH; i++)
          value[i] = bm[i] === 1'b1 ? din[i] : 1'bx;
        if (bm !== '1)
          masked_through++;
      end
      dout[port] <= value;
    end

    // the other port in the same cycle
    if (edge_time[port] - edge_time[other] < SAME_CYCLE
        && (write_may || read_may) && (may_write[other] || may_read[other])
        && (any_word[other] || overlap(address, last_address[other]))) begin
      if (write_may && may_write[other]) begin
        for (int i = 0; i < WIDTH; i++)
          reach[i] = 1'b1;
        spoil(address, reach, 0, !any_word[other], last_address[other]);
        both_written++;
      end
      if (write_may && may_read[other]) begin
        dout[other] <= 'x;
        read_written++;
      end
      if (read_may && may_write[other]) begin
        dout[port] <= 'x;
        read_written++;
      end
    end

    may_write[port] = write_may;
    may_read[port] = read_may;
    any_word[port] = 0;
    last_address[port] = address;
  endtask

  // A BIST_EN change after an access makes the access one that the datasheet does not allow,
  // which is known only at the change.
  task automatic bist_change(input int port);
    if (!bist_changed[port] && active[port] && !flagged[port])
      disallow(port);
    bist_changed[port] = 1;
  endtask

  always @(A_BIST_EN)
    bist_change(0);

  always @(B_BIST_EN)
    bist_change(1);

  // Rising edges, where one from or to an unknown level may or may not have happened. The pins are
  // taken where the edge arrives, as in the kit's model, so in a zero-delay run the SRAM clock must
  // reach the macro before the registers that drive its pins change.
  logic a_before = 1'bx;
  logic b_before = 1'bx;

  always @(a_clock) begin
    if (a_clock !== 1'b0 && a_before !== 1'b1 && !(a_clock === 1'bx && a_before === 1'bx))
      access(0, a_before === 1'b0 && a_clock === 1'b1, A_BIST_EN,
             A_BIST_EN ? A_BIST_MEN : A_MEN, A_BIST_EN ? A_BIST_WEN : A_WEN,
             A_BIST_EN ? A_BIST_REN : A_REN, A_BIST_EN ? A_BIST_ADDR : A_ADDR,
             A_BIST_EN ? A_BIST_DIN : A_DIN, A_BIST_EN ? A_BIST_BM : A_BM, A_DLY, A_MEN, A_BIST_MEN);
    a_before = a_clock;
  end

  always @(b_clock) begin
    if (b_clock !== 1'b0 && b_before !== 1'b1 && !(b_clock === 1'bx && b_before === 1'bx))
      access(1, b_before === 1'b0 && b_clock === 1'b1, B_BIST_EN,
             B_BIST_EN ? B_BIST_MEN : B_MEN, B_BIST_EN ? B_BIST_WEN : B_WEN,
             B_BIST_EN ? B_BIST_REN : B_REN, B_BIST_EN ? B_BIST_ADDR : B_ADDR,
             B_BIST_EN ? B_BIST_DIN : B_DIN, B_BIST_EN ? B_BIST_BM : B_BM, B_DLY, B_MEN, B_BIST_MEN);
    b_before = b_clock;
  end

  final
    $display("strict SRAM %m: %0d writes of both ports to one word, %0d reads of a word being written, %0d accesses with unknown controls, %0d accesses next to a BIST_EN change, %0d masked bits written through",
             both_written, read_written, unknown_control, bist_window, masked_through);

endmodule

// The kit's macro names around the model, so that the netlist and its SDF find them
`define SRAM_STRICT_MACRO(NAME, BITS) \
`celldefine \
module NAME ( \
  input A_CLK, A_MEN, A_WEN, A_REN, input [7:0] A_ADDR, input [BITS-1:0] A_DIN, input A_DLY, \
  output [BITS-1:0] A_DOUT, input [BITS-1:0] A_BM, input A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, \
  input A_BIST_REN, input [7:0] A_BIST_ADDR, input [BITS-1:0] A_BIST_DIN, A_BIST_BM, \
  input B_CLK, B_MEN, B_WEN, B_REN, input [7:0] B_ADDR, input [BITS-1:0] B_DIN, input B_DLY, \
  output [BITS-1:0] B_DOUT, input [BITS-1:0] B_BM, input B_BIST_CLK, B_BIST_EN, B_BIST_MEN, B_BIST_WEN, \
  input B_BIST_REN, input [7:0] B_BIST_ADDR, input [BITS-1:0] B_BIST_DIN, B_BIST_BM); \
  sram_strict #(.WIDTH(BITS), .ADDRESS(8)) core (.*); \
endmodule \
`endcelldefine

`SRAM_STRICT_MACRO(RM_IHPSG13_2P_256x32_c2_bm_bist, 32)
`SRAM_STRICT_MACRO(RM_IHPSG13_2P_256x16_c2_bm_bist, 16)
