// Unit bench of the decision-feedback loop against the reference model's per-step values
module tb_loop;

  parameter int N_TAPS = 6;
  parameter int MAX_SYMBOLS = 8192;

  localparam real CLK_HALF = 3.636;

  logic              clk = 1'b0;
  logic              rst_n;
  logic              mode512 = 1'b0;
  logic              adapt_en = 1'b0;
  logic              sym_valid = 1'b0;
  logic              sym_second = 1'b0;
  logic signed [8:0] sym_i = 9'sd0;
  logic signed [8:0] sym_q = 9'sd0;

  logic              y_valid;
  logic              y_second;
  logic signed [9:0] y_i;
  logic signed [9:0] y_q;
  logic              bm_valid;
  logic [8*14-1:0]   bm;
  logic [8*12-1:0]   bm_points;
  logic [7:0]        bm_choice;
  logic              unc_valid;
  logic [8*16-1:0]   unc;
  logic              sm_valid;
  logic [16*17-1:0]  sm;
  logic [31:0]       dec;
  logic              dec_valid;
  logic signed [5:0] dec_i0;
  logic signed [5:0] dec_q0;
  logic signed [5:0] dec_i1;
  logic signed [5:0] dec_q1;
  logic [3:0]        best;
  logic [16:0]       best_metric;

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

  bmu u_bmu (
    .clk       (clk),
    .rst_n     (rst_n),
    .mode512   (mode512),
    .y_valid   (y_valid),
    .y_second  (y_second),
    .y_i       (y_i),
    .y_q       (y_q),
    .bm_valid  (bm_valid),
    .bm        (bm),
    .bm_points (bm_points),
    .bm_choice (bm_choice),
    .unc_valid (unc_valid),
    .unc       (unc)
  );

  acs u_acs (
    .clk      (clk),
    .rst_n    (rst_n),
    .bm_valid (bm_valid),
    .bm       (bm),
    .sm_valid (sm_valid),
    .sm       (sm),
    .dec      (dec)
  );

  best_state u_best_state (
    .clk         (clk),
    .rst_n       (rst_n),
    .bm_points   (bm_points),
    .bm_choice   (bm_choice),
    .sm_valid    (sm_valid),
    .sm          (sm),
    .dec         (dec),
    .dec_valid   (dec_valid),
    .dec_i0      (dec_i0),
    .dec_q0      (dec_q0),
    .dec_i1      (dec_i1),
    .dec_q1      (dec_q1),
    .best        (best),
    .best_metric (best_metric)
  );

  // Expected values, one line a symbol or a step
  logic [17:0]      symbols [MAX_SYMBOLS];
  logic [19:0]      expect_y [MAX_SYMBOLS];
  logic [111:0]     expect_bm [MAX_SYMBOLS/2];
  logic [191:0]     expect_points [MAX_SYMBOLS/2];
  logic [127:0]     expect_unc [MAX_SYMBOLS/2];
  logic [271:0]     expect_sm [MAX_SYMBOLS/2];
  logic [31:0]      expect_dec [MAX_SYMBOLS/2];
  logic [44:0]      expect_best [MAX_SYMBOLS/2];

  int symbol_total;
  int gap_percent;
  int seed;
  int errors = 0;
  int checks = 0;
  int y_count = 0;
  int bm_count = 0;
  int unc_count = 0;
  int sm_count = 0;
  int best_count = 0;
  string prefix;

  task automatic check(input string what, input int index, input logic [287:0] got, input logic [287:0] want);
    checks++;
    if (got !== want) begin
      errors++;
      if (errors <= 10) begin
        $display("MISMATCH %s %0d: got %h want %h", what, index, got, want);
      end
    end
  endtask

  // 4D subsets' points from the 2D points and pair choices, in the model's form
  function automatic logic [191:0] subset_points(input logic [95:0] points, input logic [7:0] choice);
    for (int k = 0; k < 8; k++) begin
      logic [1:0] t1;
      logic [1:0] t2;

      t1 = 2'(2 * choice[k] + (k / 4));
      t2 = 2'((k % 4) - (k / 4)) ^ 2'(2 * choice[k]);
      subset_points[24*k +: 24] = {points[48 + 12*t2 +: 12], points[12*t1 +: 12]};
    end
  endfunction

  // Checks at each stage's valid
  always @(posedge clk) begin
    if (rst_n) begin
      if (y_valid) begin
        check("y", y_count, 288'({y_i, y_q}), 288'(expect_y[y_count]));
        y_count++;
      end
      if (bm_valid) begin
        check("bm", bm_count, 288'(bm), 288'(expect_bm[bm_count]));
        check("points", bm_count, 288'(subset_points(bm_points, bm_choice)), 288'(expect_points[bm_count]));
        bm_count++;
      end
      if (unc_valid) begin
        check("unc", unc_count, 288'(unc), 288'(expect_unc[unc_count]));
        unc_count++;
      end
      if (sm_valid) begin
        check("sm", sm_count, 288'(sm), 288'(expect_sm[sm_count]));
        check("dec", sm_count, 288'(dec), 288'(expect_dec[sm_count]));
        sm_count++;
      end
      if (dec_valid) begin
        check("best", best_count, 288'({best, best_metric, dec_q1, dec_i1, dec_q0, dec_i0}), 288'(expect_best[best_count]));
        best_count++;
      end
    end
  end

  initial begin
    if (!$value$plusargs("prefix=%s", prefix)) begin
      $fatal(1, "tb_loop: +prefix= missing");
    end
    if (!$value$plusargs("symbols=%d", symbol_total)) begin
      $fatal(1, "tb_loop: +symbols= missing");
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
    $readmemh({prefix, ".bm.hex"}, expect_bm);
    $readmemh({prefix, ".points.hex"}, expect_points);
    $readmemh({prefix, ".unc.hex"}, expect_unc);
    $readmemh({prefix, ".sm.hex"}, expect_sm);
    $readmemh({prefix, ".dec.hex"}, expect_dec);
    $readmemh({prefix, ".best.hex"}, expect_best);
    void'($urandom(seed));

    // Reset from a falling edge, as at power-up
    rst_n <= 1'b0;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    // Pairs on consecutive cycles, random gaps between them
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

    if (y_count != symbol_total || best_count != symbol_total / 2 || unc_count != symbol_total / 2) begin
      errors++;
      $display("MISSING outputs: %0d symbols, %0d steps, %0d uncoded words", y_count, best_count, unc_count);
    end
    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors != 0) begin
      $error("tb_loop: %0d mismatches", errors);
    end
    $finish;
  end

endmodule
