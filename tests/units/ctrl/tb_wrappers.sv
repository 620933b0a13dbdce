// Unit bench of the reset synchronizer, the two-flop synchronizer and the clock gate
module tb_wrappers;

  localparam real CLK_HALF = 3.636;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic clear = 1'b0;
  logic test_mode = 1'b0;
  logic rst_n_out;
  logic d = 1'b0;
  logic q;
  logic enable = 1'b0;
  logic test_enable = 1'b0;
  logic gclk;

  int errors = 0;
  int gclk_edges = 0;

  always #(CLK_HALF) clk = ~clk;

  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (clear),
    .test_mode (test_mode),
    .rst_n_out (rst_n_out)
  );

  sync_2ff u_sync_2ff (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (d),
    .q     (q)
  );

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gclk        (gclk)
  );

  always @(posedge gclk) begin
    gclk_edges++;
  end

  task automatic check(input string what, input logic seen, input logic expected);
    if (seen !== expected) begin
      $error("%s: %b, expected %b at %0t", what, seen, expected, $time);
      errors++;
    end
  endtask

  // Edges after which the output first reads 1
  task automatic edges_to_rise(input string what, ref logic signal, input int expected);
    int count;
    count = 0;
    while (signal !== 1'b1 && count < 10) begin
      @(posedge clk);
      #0.1;
      count++;
    end
    if (count != expected) begin
      $error("%s after %0d edges, expected %0d", what, count, expected);
      errors++;
    end
  endtask

  initial begin
    #1;
    rst_n = 1'b0;
    #1;
    check("reset asserts at once", rst_n_out, 1'b0);
    check("synchronizer reset", q, 1'b0);
    #20;

    // Release two edges after rst_n
    #0.5;
    rst_n = 1'b1;
    edges_to_rise("rst_n release", rst_n_out, 2);

    // The clear asserts at once and releases two edges after it falls
    @(negedge clk);
    #1;
    clear = 1'b1;
    #0.1;
    check("clear asserts at once", rst_n_out, 1'b0);
    repeat (3) @(posedge clk);
    #0.5;
    clear = 1'b0;
    edges_to_rise("clear release", rst_n_out, 2);

    // Test mode passes rst_n straight through and ignores the clear
    test_mode = 1'b1;
    #0.1;
    check("test mode, rst_n high", rst_n_out, 1'b1);
    clear = 1'b1;
    repeat (2) @(posedge clk);
    #0.1;
    check("test mode ignores the clear", rst_n_out, 1'b1);
    check("clear kept off the synchronizer in test mode", u_reset_sync.synced, 1'b1);
    rst_n = 1'b0;
    #0.1;
    check("test mode, rst_n low", rst_n_out, 1'b0);
    rst_n = 1'b1;
    #0.1;
    check("test mode, rst_n released", rst_n_out, 1'b1);
    clear = 1'b0;
    test_mode = 1'b0;
    repeat (3) @(posedge clk);

    // Two flops
    #1;
    d = 1'b1;
    edges_to_rise("synchronizer", q, 2);

    // Clock gate: enable, scan enable, and off
    @(negedge clk);
    gclk_edges = 0;
    enable = 1'b1;
    repeat (10) @(negedge clk);
    enable = 1'b0;
    test_enable = 1'b1;
    repeat (10) @(negedge clk);
    test_enable = 1'b0;
    repeat (10) @(negedge clk);
    if (gclk_edges != 20) begin
      $error("gated clock gave %0d edges, expected 20", gclk_edges);
      errors++;
    end

    if (errors == 0) begin
      $display("PASS tb_wrappers");
    end else begin
      $error("FAIL tb_wrappers, %0d errors", errors);
    end
    $finish;
  end

endmodule
