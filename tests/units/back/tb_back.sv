// Unit test of traceback, demapper and tx_out with the decision and uncoded RAMs
`timescale 1ns/1ps

module tb;

  localparam real PERIOD = 7.272;
  localparam int MAX_STEPS = 4096;

  logic clk = 1'b0;
  always #(PERIOD / 2.0) clk = ~clk;

  logic         rst_n;
  logic         mode512;
  logic         slip_en;
  logic [15:0]  sync_threshold;
  logic         sm_valid;
  logic [31:0]  dec;
  logic         dec_valid;
  logic [3:0]   best;
  logic [16:0]  best_metric;
  logic         unc_valid;
  logic [127:0] unc;

  logic         dec_a_men;
  logic         dec_a_wen;
  logic         dec_a_ren;
  logic [7:0]   dec_a_addr;
  logic [31:0]  dec_a_din;
  logic         dec_b_men;
  logic         dec_b_wen;
  logic         dec_b_ren;
  logic [7:0]   dec_b_addr;
  logic [31:0]  dec_b_din;
  logic [31:0]  dec_a_q;
  logic [31:0]  dec_b_q;
  logic         unc_a_men;
  logic         unc_a_wen;
  logic         unc_a_ren;
  logic [7:0]   unc_a_addr;
  logic [127:0] unc_a_din;
  logic         unc_b_men;
  logic         unc_b_wen;
  logic         unc_b_ren;
  logic [7:0]   unc_b_addr;
  logic [127:0] unc_b_din;
  logic [127:0] unc_a_q;
  logic [127:0] unc_b_q;
  logic         step_valid;
  logic [2:0]   step_k;
  logic [15:0]  step_unc;
  logic         slip;
  logic         slip_count_inc;
  logic         sync_bad;
  logic         out_valid;
  logic [16:0]  out_data;
  logic         tx_clk;
  logic [16:0]  tx_data;

  traceback u_traceback (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .slip_en        (slip_en),
    .sync_threshold (sync_threshold),
    .sm_valid       (sm_valid),
    .dec            (dec),
    .dec_valid      (dec_valid),
    .best           (best),
    .best_metric    (best_metric),
    .unc_valid      (unc_valid),
    .unc            (unc),
    .dec_a_men      (dec_a_men),
    .dec_a_wen      (dec_a_wen),
    .dec_a_ren      (dec_a_ren),
    .dec_a_addr     (dec_a_addr),
    .dec_a_din      (dec_a_din),
    .dec_b_men      (dec_b_men),
    .dec_b_wen      (dec_b_wen),
    .dec_b_ren      (dec_b_ren),
    .dec_b_addr     (dec_b_addr),
    .dec_b_din      (dec_b_din),
    .dec_b_q        (dec_b_q),
    .unc_a_men      (unc_a_men),
    .unc_a_wen      (unc_a_wen),
    .unc_a_ren      (unc_a_ren),
    .unc_a_addr     (unc_a_addr),
    .unc_a_din      (unc_a_din),
    .unc_b_men      (unc_b_men),
    .unc_b_wen      (unc_b_wen),
    .unc_b_ren      (unc_b_ren),
    .unc_b_addr     (unc_b_addr),
    .unc_b_din      (unc_b_din),
    .unc_b_q        (unc_b_q),
    .step_valid     (step_valid),
    .step_k         (step_k),
    .step_unc       (step_unc),
    .slip           (slip),
    .slip_count_inc (slip_count_inc),
    .sync_bad       (sync_bad)
  );

  sram_2p_256x32 u_dec_ram (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (1'b0),
    .a_men       (dec_a_men),
    .a_wen       (dec_a_wen),
    .a_ren       (dec_a_ren),
    .a_addr      (dec_a_addr),
    .a_din       (dec_a_din),
    .b_men       (dec_b_men),
    .b_wen       (dec_b_wen),
    .b_ren       (dec_b_ren),
    .b_addr      (dec_b_addr),
    .b_din       (dec_b_din),
    .bist_en     (1'b0),
    .bist_a_men  (1'b0),
    .bist_a_wen  (1'b0),
    .bist_a_ren  (1'b0),
    .bist_a_addr (8'd0),
    .bist_a_din  (32'd0),
    .bist_b_men  (1'b0),
    .bist_b_wen  (1'b0),
    .bist_b_ren  (1'b0),
    .bist_b_addr (8'd0),
    .bist_b_din  (32'd0),
    .a_q         (dec_a_q),
    .b_q         (dec_b_q)
  );

  for (genvar k = 0; k < 8; k++) begin : unc_ram
    sram_2p_256x16 u_ram (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_mode   (1'b0),
      .a_men       (unc_a_men),
      .a_wen       (unc_a_wen),
      .a_ren       (unc_a_ren),
      .a_addr      (unc_a_addr),
      .a_din       (unc_a_din[16*k +: 16]),
      .b_men       (unc_b_men),
      .b_wen       (unc_b_wen),
      .b_ren       (unc_b_ren),
      .b_addr      (unc_b_addr),
      .b_din       (unc_b_din[16*k +: 16]),
      .bist_en     (1'b0),
      .bist_a_men  (1'b0),
      .bist_a_wen  (1'b0),
      .bist_a_ren  (1'b0),
      .bist_a_addr (8'd0),
      .bist_a_din  (16'd0),
      .bist_b_men  (1'b0),
      .bist_b_wen  (1'b0),
      .bist_b_ren  (1'b0),
      .bist_b_addr (8'd0),
      .bist_b_din  (16'd0),
      .a_q         (unc_a_q[16*k +: 16]),
      .b_q         (unc_b_q[16*k +: 16])
    );
  end

  demapper u_demapper (
    .clk        (clk),
    .rst_n      (rst_n),
    .mode512    (mode512),
    .step_valid (step_valid),
    .step_k     (step_k),
    .step_unc   (step_unc),
    .out_valid  (out_valid),
    .out_data   (out_data)
  );

  tx_out u_tx_out (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (1'b0),
    .out_valid (out_valid),
    .out_data  (out_data),
    .tx_clk    (tx_clk),
    .tx_data   (tx_data)
  );

  // Stimulus of one run
  logic [31:0]  word_dec [MAX_STEPS];
  logic [3:0]   word_best [MAX_STEPS];
  logic [16:0]  word_metric [MAX_STEPS];
  logic [127:0] word_unc [MAX_STEPS];
  int           step_count;
  int           unc_delay;
  string        fault;

  // Reference results
  logic [16:0]  expected [$];
  bit           expected_bad [$];
  bit           expected_slip [$];
  bit           window_slip_en [MAX_STEPS/64];
  logic [16:0]  received_steps [$];
  int           observed_slips [$];
  bit           observed_bad [$];
  int           dump;
  int           received;
  int           errors;
  int           dec_seen;
  int           slips_seen;
  int           cycle;
  int           last_step_cycle;
  int           block_position;
  bit           full_rate;

  function automatic logic [3:0] predecessor(logic [3:0] state, logic [1:0] branch);
    return {state[2] ^ branch[1], state[1] ^ branch[0], state[0], state[3]};
  endfunction

  function automatic void build_reference();
    logic [2:0] subsets [MAX_STEPS];
    logic [3:0] state;
    logic [1:0] branch;
    logic [1:0] previous_y;
    logic [1:0] rotation;
    logic [15:0] word;
    logic [16:0] bits;
    int total;
    bit window_bad;
    bit [2:0] history;
    expected.delete();
    expected_bad.delete();
    expected_slip.delete();
    for (int last = 159; last < step_count; last += 96) begin
      state = word_best[last];
      for (int m = last; m > last - 160; m--) begin
        branch = word_dec[m][2*state +: 2];
        subsets[m] = {branch, state[3]};
        state = predecessor(state, branch);
      end
    end
    previous_y = 2'b00;
    for (int m = 0; m < ((step_count - 64) / 96) * 96; m++) begin
      rotation = subsets[m][2:1] - previous_y;
      previous_y = subsets[m][2:1];
      word = word_unc[m][16*subsets[m] +: 16];
      if (mode512) begin
        bits = {word[14:8], word[7:1], word[0], rotation};
      end else begin
        bits = {4'b0000, word[12:8], word[5:1], word[0], rotation};
      end
      expected.push_back(bits);
    end
    total = 0;
    history = 3'b000;
    for (int m = 0; m + 64 <= step_count; m += 64) begin
      total = 0;
      for (int i = m; i < m + 64; i++) begin
        total += (word_metric[i] - ((i == 0) ? 17'd0 : word_metric[i-1])) & 17'h1FFFF;
        if (total > 20'hFFFFF) begin
          total = 20'hFFFFF;
        end
      end
      window_bad = total > 16 * sync_threshold;
      expected_bad.push_back(window_bad);
      expected_slip.push_back(int'(window_bad) + int'(history[0]) + int'(history[1]) + int'(history[2]) >= 3 && window_slip_en[m / 64]);
      if (expected_slip[m / 64]) begin
        history = 3'b000;
      end else begin
        history = {history[1:0], window_bad};
      end
    end
  endfunction

  // Metric growth by window: good, bad, saturating and exactly at the threshold
  function automatic void make_steps(int count);
    int kind;
    int limit;
    logic [16:0] metric;
    int sum;
    step_count = count;
    metric = $urandom;
    for (int m = 0; m < count; m++) begin
      if (m % 64 == 0) begin
        kind = $urandom_range(0, 5);
        sum = 0;
      end
      limit = 16 * sync_threshold / 64;
      case (kind)
        0, 1: metric += $urandom_range(0, limit / 2);
        2, 3: metric += $urandom_range(limit * 2, limit * 3 + 64);
        4: metric += $urandom_range(20'h10000, 20'h1FFFF);
        default: begin
          if (m % 64 == 63) begin
            metric += 16 * sync_threshold - sum + $urandom_range(0, 1);
          end else begin
            metric += limit / 2;
            sum += limit / 2;
          end
        end
      endcase
      if (m == 0) begin
        metric = metric & 17'h0FFFF;
      end
      word_metric[m] = metric;
      // Paths merge fast under random decisions, so some blocks take one
      // branch for every state and keep the survivors apart.
      if (m % 384 >= 96 && m % 384 < 256 && $urandom_range(0, 15) != 0) begin
        word_dec[m] = {16{2'($urandom)}};
      end else begin
        word_dec[m] = $urandom;
      end
      word_best[m] = $urandom;
      for (int k = 0; k < 8; k++) begin
        word_unc[m][16*k +: 16] = {1'b0, 15'($urandom)};
        if (!mode512) begin
          word_unc[m][16*k + 6 +: 2] = 2'b00;
          word_unc[m][16*k + 13 +: 3] = 3'b000;
        end
      end
    end
  endfunction

  // Drive the steps, each with its bmu, acs and best-state timing
  task automatic drive(int stop_at, int gap_kind);
    int start [MAX_STEPS];
    int next;
    int length;
    next = cycle + 4;
    for (int m = 0; m < step_count; m++) begin
      start[m] = next;
      case (gap_kind)
        0: length = 2;
        1: length = $urandom_range(2, 12);
        default: length = ($urandom_range(0, 3) == 0) ? $urandom_range(2, 40) : 2;
      endcase
      if (fault == "overlap") begin
        length = 1;
      end
      if (fault == "rate") begin
        length = (m % 4 == 3) ? 1 : 2;
      end
      next += length;
    end
    full_rate = (gap_kind == 0);
    for (int m = 0; m < step_count && m < stop_at; ) begin
      @(posedge clk);
      #0.5;
      sm_valid = 1'b0;
      dec_valid = 1'b0;
      unc_valid = 1'b0;
      for (int j = (m > 4) ? m - 4 : 0; j < step_count && j < m + 4; j++) begin
        if (cycle == start[j] + unc_delay) begin
          unc_valid = 1'b1;
          unc = word_unc[j];
        end
        if (cycle == start[j] + 2) begin
          sm_valid = 1'b1;
          dec = word_dec[j];
        end
        if (cycle == start[j] + ((fault == "late") ? 4 : 3)) begin
          dec_valid = 1'b1;
          best = word_best[j];
          if (fault == "best" && j == 255) begin
            best = ~word_best[j];
          end
          best_metric = word_metric[j];
          if (fault == "metric" && j == 300) begin
            best_metric = word_metric[j] + 17'h10000;
          end
          m = j + 1;
        end
      end
    end
    @(posedge clk);
    #0.5;
    sm_valid = 1'b0;
    dec_valid = 1'b0;
    unc_valid = 1'b0;
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Receiver on tx_clk, with the data changing after the clock at the pins
  logic        tx_clk_pin;
  logic [16:0] tx_data_pin;

  assign #0.2 tx_clk_pin = tx_clk;
  assign #1.0 tx_data_pin = tx_data;

  always @(posedge tx_clk_pin) begin
    if (received >= expected.size()) begin
      $error("step %0d on tx_clk beyond the %0d expected", received, expected.size());
      errors++;
    end else if (tx_data_pin !== expected[received]) begin
      $error("step %0d: tx_data %h, expected %h", received, tx_data_pin, expected[received]);
      errors++;
    end
    received_steps.push_back(tx_data_pin);
    received++;
  end

  // Drain spacing
  always @(posedge clk) begin
    if (rst_n && step_valid) begin
      if (block_position % 96 != 0 || (full_rate && block_position != 0)) begin
        if (cycle - last_step_cycle != 2) begin
          $error("step %0d left %0d cycles after the one before", block_position, cycle - last_step_cycle);
          errors++;
        end
      end
      last_step_cycle <= cycle;
      block_position <= block_position + 1;
    end
  end

  // Node-sync monitor
  always @(posedge clk) begin
    if (rst_n && dec_valid) begin
      dec_seen = dec_seen + 1;
      // SLIP_EN changes in mid-window, away from the window checks
      if (dec_seen % 64 == 32 && dec_seen / 64 < MAX_STEPS / 64) begin
        slip_en = window_slip_en[dec_seen / 64];
      end
      if (dec_seen % 64 == 32 && dec_seen > 64 && (dec_seen / 64 - 1) < expected_bad.size()) begin
        observed_bad.push_back(sync_bad);
        if (sync_bad !== expected_bad[dec_seen / 64 - 1]) begin
          $error("sync_bad %b after window %0d", sync_bad, dec_seen / 64 - 1);
          errors++;
        end
      end
    end
    if (rst_n && slip) begin
      if (slip_count_inc !== 1'b1 || !expected_slip[(dec_seen - 2) / 64]) begin
        $error("unexpected slip after window %0d", (dec_seen - 2) / 64);
        errors++;
      end
      observed_slips.push_back((dec_seen - 2) / 64);
      slips_seen++;
    end
  end

  // Record of a whole run for the reference model
  function automatic void write_dump();
    if (dump == 0) begin
      return;
    end
    $fdisplay(dump, "run %0d %0d %0d %0d", mode512, sync_threshold, window_slip_en[0], step_count);
    for (int m = 0; m < step_count; m++) begin
      $fdisplay(dump, "step %h %h %h %h", word_dec[m], word_best[m], word_metric[m], word_unc[m]);
    end
    foreach (received_steps[i]) begin
      $fdisplay(dump, "out %h", received_steps[i]);
    end
    foreach (observed_bad[w]) begin
      $fdisplay(dump, "bad %0d %0d", w, observed_bad[w]);
    end
    for (int w = 0; w < step_count / 64; w++) begin
      $fdisplay(dump, "enable %0d %0d", w, window_slip_en[w]);
    end
    foreach (observed_slips[i]) begin
      $fdisplay(dump, "slip %0d", observed_slips[i]);
    end
  endfunction

  task automatic apply_reset();
    #1.3;
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #1.0;
    rst_n = 1'b1;
    received = 0;
    received_steps.delete();
    observed_slips.delete();
    observed_bad.delete();
    dec_seen = 0;
    slips_seen = 0;
    block_position = 0;
  endtask

  task automatic run(int count, int gap_kind, int stop_at);
    int slips_expected;
    int enable_kind;
    mode512 = $urandom_range(0, 1);
    enable_kind = $urandom_range(0, 3);
    for (int w = 0; w < MAX_STEPS / 64; w++) begin
      window_slip_en[w] = (enable_kind == 3) ? 1'($urandom_range(0, 1)) : (enable_kind != 0);
    end
    slip_en = window_slip_en[0];
    sync_threshold = $urandom_range(64, 4000);
    make_steps(count);
    build_reference();
    drive(stop_at, gap_kind);
    if (stop_at < count) begin
      repeat ($urandom_range(0, 300)) @(posedge clk);
      $display("run of %0d steps cut after %0d: %0d steps received", count, stop_at, received);
      return;
    end
    repeat (700) @(posedge clk);
    slips_expected = 0;
    foreach (expected_slip[w]) begin
      slips_expected += expected_slip[w];
    end
    if (received != expected.size()) begin
      $error("%0d steps received, %0d expected", received, expected.size());
      errors++;
    end
    if (slips_seen != slips_expected) begin
      $error("%0d slips, %0d expected", slips_seen, slips_expected);
      errors++;
    end
    if (tx_clk !== 1'b0) begin
      $error("tx_clk high while idle");
      errors++;
    end
    write_dump();
    $display("run of %0d steps, gaps %0d, mode512 %0d, unc delay %0d: %0d steps, %0d slips, %0d windows",
             count, gap_kind, mode512, unc_delay, received, slips_seen, expected_bad.size());
  endtask

  initial begin
    int seed;
    string dump_name;
    dump = 0;
    if ($value$plusargs("dump=%s", dump_name)) begin
      dump = $fopen(dump_name, "w");
    end
    if (!$value$plusargs("fault=%s", fault)) begin
      fault = "none";
    end
    rst_n = 1'b0;
    sm_valid = 1'b0;
    dec_valid = 1'b0;
    unc_valid = 1'b0;
    dec = 32'd0;
    best = 4'd0;
    best_metric = 17'd0;
    unc = 128'd0;
    mode512 = 1'b0;
    slip_en = 1'b0;
    sync_threshold = 16'd0;
    cycle = 0;
    errors = 0;
    received = 0;
    received_steps.delete();
    observed_slips.delete();
    observed_bad.delete();
    dec_seen = 0;
    slips_seen = 0;
    block_position = 0;
    last_step_cycle = 0;
    unc_delay = $urandom_range(0, 3);
    repeat (3) @(posedge clk);
    apply_reset();
    run(1200, 0, 1200);
    apply_reset();
    run(900, 1, 900);
    apply_reset();
    run(1500, 0, $urandom_range(300, 1400));
    apply_reset();
    run(1000, 2, 1000);
    apply_reset();
    run(2000, 0, 2000);
    if (errors == 0) begin
      $display("PASS tb_back");
    end else begin
      $error("FAIL tb_back: %0d errors", errors);
    end
    if (dump != 0) begin
      $fclose(dump);
    end
    $finish;
  end

endmodule
