// Unit test of acs against release 2.0's unit

module acs_tb;

  localparam int RUNS = 8;
  localparam int STEPS = 20000;
  localparam int BRANCH = 15876;
  localparam int SPREAD = 3 * BRANCH;
  localparam longint WRAP = 64'sd1 << 17;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic             rst_n;
  logic             bm_valid;
  logic [8*14-1:0]  bm;

  logic             sm_valid;
  logic [16*17-1:0] sm;
  logic [31:0]      dec;

  logic             sm_valid_r20;
  logic [16*18-1:0] sm_r20;
  logic [31:0]      dec_r20;

  acs u_acs (
    .clk      (clk),
    .rst_n    (rst_n),
    .bm_valid (bm_valid),
    .bm       (bm),
    .sm_valid (sm_valid),
    .sm       (sm),
    .dec      (dec)
  );

  acs_r20 u_acs_r20 (
    .clk      (clk),
    .rst_n    (rst_n),
    .bm_valid (bm_valid),
    .bm       (bm),
    .sm_valid (sm_valid_r20),
    .sm       (sm_r20),
    .dec      (dec_r20)
  );

  int     errors;
  int     compared;
  int     kind_steps [5];
  int     widest;
  longint unwrapped;
  longint wraps;
  logic [16:0] previous;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) begin
      $error("acs: FAIL %s", message);
    end
  endfunction

  // Branch metrics of one step, by kind
  function automatic logic [8*14-1:0] draw_branches(input int kind, input int level);
    logic [8*14-1:0] metrics;
    int              low;

    low = $urandom_range(0, 7);
    for (int k = 0; k < 8; k++) begin
      case (kind)
        // anywhere in range
        0: metrics[14*k +: 14] = 14'($urandom_range(0, BRANCH));
        // either end of the range, which widens the spread
        1: metrics[14*k +: 14] = ($urandom_range(0, 1) == 0) ? 14'd0 : 14'(BRANCH);
        // a few values, so candidates tie
        2: metrics[14*k +: 14] = 14'($urandom_range(0, 2) + (($urandom_range(0, 1) == 0) ? 0 : BRANCH - 2));
        // all equal, every comparison a tie
        3: metrics[14*k +: 14] = 14'(level);
        // one subset free, the rest at the top
        default: metrics[14*k +: 14] = (k == low) ? 14'd0 : 14'(BRANCH);
      endcase
    end
    return metrics;
  endfunction

  // Runs from reset, steps at least two cycles apart. The branch metric unit holds bm between steps.
  // Random words in the gaps also show that S4 takes only its own step's sums.
  initial begin
    int kind;
    int stretch;
    int level;

    rst_n = 1'b0;
    bm_valid = 1'b0;
    bm = '0;
    for (int run = 0; run < RUNS; run++) begin
      rst_n = 1'b0;
      repeat (2) @(posedge clk);
      #1;
      rst_n = 1'b1;
      previous = '0;
      stretch = 0;
      for (int step = 0; step < STEPS; step++) begin
        if (stretch == 0) begin
          kind = $urandom_range(0, 4);
          stretch = $urandom_range(1, 64);
          level = $urandom_range(0, BRANCH);
        end
        stretch--;
        kind_steps[kind]++;
        @(posedge clk);
        #1;
        bm_valid = 1'b1;
        bm = draw_branches(kind, level);
        repeat (($urandom_range(0, 1) == 0) ? 1 : $urandom_range(2, 5)) begin
          @(posedge clk);
          #1;
          bm_valid = 1'b0;
          for (int k = 0; k < 8; k++) begin
            bm[14*k +: 14] = 14'($urandom);
          end
        end
      end
      repeat (4) @(posedge clk);
      #1;
    end

    if (compared != RUNS * STEPS) begin
      fail($sformatf("%0d of %0d steps compared", compared, RUNS * STEPS));
    end
    if (wraps < RUNS * 10) begin
      fail($sformatf("state 0's metric wrapped the 17-bit modulus only %0d times", wraps));
    end
    if (errors == 0) begin
      $display("acs: PASS %0d runs from reset, %0d steps compared; state 0's metric wrapped 2^17 %0d times; widest spread %0d of %0d; kinds: %0d anywhere, %0d at the ends, %0d few values, %0d all equal, %0d one free",
               RUNS, compared, wraps, widest, SPREAD, kind_steps[0], kind_steps[1], kind_steps[2], kind_steps[3],
               kind_steps[4]);
    end else begin
      $display("acs: FAIL %0d errors", errors);
    end
    $finish;
  end

  // Decisions and metrics, on sm_valid
  always @(negedge clk) begin
    if (rst_n) begin
      if (sm_valid !== sm_valid_r20) begin
        fail($sformatf("sm_valid %b, release 2.0 %b", sm_valid, sm_valid_r20));
      end else if (sm_valid_r20) begin
        int lowest;
        int highest;

        compared++;
        if (dec !== dec_r20) begin
          fail($sformatf("step %0d: dec %08h, release 2.0 %08h", compared, dec, dec_r20));
        end
        for (int s = 0; s < 16; s++) begin
          if (sm[17*s +: 17] !== sm_r20[18*s +: 17]) begin
            fail($sformatf("step %0d: metric of state %0d %05h, release 2.0 %05h modulo 2^17", compared, s,
                           sm[17*s +: 17], sm_r20[18*s +: 17]));
          end
        end

        // spread of release 2.0's metrics, taken from state 0's
        lowest = 0;
        highest = 0;
        for (int s = 1; s < 16; s++) begin
          logic signed [17:0] difference;

          difference = sm_r20[18*s +: 18] - sm_r20[0 +: 18];
          lowest = (difference < lowest) ? difference : lowest;
          highest = (difference > highest) ? difference : highest;
        end
        widest = (highest - lowest > widest) ? highest - lowest : widest;
        if (highest - lowest > SPREAD) begin
          fail($sformatf("step %0d: metrics spread %0d, over %0d", compared, highest - lowest, SPREAD));
        end

        // state 0's metric unwrapped, counting the passes through 2^17
        unwrapped = unwrapped + longint'(signed'(17'(sm[0 +: 17] - previous)));
        if (unwrapped >= WRAP) begin
          unwrapped = unwrapped - WRAP;
          wraps++;
        end
        previous = sm[0 +: 17];
      end
    end else begin
      unwrapped = 0;
    end
  end

  initial begin
    #(10 * 10 * RUNS * STEPS);
    fail("time-out");
    $finish;
  end

endmodule
