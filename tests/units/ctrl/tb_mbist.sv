// Unit bench of the memory BIST: sequencer, nine collars and nine wrapped memories
module tb_mbist;

  localparam real CLK_HALF = 3.636;

  logic       clk = 1'b0;
  logic       rst_n = 1'b1;
  logic       bist_run = 1'b0;
  logic       bist_active;
  logic       dp_rst_n;
  logic       bist_en;
  logic       bist_clear;
  logic       bist_data;
  logic [7:0] bist_addr;
  logic       bist_a_men;
  logic       bist_a_wen;
  logic       bist_a_ren;
  logic       bist_a_check;
  logic       bist_a_expect;
  logic       bist_b_men;
  logic       bist_b_wen;
  logic       bist_b_ren;
  logic       bist_b_check;
  logic       bist_b_expect;
  logic [8:0] collar_fail;
  logic       bist_done;
  logic [8:0] bist_fail;

  int errors = 0;
  string fault_path = "";
  logic [8:0] fail_expected = '0;
  int cycle = 0;

  always #(CLK_HALF) clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  mbist u_mbist (
    .clk           (clk),
    .rst_n         (rst_n),
    .bist_run      (bist_run),
    .bist_active   (bist_active),
    .bist_en       (bist_en),
    .bist_clear    (bist_clear),
    .bist_data     (bist_data),
    .bist_addr     (bist_addr),
    .bist_a_men    (bist_a_men),
    .bist_a_wen    (bist_a_wen),
    .bist_a_ren    (bist_a_ren),
    .bist_a_check  (bist_a_check),
    .bist_a_expect (bist_a_expect),
    .bist_b_men    (bist_b_men),
    .bist_b_wen    (bist_b_wen),
    .bist_b_ren    (bist_b_ren),
    .bist_b_check  (bist_b_check),
    .bist_b_expect (bist_b_expect),
    .collar_fail   (collar_fail),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail)
  );

  // Datapath reset as in the core
  reset_sync u_rst_dp (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (bist_active & ~$test$plusargs("bad_hold")),
    .test_mode (1'b0),
    .rst_n_out (dp_rst_n)
  );

  // Functional traffic while the datapath runs: port A writes a counting
  // address, port B reads 100 words behind it
  logic [7:0] traffic_addr;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      traffic_addr <= '0;
    end else begin
      traffic_addr <= traffic_addr + 8'd1;
    end
  end

  logic traffic;
  assign traffic = dp_rst_n & ~$test$plusargs("no_traffic");

  // Bad inputs for the model's checks: traffic that ignores the datapath
  // reset, and port B on the word that port A writes
  logic       traffic_a;
  logic [7:0] traffic_b_addr;
  assign traffic_a = $test$plusargs("bad_guard") ? rst_n : traffic;
  assign traffic_b_addr = $test$plusargs("bad_conflict") ? traffic_addr : traffic_addr - 8'd100;

  for (genvar k = 0; k < 9; k++) begin : ram
    localparam int WIDTH = (k == 0) ? 32 : 16;

    logic             mem_bist_en;
    logic             mem_a_men;
    logic             mem_a_wen;
    logic             mem_a_ren;
    logic [7:0]       mem_a_addr;
    logic [WIDTH-1:0] mem_a_din;
    logic             mem_b_men;
    logic             mem_b_wen;
    logic             mem_b_ren;
    logic [7:0]       mem_b_addr;
    logic [WIDTH-1:0] mem_b_din;
    logic [WIDTH-1:0] a_q;
    logic [WIDTH-1:0] b_q;

    mbist_collar #(
      .WIDTH (WIDTH)
    ) u_collar (
      .clk           (clk),
      .rst_n         (rst_n),
      .bist_en       (bist_en),
      .bist_clear    (bist_clear),
      .bist_data     (bist_data),
      .bist_addr     (bist_addr),
      .bist_a_men    (bist_a_men),
      .bist_a_wen    (bist_a_wen),
      .bist_a_ren    (bist_a_ren),
      .bist_a_check  (bist_a_check),
      .bist_a_expect (bist_a_expect),
      .bist_b_men    (bist_b_men),
      .bist_b_wen    (bist_b_wen),
      .bist_b_ren    (bist_b_ren),
      .bist_b_check  (bist_b_check),
      .bist_b_expect (bist_b_expect),
      .mem_bist_en   (mem_bist_en),
      .mem_a_men     (mem_a_men),
      .mem_a_wen     (mem_a_wen),
      .mem_a_ren     (mem_a_ren),
      .mem_a_addr    (mem_a_addr),
      .mem_a_din     (mem_a_din),
      .mem_b_men     (mem_b_men),
      .mem_b_wen     (mem_b_wen),
      .mem_b_ren     (mem_b_ren),
      .mem_b_addr    (mem_b_addr),
      .mem_b_din     (mem_b_din),
      .a_q           (a_q),
      .b_q           (b_q),
      .fail          (collar_fail[k])
    );

    if (k == 0) begin : dec
      sram_2p_256x32 u_sram (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_mode   (1'b0),
        .a_men       (traffic_a),
        .a_wen       (traffic_a),
        .a_ren       (1'b0),
        .a_addr      (traffic_addr),
        .a_din       ({4{traffic_addr}}),
        .b_men       (traffic),
        .b_wen       (1'b0),
        .b_ren       (traffic),
        .b_addr      (traffic_b_addr),
        .b_din       ('0),
        .bist_en     (mem_bist_en),
        .bist_a_men  (mem_a_men),
        .bist_a_wen  (mem_a_wen),
        .bist_a_ren  (mem_a_ren),
        .bist_a_addr (mem_a_addr),
        .bist_a_din  (mem_a_din),
        .bist_b_men  (mem_b_men),
        .bist_b_wen  (mem_b_wen),
        .bist_b_ren  (mem_b_ren),
        .bist_b_addr (mem_b_addr),
        .bist_b_din  (mem_b_din),
        .a_q         (a_q),
        .b_q         (b_q)
      );
    end else begin : unc
      sram_2p_256x16 u_sram (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_mode   (1'b0),
        .a_men       (traffic_a),
        .a_wen       (traffic_a),
        .a_ren       (1'b0),
        .a_addr      (traffic_addr),
        .a_din       ({2{traffic_addr}}),
        .b_men       (traffic),
        .b_wen       (1'b0),
        .b_ren       (traffic),
        .b_addr      (traffic_b_addr),
        .b_din       ('0),
        .bist_en     (mem_bist_en),
        .bist_a_men  (mem_a_men),
        .bist_a_wen  (mem_a_wen),
        .bist_a_ren  (mem_a_ren),
        .bist_a_addr (mem_a_addr),
        .bist_a_din  (mem_a_din),
        .bist_b_men  (mem_b_men),
        .bist_b_wen  (mem_b_wen),
        .bist_b_ren  (mem_b_ren),
        .bist_b_addr (mem_b_addr),
        .bist_b_din  (mem_b_din),
        .a_q         (a_q),
        .b_q         (b_q)
      );
    end
  end

  // Model path of memory k, as the fault plusarg names it
  function automatic string model_path(input int k);
    if (k == 0) begin
      return "tb_mbist.ram[0].dec.u_sram.u_macro.u_model";
    end
    return $sformatf("tb_mbist.ram[%0d].unc.u_sram.u_macro.u_model", k);
  endfunction

  // The datapath stays in reset whenever the BIST drives the memories
  always @(posedge clk) begin
    if (rst_n && bist_en && dp_rst_n) begin
      $error("datapath out of reset while BIST_EN is high at %0t", $time);
      errors++;
    end
  end

  // Comparisons made on each port of each memory
  int checks_a [9];
  int checks_b [9];

  for (genvar k = 0; k < 9; k++) begin : count
    always @(posedge clk) begin
      if (ram[k].u_collar.a_check[2] === 1'b1) begin
        checks_a[k]++;
      end
      if (ram[k].u_collar.b_check[2] === 1'b1) begin
        checks_b[k]++;
      end
    end
  end

  // Port A reads 1,280 words as the active port and 2,560 as the passive one.
  // Port B, passive first, skips the 128 words not yet written in the first element.
  task automatic check_counts();
    for (int k = 0; k < 9; k++) begin
      if (checks_a[k] != 3840 || checks_b[k] != 3712) begin
        $error("memory %0d made %0d and %0d comparisons, expected 3840 and 3712", k, checks_a[k], checks_b[k]);
        errors++;
      end
      checks_a[k] = 0;
      checks_b[k] = 0;
    end
  endtask

  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  // One complete run, returning its length in clk cycles from the run bit
  task automatic full_run(input logic [8:0] expected, output int length);
    int start;
    int active_cycles;
    #($urandom_range(7000, 0) * 0.001);
    for (int k = 0; k < 9; k++) begin
      checks_a[k] = 0;
      checks_b[k] = 0;
    end
    bist_run = 1'b1;
    start = cycle;
    fork
      begin
        wait (bist_done === 1'b1);
      end
      begin
        wait_cycles(6000);
        $error("no done within 6000 cycles");
        errors++;
      end
    join_any
    disable fork;
    length = cycle - start;
    if (bist_active !== 1'b1) begin
      $error("bist_active low at done");
      errors++;
    end
    if (bist_fail !== expected) begin
      $error("fail bits %b, expected %b", bist_fail, expected);
      errors++;
    end
    $display("run done after %0d cycles, fail %b", length, bist_fail);
    check_counts();

    // Results and datapath hold stay until the run bit falls
    wait_cycles(50);
    if (bist_done !== 1'b1 || bist_fail !== expected || bist_active !== 1'b1) begin
      $error("results or hold not kept after done");
      errors++;
    end
    bist_run = 1'b0;
    wait_cycles(8);
    if (bist_done !== 1'b0 || bist_fail !== 9'd0 || bist_active !== 1'b0) begin
      $error("done, fail or hold not cleared with the run bit");
      errors++;
    end
  endtask

  // A run cut short at a random cycle
  task automatic aborted_run(input int length);
    bist_run = 1'b1;
    wait_cycles(length);
    bist_run = 1'b0;
    fork
      begin
        wait (bist_active === 1'b0);
      end
      begin
        wait_cycles(40);
        $error("hold not released 40 cycles after an abort");
        errors++;
      end
    join_any
    disable fork;
    if (bist_done !== 1'b0) begin
      $error("done set by an aborted run");
      errors++;
    end
    wait_cycles(20);
  endtask

  initial begin
    int length;
    int abort_at;

    void'($value$plusargs("fault_path=%s", fault_path));
    for (int k = 0; k < 9; k++) begin
      if (fault_path == model_path(k)) begin
        fail_expected[k] = 1'b1;
      end
    end
    if (fault_path != "" && fail_expected == 9'd0) begin
      $error("fault path %s names no memory", fault_path);
      errors++;
    end
    if ($test$plusargs("expect_pass")) begin
      fail_expected = '0;
    end

    #1;
    rst_n = 1'b0;
    #20;
    rst_n = 1'b1;
    wait_cycles(300);

    full_run(fail_expected, length);
    $display("FIGURE bist_cycles %0d", length);

    abort_at = $urandom_range(5100, 3);
    $display("abort after %0d cycles", abort_at);
    aborted_run(abort_at);
    aborted_run($urandom_range(12, 1));

    full_run(fail_expected, length);

    if (errors == 0) begin
      $display("PASS tb_mbist");
    end else begin
      $error("FAIL tb_mbist, %0d errors", errors);
    end
    $finish;
  end

endmodule
