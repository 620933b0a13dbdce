// Unit bench of the DFE alone, with the decisions of each step returned at the loop's latency
module tb_dfe;

  parameter int N_TAPS = 6;
  parameter int MAX_SYMBOLS = 2097152;

  localparam real CLK_HALF = 3.636;

  // Cycles from y of a step's first symbol to its decisions, as through S1 to S5
  localparam int RETURN_CYCLES = 6;

  logic              clk = 1'b0;
  logic              rst_n;
  logic              mode512 = 1'b0;
  logic              adapt_en = 1'b0;
  logic              sym_valid = 1'b0;
  logic              sym_second = 1'b0;
  logic signed [8:0] sym_i = 9'sd0;
  logic signed [8:0] sym_q = 9'sd0;
  logic              dec_valid;
  logic signed [5:0] dec_i0;
  logic signed [5:0] dec_q0;
  logic signed [5:0] dec_i1;
  logic signed [5:0] dec_q1;
  logic              y_valid;
  logic              y_second;
  logic signed [9:0] y_i;
  logic signed [9:0] y_q;

  always #(CLK_HALF) clk = ~clk;

  dfe #(.N_TAPS(N_TAPS)) u_dfe (
    .clk        (clk),
    .rst_n      (rst_n),
    .mode512    (mode512),
    .adapt_en   (adapt_en),
    .sym_valid  (sym_valid),
    .sym_second (sym_second),
    .sym_i      (sym_i),
    .sym_q      (sym_q),
    .dec_valid  (dec_valid),
    .dec_i0     (dec_i0),
    .dec_q0     (dec_q0),
    .dec_i1     (dec_i1),
    .dec_q1     (dec_q1),
    .y_valid    (y_valid),
    .y_second   (y_second),
    .y_i        (y_i),
    .y_q        (y_q)
  );

  logic [17:0] symbols [MAX_SYMBOLS];
  logic [19:0] expect_y [MAX_SYMBOLS];
  logic [23:0] pairs [MAX_SYMBOLS/2];

  int symbol_total;
  int gap_percent;
  int seed;
  int errors = 0;
  int checks = 0;
  int y_count = 0;
  int step_count = 0;
  string prefix;

  // Decision return line, one stage a cycle
  logic [RETURN_CYCLES-1:0] returning;
  logic [23:0]              returned;

  always @(posedge clk) begin
    if (!rst_n) begin
      returning <= '0;
    end else begin
      returning <= {returning[RETURN_CYCLES-2:0], y_valid & ~y_second};
    end
  end

  assign dec_valid = returning[RETURN_CYCLES-1];
  assign returned = pairs[step_count];
  assign dec_i0 = returned[5:0];
  assign dec_q0 = returned[11:6];
  assign dec_i1 = returned[17:12];
  assign dec_q1 = returned[23:18];

  // Checks
  always @(posedge clk) begin
    if (rst_n) begin
      if (dec_valid) begin
        step_count <= step_count + 1;
      end
      if (y_valid) begin
        checks++;
        if ({y_i, y_q} !== expect_y[y_count]) begin
          errors++;
          if (errors <= 10) begin
            $display("MISMATCH y %0d: got %h want %h", y_count, {y_i, y_q}, expect_y[y_count]);
          end
        end
        y_count++;
      end
    end
  end

  initial begin
    if (!$value$plusargs("prefix=%s", prefix)) begin
      $fatal(1, "tb_dfe: +prefix= missing");
    end
    if (!$value$plusargs("symbols=%d", symbol_total)) begin
      $fatal(1, "tb_dfe: +symbols= missing");
    end
    if (!$value$plusargs("gap=%d", gap_percent)) begin
      gap_percent = 0;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    mode512 = $test$plusargs("mode512");
    adapt_en = $test$plusargs("adapt");
    $readmemh({prefix, ".sym.hex"}, symbols);
    $readmemh({prefix, ".y.hex"}, expect_y);
    $readmemh({prefix, ".pairs.hex"}, pairs);
    void'($urandom(seed));

    // Reset from a falling edge, as at power-up
    rst_n <= 1'b0;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    for (int n = 0; n < symbol_total; n += 2) begin
      while ($urandom_range(99) < gap_percent) begin
        sym_valid <= 1'b0;
        @(posedge clk);
      end
      for (int s = 0; s < 2; s++) begin
        sym_valid <= 1'b1;
        sym_second <= (s == 1);
        sym_i <= symbols[n + s][17:9];
        sym_q <= symbols[n + s][8:0];
        @(posedge clk);
      end
    end
    sym_valid <= 1'b0;
    repeat (20) @(posedge clk);

    if (y_count != symbol_total || step_count != symbol_total / 2) begin
      errors++;
      $display("MISSING outputs: %0d symbols, %0d decision pairs", y_count, step_count);
    end
    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors != 0) begin
      $error("tb_dfe: %0d mismatches", errors);
    end
    $finish;
  end

endmodule
