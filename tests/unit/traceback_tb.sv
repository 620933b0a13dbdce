// Unit test of traceback against release 2.0's unit

// One two-port macro with its read capture flops: write on port A, read data two cycles behind
// the address on port B. Contents start unknown, so a read of an unwritten word shows as X.
module traceback_memory #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             a_men,
  input  logic             a_wen,
  input  logic [7:0]       a_addr,
  input  logic [WIDTH-1:0] a_din,
  input  logic             b_men,
  input  logic             b_ren,
  input  logic [7:0]       b_addr,
  output logic [WIDTH-1:0] b_q
);

  logic [WIDTH-1:0] word [256];
  logic [WIDTH-1:0] b_dout;

  always @(posedge clk) begin
    if (a_men && a_wen) begin
      word[a_addr] <= a_din;
    end
    if (b_men && b_ren) begin
      b_dout <= word[b_addr];
    end
    b_q <= b_dout;
  end

endmodule

module traceback_tb;

  localparam int     WINDOWS = 640;
  localparam int     STEPS = 64 * WINDOWS;
  localparam int     BRANCH = 15876;
  localparam longint WRAP17 = 64'd1 << 17;
  localparam longint WRAP18 = 64'd1 << 18;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic         rst_n;
  logic         slip_en;
  logic [15:0]  sync_threshold;
  logic         sm_valid;
  logic [31:0]  dec;
  logic         dec_valid;
  logic [3:0]   best;
  logic [16:0]  best_metric;
  logic [17:0]  best_metric_r20;
  logic         unc_valid;
  logic [127:0] unc;

  // Ports of both units, [0] the new one and [1] release 2.0's
  logic         dec_a_men [2];
  logic         dec_a_wen [2];
  logic         dec_a_ren [2];
  logic [7:0]   dec_a_addr [2];
  logic [31:0]  dec_a_din [2];
  logic         dec_b_men [2];
  logic         dec_b_wen [2];
  logic         dec_b_ren [2];
  logic [7:0]   dec_b_addr [2];
  logic [31:0]  dec_b_din [2];
  logic [31:0]  dec_b_q [2];
  logic         unc_a_men [2];
  logic         unc_a_wen [2];
  logic         unc_a_ren [2];
  logic [7:0]   unc_a_addr [2];
  logic [127:0] unc_a_din [2];
  logic         unc_b_men [2];
  logic         unc_b_wen [2];
  logic         unc_b_ren [2];
  logic [7:0]   unc_b_addr [2];
  logic [127:0] unc_b_din [2];
  logic [127:0] unc_b_q [2];
  logic         step_valid [2];
  logic [2:0]   step_k [2];
  logic [15:0]  step_unc [2];
  logic         slip [2];
  logic         slip_count_inc [2];
  logic         sync_bad [2];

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
    .dec_a_men      (dec_a_men[0]),
    .dec_a_wen      (dec_a_wen[0]),
    .dec_a_ren      (dec_a_ren[0]),
    .dec_a_addr     (dec_a_addr[0]),
    .dec_a_din      (dec_a_din[0]),
    .dec_b_men      (dec_b_men[0]),
    .dec_b_wen      (dec_b_wen[0]),
    .dec_b_ren      (dec_b_ren[0]),
    .dec_b_addr     (dec_b_addr[0]),
    .dec_b_din      (dec_b_din[0]),
    .dec_b_q        (dec_b_q[0]),
    .unc_a_men      (unc_a_men[0]),
    .unc_a_wen      (unc_a_wen[0]),
    .unc_a_ren      (unc_a_ren[0]),
    .unc_a_addr     (unc_a_addr[0]),
    .unc_a_din      (unc_a_din[0]),
    .unc_b_men      (unc_b_men[0]),
    .unc_b_wen      (unc_b_wen[0]),
    .unc_b_ren      (unc_b_ren[0]),
    .unc_b_addr     (unc_b_addr[0]),
    .unc_b_din      (unc_b_din[0]),
    .unc_b_q        (unc_b_q[0]),
    .step_valid     (step_valid[0]),
    .step_k         (step_k[0]),
    .step_unc       (step_unc[0]),
    .slip           (slip[0]),
    .slip_count_inc (slip_count_inc[0]),
    .sync_bad       (sync_bad[0])
  );

  traceback_r20 u_traceback_r20 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .slip_en        (slip_en),
    .sync_threshold (sync_threshold),
    .sm_valid       (sm_valid),
    .dec            (dec),
    .dec_valid      (dec_valid),
    .best           (best),
    .best_metric    (best_metric_r20),
    .unc_valid      (unc_valid),
    .unc            (unc),
    .dec_a_men      (dec_a_men[1]),
    .dec_a_wen      (dec_a_wen[1]),
    .dec_a_ren      (dec_a_ren[1]),
    .dec_a_addr     (dec_a_addr[1]),
    .dec_a_din      (dec_a_din[1]),
    .dec_b_men      (dec_b_men[1]),
    .dec_b_wen      (dec_b_wen[1]),
    .dec_b_ren      (dec_b_ren[1]),
    .dec_b_addr     (dec_b_addr[1]),
    .dec_b_din      (dec_b_din[1]),
    .dec_b_q        (dec_b_q[1]),
    .unc_a_men      (unc_a_men[1]),
    .unc_a_wen      (unc_a_wen[1]),
    .unc_a_ren      (unc_a_ren[1]),
    .unc_a_addr     (unc_a_addr[1]),
    .unc_a_din      (unc_a_din[1]),
    .unc_b_men      (unc_b_men[1]),
    .unc_b_wen      (unc_b_wen[1]),
    .unc_b_ren      (unc_b_ren[1]),
    .unc_b_addr     (unc_b_addr[1]),
    .unc_b_din      (unc_b_din[1]),
    .unc_b_q        (unc_b_q[1]),
    .step_valid     (step_valid[1]),
    .step_k         (step_k[1]),
    .step_unc       (step_unc[1]),
    .slip           (slip[1]),
    .slip_count_inc (slip_count_inc[1]),
    .sync_bad       (sync_bad[1])
  );

  // Each unit writes and reads its own pair of memories
  for (genvar u = 0; u < 2; u++) begin : memory
    traceback_memory #(
      .WIDTH (32)
    ) u_decisions (
      .clk    (clk),
      .a_men  (dec_a_men[u]),
      .a_wen  (dec_a_wen[u]),
      .a_addr (dec_a_addr[u]),
      .a_din  (dec_a_din[u]),
      .b_men  (dec_b_men[u]),
      .b_ren  (dec_b_ren[u]),
      .b_addr (dec_b_addr[u]),
      .b_q    (dec_b_q[u])
    );

    traceback_memory #(
      .WIDTH (128)
    ) u_uncoded (
      .clk    (clk),
      .a_men  (unc_a_men[u]),
      .a_wen  (unc_a_wen[u]),
      .a_addr (unc_a_addr[u]),
      .a_din  (unc_a_din[u]),
      .b_men  (unc_b_men[u]),
      .b_ren  (unc_b_ren[u]),
      .b_addr (unc_b_addr[u]),
      .b_q    (unc_b_q[u])
    );
  end

  int     errors;
  int     cycle;
  int     steps;
  int     kind_steps [5];
  int     edge_windows [3];
  int     windows;
  int     bad_windows;
  int     slips;
  int     slips_enabled_windows;
  int     steps_out;
  int     wraps17;
  int     wraps18;
  longint metric;
  longint step_metric;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) begin
      $error("traceback: FAIL %s", message);
    end
  endfunction

  // Growth of the best metric over one stretch of steps, by kind
  int kind;
  int lowest;
  int highest;

  task automatic draw_stretch();
    int level;
    int width;

    kind = $urandom_range(0, 3);
    case (kind)
      // anywhere in range
      0: begin
        lowest = 0;
        highest = BRANCH;
      end
      // low, so windows stay good under most thresholds
      1: begin
        lowest = 0;
        highest = $urandom_range(0, 1500);
      end
      // high, up to the largest branch metric
      2: begin
        lowest = $urandom_range(BRANCH - 3000, BRANCH);
        highest = BRANCH;
      end
      // a narrow band at a random level
      default: begin
        level = $urandom_range(0, BRANCH);
        width = $urandom_range(0, 800);
        lowest = (level > width) ? level - width : 0;
        highest = (level + width < BRANCH) ? level + width : BRANCH;
      end
    endcase
  endtask

  // A threshold near the stretch's window sum half the time, anywhere otherwise. The comparison
  // is with sync_threshold times 16.
  task automatic draw_threshold();
    int centre;

    if ($urandom_range(0, 1) == 0) begin
      centre = (lowest + highest) * 2;
      centre = centre + int'($urandom_range(0, 2000)) - 1000;
      sync_threshold = 16'((centre < 0) ? 0 : (centre > 65535) ? 65535 : centre);
    end else begin
      sync_threshold = 16'($urandom);
    end
  endtask

  // Some windows are steered to end exactly one below, at or one above the threshold times 16. The
  // threshold then holds until the window has been checked, which is after the next window's second
  // step at the earliest, so the next window is never steered.
  logic steered;
  logic steered_before;
  int   remaining;

  task automatic start_window();
    int offset;

    steered_before = steered;
    steered = !steered_before && ($urandom_range(0, 4) == 0);
    if (steered) begin
      sync_threshold = 16'($urandom_range(0, 64 * BRANCH / 16));
      offset = $urandom_range(0, 2);
      remaining = 16 * int'(sync_threshold) + offset - 1;
      remaining = (remaining < 0) ? 0 : remaining;
    end
  endtask

  // growth of a steered window's step, spread so that the rest of the window can still reach the sum
  function automatic int steer_growth(input int left);
    int low;
    int high;
    int growth;

    low = remaining - (left - 1) * BRANCH;
    low = (low < 0) ? 0 : low;
    high = (remaining < BRANCH) ? remaining : BRANCH;
    growth = remaining / left + int'($urandom_range(0, 600)) - 300;
    growth = (growth < low) ? low : (growth > high) ? high : growth;
    remaining -= growth;
    return growth;
  endfunction

  // Stimulus as the chip gives it: unc_valid with unc, then sm_valid with dec, then dec_valid with
  // best and best_metric, a cycle apart, and steps at least two cycles apart. Outside their valid
  // cycles these buses carry random words.
  logic [31:0] waiting_dec;
  logic [3:0]  waiting_best [0:1];
  longint      waiting_metric [0:1];
  logic [1:0]  waiting;

  initial begin
    int since;
    int gap;
    int stretch;
    bit hold;

    rst_n = 1'b0;
    slip_en = 1'b1;
    sync_threshold = 16'd0;
    sm_valid = 1'b0;
    dec = '0;
    dec_valid = 1'b0;
    best = '0;
    best_metric = '0;
    best_metric_r20 = '0;
    unc_valid = 1'b0;
    unc = '0;
    waiting = 2'b00;
    metric = 0;
    steered = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    // every flop has a reset, the LIFO banks' entries included, since a scan test starts from it
    for (int i = 0; i < 96; i++) begin
      if (u_traceback.bank[0].entry[i] !== 3'd0 || u_traceback.bank[1].entry[i] !== 3'd0)
        fail($sformatf("LIFO entry %0d is %b %b under reset", i, u_traceback.bank[0].entry[i],
                       u_traceback.bank[1].entry[i]));
    end
    rst_n = 1'b1;

    since = 0;
    gap = 2;
    stretch = 0;
    while (steps < STEPS || waiting != 2'b00) begin
      @(posedge clk);
      #1;

      // best state and metric of the step issued two cycles ago
      dec_valid = waiting[1];
      if (waiting[1]) begin
        step_metric = waiting_metric[1];
        best = waiting_best[1];
        best_metric = 17'(waiting_metric[1] % WRAP17);
        best_metric_r20 = 18'(waiting_metric[1] % WRAP18);
      end else begin
        best = 4'($urandom);
        best_metric_r20 = 18'($urandom);
        best_metric = best_metric_r20[16:0];
      end

      // decisions of the step issued one cycle ago
      sm_valid = waiting[0];
      dec = waiting[0] ? waiting_dec : $urandom;
      waiting[1] = waiting[0];
      waiting_best[1] = waiting_best[0];
      waiting_metric[1] = waiting_metric[0];
      waiting[0] = 1'b0;

      // next step
      unc_valid = 1'b0;
      unc = {$urandom, $urandom, $urandom, $urandom};
      since++;
      if (steps < STEPS && since >= gap) begin
        if (steps % 64 == 0) begin
          start_window();
        end
        hold = steered || (steered_before && steps % 64 < 2);
        if (stretch == 0) begin
          draw_stretch();
          stretch = $urandom_range(16, 192);
          if (!hold && $urandom_range(0, 3) != 0) begin
            draw_threshold();
          end
        end else if (!hold && $urandom_range(0, 199) == 0) begin
          draw_threshold();
        end
        stretch--;
        if ($urandom_range(0, 299) == 0) begin
          slip_en = ($urandom_range(0, 3) != 0);
        end

        if (steered) begin
          kind_steps[4]++;
          metric = metric + longint'(steer_growth(64 - steps % 64));
        end else begin
          kind_steps[kind]++;
          metric = metric + longint'($urandom_range(lowest, highest));
        end
        unc_valid = 1'b1;
        waiting_dec = $urandom;
        waiting_best[0] = 4'($urandom);
        waiting_metric[0] = metric;
        waiting[0] = 1'b1;
        steps++;
        since = 0;
        gap = ($urandom_range(0, 1) == 0) ? 2 : $urandom_range(3, 8);
      end
    end
    @(posedge clk);
    #1;
    dec_valid = 1'b0;
    repeat (400) @(posedge clk);

    wraps17 = int'(metric / WRAP17);
    wraps18 = int'(metric / WRAP18);
    if (windows != WINDOWS) begin
      fail($sformatf("%0d of %0d windows checked", windows, WINDOWS));
    end
    if (bad_windows < WINDOWS / 10 || bad_windows > WINDOWS - WINDOWS / 10) begin
      fail($sformatf("%0d of %0d windows bad, too few of one kind", bad_windows, WINDOWS));
    end
    for (int offset = 0; offset < 3; offset++) begin
      if (edge_windows[offset] < 5) begin
        fail($sformatf("only %0d windows ended at %0d from the threshold", edge_windows[offset], offset - 1));
      end
    end
    if (slips < 10) begin
      fail($sformatf("only %0d slips", slips));
    end
    if (steps_out < STEPS / 2) begin
      fail($sformatf("only %0d of %0d steps out of the banks", steps_out, STEPS));
    end
    if (wraps18 < 100) begin
      fail($sformatf("the best metric wrapped 2^18 only %0d times", wraps18));
    end
    if (errors == 0) begin
      $display("traceback: PASS %0d steps, %0d steps out compared; %0d windows, %0d bad, %0d with slip_en high, %0d/%0d/%0d one below/at/one above the threshold; %0d slips; best metric wrapped 2^17 %0d times and 2^18 %0d times; growth kinds: %0d anywhere, %0d low, %0d high, %0d narrow, %0d steered",
               steps, steps_out, windows, bad_windows, slips_enabled_windows, edge_windows[0], edge_windows[1],
               edge_windows[2], slips, wraps17, wraps18, kind_steps[0], kind_steps[1], kind_steps[2], kind_steps[3],
               kind_steps[4]);
    end else begin
      $display("traceback: FAIL %0d errors", errors);
    end
    $finish;
  end

  // Window model from the true growth. The 64th step of a window is checked two cycles after its
  // dec_valid, and sync_bad shows the result a cycle later.
  longint true_previous = 0;
  longint window_sum = 0;
  int     window_steps = 0;
  int     check_wait = 0;
  logic   expected_bad = 1'b0;
  logic   expect_now = 1'b0;

  function automatic void track_window();
    if (expect_now) begin
      windows++;
      if (sync_bad[1] !== expected_bad) begin
        fail($sformatf("window %0d: release 2.0's sync_bad %b, expected %b", windows, sync_bad[1], expected_bad));
      end
      bad_windows += expected_bad;
      expect_now = 1'b0;
    end
    if (check_wait > 0) begin
      check_wait--;
      if (check_wait == 0) begin
        expected_bad = (window_sum > 16 * longint'(sync_threshold));
        if (window_sum - 16 * longint'(sync_threshold) inside {[-1:1]}) begin
          edge_windows[window_sum - 16 * longint'(sync_threshold) + 1]++;
        end
        slips_enabled_windows += slip_en;
        window_sum = 0;
        expect_now = 1'b1;
      end
    end
    if (dec_valid) begin
      window_sum += step_metric - true_previous;
      true_previous = step_metric;
      window_steps++;
      if (window_steps == 64) begin
        window_steps = 0;
        check_wait = 2;
      end
    end
  endfunction

  // Every output the chip reads, on the cycles it reads it
  function automatic void compare_bit(input string name, input logic value, input logic value_r20);
    if (value !== value_r20 || $isunknown(value)) begin
      fail($sformatf("cycle %0d (window %0d): %s %b, release 2.0 %b", cycle, windows, name, value, value_r20));
    end
  endfunction

  function automatic void compare_word(input string name, input logic [127:0] value, input logic [127:0] value_r20);
    if (value !== value_r20 || $isunknown(value)) begin
      fail($sformatf("cycle %0d (window %0d): %s %0h, release 2.0 %0h", cycle, windows, name, value, value_r20));
    end
  endfunction

  always @(negedge clk) begin
    if (rst_n) begin
      cycle++;
      track_window();

      // memory ports, address and data only where the macro takes them
      compare_bit("dec_a_men", dec_a_men[0], dec_a_men[1]);
      compare_bit("dec_b_men", dec_b_men[0], dec_b_men[1]);
      compare_bit("unc_a_men", unc_a_men[0], unc_a_men[1]);
      compare_bit("unc_b_men", unc_b_men[0], unc_b_men[1]);
      if (dec_a_men[1]) begin
        compare_bit("dec_a_wen", dec_a_wen[0], dec_a_wen[1]);
        compare_bit("dec_a_ren", dec_a_ren[0], dec_a_ren[1]);
        compare_word("dec_a_addr", dec_a_addr[0], dec_a_addr[1]);
        if (dec_a_wen[1]) begin
          compare_word("dec_a_din", dec_a_din[0], dec_a_din[1]);
        end
      end
      if (dec_b_men[1]) begin
        compare_bit("dec_b_wen", dec_b_wen[0], dec_b_wen[1]);
        compare_bit("dec_b_ren", dec_b_ren[0], dec_b_ren[1]);
        compare_word("dec_b_addr", dec_b_addr[0], dec_b_addr[1]);
        if (dec_b_wen[1]) begin
          compare_word("dec_b_din", dec_b_din[0], dec_b_din[1]);
        end
      end
      if (unc_a_men[1]) begin
        compare_bit("unc_a_wen", unc_a_wen[0], unc_a_wen[1]);
        compare_bit("unc_a_ren", unc_a_ren[0], unc_a_ren[1]);
        compare_word("unc_a_addr", unc_a_addr[0], unc_a_addr[1]);
        if (unc_a_wen[1]) begin
          compare_word("unc_a_din", unc_a_din[0], unc_a_din[1]);
        end
      end
      if (unc_b_men[1]) begin
        compare_bit("unc_b_wen", unc_b_wen[0], unc_b_wen[1]);
        compare_bit("unc_b_ren", unc_b_ren[0], unc_b_ren[1]);
        compare_word("unc_b_addr", unc_b_addr[0], unc_b_addr[1]);
        if (unc_b_wen[1]) begin
          compare_word("unc_b_din", unc_b_din[0], unc_b_din[1]);
        end
      end

      // steps to the demapper
      compare_bit("step_valid", step_valid[0], step_valid[1]);
      if (step_valid[1]) begin
        steps_out++;
        compare_word("step_k", step_k[0], step_k[1]);
        compare_word("step_unc", step_unc[0], step_unc[1]);
      end

      // slip to the FIFO, and the count and status to the registers
      compare_bit("slip", slip[0], slip[1]);
      compare_bit("slip_count_inc", slip_count_inc[0], slip_count_inc[1]);
      compare_bit("sync_bad", sync_bad[0], sync_bad[1]);
      slips += slip[1];
    end
  end

  initial begin
    #(10 * 10 * STEPS);
    fail("time-out");
    $finish;
  end

endmodule
