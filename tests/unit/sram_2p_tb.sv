// Unit test of the SRAM wrappers' read select against release 3.0's wrappers

// One wrapper beside its release 3.0 twin and a bare macro core on the same pins. The read select
// is forced and released where a scan load would set it, and keeps its level until the next load or
// reset, since it only holds itself.
module sram_2p_lane #(
  parameter int WIDTH = 16
) (
  input logic clk,
  input logic rst_n,
  input int   cycle
);

  localparam string NAME = (WIDTH == 16) ? "256x16" : "256x32";
  localparam int    WORDS = 256;
  localparam int    SHOWN = 10;

  logic             test_mode;
  logic             a_men;
  logic             a_wen;
  logic             a_ren;
  logic [7:0]       a_addr;
  logic [WIDTH-1:0] a_din;
  logic             b_men;
  logic             b_wen;
  logic             b_ren;
  logic [7:0]       b_addr;
  logic [WIDTH-1:0] b_din;
  logic             bist_en;
  logic             bist_a_men;
  logic             bist_a_wen;
  logic             bist_a_ren;
  logic [7:0]       bist_a_addr;
  logic [WIDTH-1:0] bist_a_din;
  logic             bist_b_men;
  logic             bist_b_wen;
  logic             bist_b_ren;
  logic [7:0]       bist_b_addr;
  logic [WIDTH-1:0] bist_b_din;

  logic [WIDTH-1:0] a_q;
  logic [WIDTH-1:0] b_q;
  logic [WIDTH-1:0] a_q_r30;
  logic [WIDTH-1:0] b_q_r30;
  logic [WIDTH-1:0] a_dout;
  logic [WIDTH-1:0] b_dout;
  logic             read_select;

  if (WIDTH == 16) begin : wrappers
    sram_2p_256x16 u_new (.*);
    sram_2p_256x16_r30 u_twin (.*, .a_q(a_q_r30), .b_q(b_q_r30));
  end else begin : wrappers
    sram_2p_256x32 u_new (.*);
    sram_2p_256x32_r30 u_twin (.*, .a_q(a_q_r30), .b_q(b_q_r30));
  end

  assign read_select = wrappers.u_new.read_select;

  // Reference read data, from the kit's core with the wrappers' ties
  SRAM_2P_behavioral_bm_bist #(
    .P_DATA_WIDTH (WIDTH),
    .P_ADDR_WIDTH (8)
  ) u_macro (
    .A_CLK       (clk),
    .A_DLY       (1'b1),
    .A_MEN       (a_men),
    .A_ADDR      (a_addr),
    .A_DIN       (a_din),
    .A_BM        ({WIDTH{1'b1}}),
    .A_WEN       (a_wen),
    .A_REN       (a_ren),
    .A_DOUT      (a_dout),
    .A_BIST_EN   (bist_en),
    .A_BIST_ADDR (bist_a_addr),
    .A_BIST_DIN  (bist_a_din),
    .A_BIST_BM   ({WIDTH{1'b1}}),
    .A_BIST_MEN  (bist_a_men),
    .A_BIST_WEN  (bist_a_wen),
    .A_BIST_REN  (bist_a_ren),
    .A_BIST_CLK  (clk),
    .B_CLK       (clk),
    .B_DLY       (1'b1),
    .B_MEN       (b_men),
    .B_ADDR      (b_addr),
    .B_DIN       (b_din),
    .B_BM        ({WIDTH{1'b1}}),
    .B_WEN       (b_wen),
    .B_REN       (b_ren),
    .B_DOUT      (b_dout),
    .B_BIST_EN   (bist_en),
    .B_BIST_ADDR (bist_b_addr),
    .B_BIST_DIN  (bist_b_din),
    .B_BIST_BM   ({WIDTH{1'b1}}),
    .B_BIST_MEN  (bist_b_men),
    .B_BIST_WEN  (bist_b_wen),
    .B_BIST_REN  (bist_b_ren),
    .B_BIST_CLK  (clk)
  );

  int errors;
  int functional;
  int functional_selected;
  int bypassed;
  int selected;
  int bist_cycles;
  int collisions;
  int loads [2];
  int held;
  int longest;
  int resets;
  int resets_selected;

  function automatic void fail(input string message);
    errors++;
    if (errors <= SHOWN) begin
      $error("sram_2p: FAIL cycle %0d: %s %s", cycle, NAME, message);
    end
  endfunction

  // Read select model
  logic select_expect = 1'b0;
  bit   after_reset = 1'b1;

  always @(negedge rst_n) begin
    if (select_expect) begin
      resets_selected++;
    end
    resets++;
    select_expect = 1'b0;
    after_reset = 1'b1;
    held = 0;
  end

  // Stimulus. Each port writes its own half of the words first, reading them through, so that every later
  // read returns known data. Writes of both ports to one word in one cycle are moved one word apart
  // because the macro leaves such a word undefined.
  initial begin
    int  mode_kind;
    int  mode_left;
    int  load_left;
    bit  level;
    bit  a_write;
    bit  b_write;

    // Every lane starts from the run's seed with a stream of its own.
    void'($urandom($urandom ^ WIDTH));
    mode_left = 0;
    load_left = $urandom_range(1, 4);
    for (int step = 0; ; step++) begin
      if (mode_left == 0) begin
        mode_kind = $urandom_range(0, 2);
        mode_left = $urandom_range(1, 40);
      end
      mode_left--;
      test_mode = (mode_kind == 2) ? 1'($urandom) : 1'(mode_kind);

      {a_men, a_wen, a_ren, b_men, b_wen, b_ren} = 6'($urandom);
      {bist_en, bist_a_men, bist_a_wen, bist_a_ren, bist_b_men, bist_b_wen, bist_b_ren} = 7'($urandom);
      {a_addr, b_addr, bist_a_addr, bist_b_addr} = $urandom;
      {a_din, bist_a_din} = {$urandom, $urandom};
      {b_din, bist_b_din} = {$urandom, $urandom};

      if (step < WORDS / 2) begin
        {bist_en, a_men, a_wen, a_ren, b_men, b_wen, b_ren} = 7'b0111111;
        a_addr = 8'(step);
        b_addr = 8'(WORDS - 1 - step);
      end

      a_write = bist_en ? bist_a_men && bist_a_wen : a_men && a_wen;
      b_write = bist_en ? bist_b_men && bist_b_wen : b_men && b_wen;
      if (a_write && b_write && (bist_en ? bist_a_addr == bist_b_addr : a_addr == b_addr)) begin
        collisions++;
        if (bist_en) begin
          bist_b_addr[0] = ~bist_b_addr[0];
        end else begin
          b_addr[0] = ~b_addr[0];
        end
      end
      bist_cycles += bist_en;

      // read select load, between two edges
      #1;
      if (rst_n) begin
        load_left--;
        if (load_left == 0) begin
          level = 1'($urandom);
          force wrappers.u_new.read_select = level;
          #1;
          release wrappers.u_new.read_select;
          select_expect = level;
          after_reset = 1'b0;
          loads[level]++;
          held = 0;
          load_left = ($urandom_range(0, 1) == 0) ? $urandom_range(1, 4) : $urandom_range(5, 300);
        end
      end

      @(posedge clk);
      #1;
    end
  end

  // Checks, between two edges, of the last edge against what was recorded before it
  bit               armed = 1'b0;
  bit               was_reset = 1'b1;
  bit               last_mode;
  bit               last_select;
  logic [WIDTH-1:0] last_a_dout;
  logic [WIDTH-1:0] last_b_dout;

  function automatic void compare(input string port, input logic [WIDTH-1:0] q, input logic [WIDTH-1:0] twin,
                                  input logic [WIDTH-1:0] data);
    if (!last_mode) begin
      if (q !== twin || q !== data) begin
        fail($sformatf("%s %h, release 3.0 %h, read data %h with test_mode 0 and read_select %b", port, q, twin,
                       data, last_select));
      end
    end else if (!last_select) begin
      if (q !== twin) begin
        fail($sformatf("%s %h, release 3.0's bypass %h with test_mode 1 and read_select 0", port, q, twin));
      end
    end else if (q !== data) begin
      fail($sformatf("%s %h, read data %h of the cycle before with test_mode 1 and read_select 1", port, q, data));
    end
  endfunction

  always @(negedge clk) begin
    if (read_select !== select_expect) begin
      if (select_expect) begin
        fail($sformatf("read_select %b, loaded 1, edges since the load %0d", read_select, held));
      end else if (after_reset) begin
        fail($sformatf("read_select %b after reset", read_select));
      end else begin
        fail($sformatf("read_select %b, loaded 0, edges since the load %0d", read_select, held));
      end
    end

    if (!rst_n || was_reset) begin
      if (a_q !== '0 || b_q !== '0 || a_q_r30 !== '0 || b_q_r30 !== '0) begin
        fail($sformatf("a_q %h b_q %h, release 3.0 %h %h, in or just after reset", a_q, b_q, a_q_r30, b_q_r30));
      end
    end else if (armed) begin
      compare("a_q", a_q, a_q_r30, last_a_dout);
      compare("b_q", b_q, b_q_r30, last_b_dout);
      if (!last_mode) begin
        functional++;
        functional_selected += last_select;
      end else if (!last_select) begin
        bypassed++;
      end else begin
        selected++;
      end
    end

    if (cycle >= WORDS / 2 && $isunknown({a_dout, b_dout})) begin
      fail($sformatf("read data %h %h unknown after the words were written", a_dout, b_dout));
    end

    armed = rst_n;
    was_reset = !rst_n;
    last_mode = test_mode;
    last_select = select_expect;
    last_a_dout = a_dout;
    last_b_dout = b_dout;
    if (select_expect) begin
      held++;
      longest = (held > longest) ? held : longest;
    end
  end

endmodule

module sram_2p_tb;

  localparam int CYCLES = 20000;
  localparam int LEAST = 1000;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic rst_n = 1'b0;
  int   cycle = 0;
  int   short = 0;

  always @(posedge clk) begin
    cycle++;
  end

  sram_2p_lane #(.WIDTH(16)) u_x16 (.*);
  sram_2p_lane #(.WIDTH(32)) u_x32 (.*);

  function automatic string tally(input string name, input int errors, input int functional,
                                  input int functional_selected, input int bypassed, input int selected,
                                  input int loads_0, input int loads_1, input int longest, input int resets,
                                  input int resets_selected, input int bist_cycles, input int collisions);
    if (functional < LEAST || bypassed < LEAST || selected < LEAST || functional_selected < LEAST / 10) begin
      short++;
      $error("sram_2p: FAIL %s: %0d functional (%0d with read_select 1), %0d bypass, %0d read selected cycles, under %0d",
             name, functional, functional_selected, bypassed, selected, LEAST);
    end
    if (loads_1 < 20 || longest < 100 || resets_selected < 5) begin
      short++;
      $error("sram_2p: FAIL %s: %0d loads of read_select 1, held at most %0d cycles, %0d resets cleared it", name,
             loads_1, longest, resets_selected);
    end
    return $sformatf("%s %0d functional (%0d with read_select 1), %0d bypass, %0d read selected, %0d BIST cycles, %0d collisions moved, read_select loaded %0d times 0 and %0d times 1, held up to %0d cycles, cleared by %0d of %0d resets",
                     name, functional, functional_selected, bypassed, selected, bist_cycles, collisions, loads_0,
                     loads_1, longest, resets_selected, resets);
  endfunction

  // Resets of one to three cycles, at random
  initial begin
    string summary_16;
    string summary_32;

    repeat (2) @(posedge clk);
    #1;
    rst_n = 1'b1;
    while (cycle < CYCLES) begin
      @(posedge clk);
      if ($urandom_range(0, 299) == 0) begin
        #1;
        rst_n = 1'b0;
        repeat ($urandom_range(1, 3)) @(posedge clk);
        #1;
        rst_n = 1'b1;
      end
    end
    @(negedge clk);

    summary_16 = tally("256x16", u_x16.errors, u_x16.functional, u_x16.functional_selected, u_x16.bypassed,
                       u_x16.selected, u_x16.loads[0], u_x16.loads[1], u_x16.longest, u_x16.resets,
                       u_x16.resets_selected, u_x16.bist_cycles, u_x16.collisions);
    summary_32 = tally("256x32", u_x32.errors, u_x32.functional, u_x32.functional_selected, u_x32.bypassed,
                       u_x32.selected, u_x32.loads[0], u_x32.loads[1], u_x32.longest, u_x32.resets,
                       u_x32.resets_selected, u_x32.bist_cycles, u_x32.collisions);
    if (u_x16.errors + u_x32.errors + short == 0) begin
      $display("sram_2p: PASS %0d cycles; %s; %s", cycle, summary_16, summary_32);
    end else begin
      $display("sram_2p: FAIL %0d errors at 256x16, %0d at 256x32", u_x16.errors, u_x32.errors);
    end
    $finish;
  end

  initial begin
    #(10 * 2 * CYCLES);
    $error("sram_2p: FAIL time-out");
    $finish;
  end

endmodule
