// Unit test of best_state against release 2.0's unit

module best_state_tb;

  localparam int  STEPS = 100000;
  localparam int  BRANCH = 15876;
  localparam int  SPREAD = 3 * BRANCH;
  localparam int  KINDS = 7;
  localparam longint WRAP17 = 64'd1 << 17;
  localparam longint WRAP18 = 64'd1 << 18;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic             rst_n;
  logic             bm_valid;
  logic [8*12-1:0]  bm_points;
  logic [7:0]       bm_choice;
  logic [8*24-1:0]  subset_points;
  logic             sm_valid;
  logic [16*17-1:0] sm;
  logic [16*18-1:0] sm_r20;
  logic [31:0]      dec;

  logic              dec_valid;
  logic signed [5:0] dec_i0;
  logic signed [5:0] dec_q0;
  logic signed [5:0] dec_i1;
  logic signed [5:0] dec_q1;
  logic [3:0]        best;
  logic [16:0]       best_metric;

  logic              dec_valid_r20;
  logic signed [5:0] dec_i0_r20;
  logic signed [5:0] dec_q0_r20;
  logic signed [5:0] dec_i1_r20;
  logic signed [5:0] dec_q1_r20;
  logic [3:0]        best_r20;
  logic [17:0]       best_metric_r20;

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

  best_state_r20 u_best_state_r20 (
    .clk         (clk),
    .rst_n       (rst_n),
    .bm_valid    (bm_valid),
    .bm_points   (subset_points),
    .sm_valid    (sm_valid),
    .sm          (sm_r20),
    .dec         (dec),
    .dec_valid   (dec_valid_r20),
    .dec_i0      (dec_i0_r20),
    .dec_q0      (dec_q0_r20),
    .dec_i1      (dec_i1_r20),
    .dec_q1      (dec_q1_r20),
    .best        (best_r20),
    .best_metric (best_metric_r20)
  );

  int errors;
  int compared;
  int steps;
  int wrapped;
  int kind_steps [KINDS];
  int wins [16];

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) begin
      $error("best_state: FAIL %s", message);
    end
  endfunction

  // Release 2.0's points of 4D subset k: the first symbol's 2D subset t1 and the second's t2
  function automatic logic [8*24-1:0] subset_view(input logic [8*12-1:0] points, input logic [7:0] choice);
    logic [8*24-1:0] view;

    for (int k = 0; k < 8; k++) begin
      logic [1:0] t1;
      logic [1:0] t2;

      t1 = 2'(2 * choice[k] + k / 4);
      t2 = 2'((k % 4) - (k / 4)) ^ 2'(2 * choice[k]);
      view[24*k +: 24] = {points[48 + 12*t2 +: 12], points[12*t1 +: 12]};
    end
    return view;
  endfunction

  // Offsets from the best metric, by kind of step
  function automatic void draw_offsets(input int kind, input int step, output int offset [16]);
    int group;
    int tied;

    for (int s = 0; s < 16; s++) begin
      offset[s] = $urandom_range(1, SPREAD);
    end
    case (kind)
      // spread at random
      0: begin
        for (int s = 0; s < 16; s++) begin
          offset[s] = $urandom_range(0, SPREAD);
        end
      end

      // every state the single best in turn
      1: begin
        offset[$urandom_range(0, 15)] = 1;
        offset[step % 16] = 0;
      end

      // a tie within one group, the other groups worse
      2: begin
        group = $urandom_range(0, 3);
        tied = 0;
        while ($countones(4'(tied)) < 2) begin
          tied = $urandom_range(0, 15);
        end
        for (int s = 0; s < 4; s++) begin
          if (tied[s]) begin
            offset[4*group + s] = 0;
          end
        end
      end

      // a tie across groups, with or without ties inside the groups
      3: begin
        tied = 0;
        while ($countones(tied) < 2 || $countones({|tied[15:12], |tied[11:8], |tied[7:4], |tied[3:0]}) < 2) begin
          tied = $urandom_range(0, 16'hffff) & $urandom_range(0, 16'hffff);
        end
        for (int s = 0; s < 16; s++) begin
          if (tied[s]) begin
            offset[s] = 0;
          end
        end
      end

      // all sixteen equal
      4: begin
        for (int s = 0; s < 16; s++) begin
          offset[s] = 0;
        end
      end

      // close metrics, ties at both levels and among the losers
      5: begin
        for (int s = 0; s < 16; s++) begin
          offset[s] = $urandom_range(0, 3);
        end
      end

      // the spread bound itself
      default: begin
        for (int s = 0; s < 16; s++) begin
          offset[s] = ($urandom_range(0, 2) == 0) ? 0 : SPREAD;
        end
        offset[$urandom_range(0, 15)] = 0;
      end
    endcase
  endfunction

  // Metrics of one step: true metrics, then each unit's modulus
  task automatic draw_metrics(output logic [16*17-1:0] metric17, output logic [16*18-1:0] metric18);
    int     kind;
    int     offset [16];
    longint base;
    longint metric;
    longint lowest;
    longint highest;

    kind = $urandom_range(0, KINDS - 1);
    draw_offsets(kind, kind_steps[kind], offset);
    kind_steps[kind]++;

    // Half the steps put the best metric just below a multiple of 2^17, a quarter of those below one of 2^18.
    if ($urandom_range(0, 1) == 0) begin
      base = longint'($urandom_range(0, 32'h3ffff));
    end else begin
      base = WRAP17 * longint'($urandom_range(1, 8)) - longint'($urandom_range(0, SPREAD));
    end
    lowest = base + SPREAD;
    highest = base;
    for (int s = 0; s < 16; s++) begin
      metric = base + offset[s];
      lowest = (metric < lowest) ? metric : lowest;
      highest = (metric > highest) ? metric : highest;
      metric17[17*s +: 17] = 17'(metric % WRAP17);
      metric18[18*s +: 18] = 18'(metric % WRAP18);
    end
    if (lowest / WRAP17 != highest / WRAP17) begin
      wrapped++;
    end
  endtask

  // Steps at least two cycles apart. The points hold until the next step, as the branch metric unit
  // holds them, and the metrics and decisions carry random words outside their valid cycles.
  logic [16*17-1:0] waiting_sm [0:1];
  logic [16*18-1:0] waiting_sm_r20 [0:1];
  logic [31:0]      waiting_dec [0:1];
  logic [1:0]       waiting;

  initial begin
    int since;
    int gap;
    int fewest;

    rst_n = 1'b0;
    bm_valid = 1'b0;
    bm_points = '0;
    bm_choice = '0;
    subset_points = '0;
    sm_valid = 1'b0;
    sm = '0;
    sm_r20 = '0;
    dec = '0;
    waiting = 2'b00;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;

    since = 0;
    gap = 2;
    while (steps < STEPS || waiting != 2'b00) begin
      @(posedge clk);
      #1;

      // metrics of the step issued two cycles ago
      sm_valid = waiting[1];
      if (waiting[1]) begin
        sm = waiting_sm[1];
        sm_r20 = waiting_sm_r20[1];
        dec = waiting_dec[1];
      end else begin
        for (int w = 0; w < 9; w++) begin
          sm[32*w +: 32] = $urandom;
          sm_r20[32*w +: 32] = $urandom;
        end
        dec = $urandom;
      end
      waiting[1] = waiting[0];
      waiting_sm[1] = waiting_sm[0];
      waiting_sm_r20[1] = waiting_sm_r20[0];
      waiting_dec[1] = waiting_dec[0];
      waiting[0] = 1'b0;

      // next step
      bm_valid = 1'b0;
      since++;
      if (steps < STEPS && since >= gap) begin
        bm_valid = 1'b1;
        bm_points = {$urandom, $urandom, $urandom};
        bm_choice = 8'($urandom);
        subset_points = subset_view(bm_points, bm_choice);
        draw_metrics(waiting_sm[0], waiting_sm_r20[0]);
        waiting_dec[0] = $urandom;
        waiting[0] = 1'b1;
        steps++;
        since = 0;
        gap = ($urandom_range(0, 1) == 0) ? 2 : $urandom_range(3, 6);
      end
    end
    @(posedge clk);
    #1;
    sm_valid = 1'b0;
    repeat (3) @(posedge clk);

    fewest = STEPS;
    for (int s = 0; s < 16; s++) begin
      fewest = (wins[s] < fewest) ? wins[s] : fewest;
      if (wins[s] == 0) begin
        fail($sformatf("state %0d never won", s));
      end
    end
    if (compared != STEPS) begin
      fail($sformatf("%0d of %0d steps compared", compared, STEPS));
    end
    if (errors == 0) begin
      $display("best_state: PASS %0d steps compared, %0d straddling a 2^17 wrap; kinds: %0d spread, %0d each state best, %0d tied in a group, %0d tied across groups, %0d all equal, %0d close, %0d at the bound; fewest wins of a state %0d",
               compared, wrapped, kind_steps[0], kind_steps[1], kind_steps[2], kind_steps[3], kind_steps[4],
               kind_steps[5], kind_steps[6], fewest);
    end else begin
      $display("best_state: FAIL %0d errors", errors);
    end
    $finish;
  end

  // The outputs that the traceback and the DFE read, on dec_valid
  always @(negedge clk) begin
    if (rst_n) begin
      if (dec_valid !== dec_valid_r20) begin
        fail($sformatf("dec_valid %b, release 2.0 %b", dec_valid, dec_valid_r20));
      end else if (dec_valid_r20) begin
        compared++;
        if (best !== best_r20) begin
          fail($sformatf("step %0d: best %0d, release 2.0 %0d", compared, best, best_r20));
        end
        if (best_metric !== best_metric_r20[16:0]) begin
          fail($sformatf("step %0d: best_metric %05h, release 2.0 %05h modulo 2^17", compared, best_metric,
                         best_metric_r20[16:0]));
        end
        if ({dec_i0, dec_q0, dec_i1, dec_q1} !== {dec_i0_r20, dec_q0_r20, dec_i1_r20, dec_q1_r20}) begin
          fail($sformatf("step %0d: points %0d,%0d %0d,%0d, release 2.0 %0d,%0d %0d,%0d", compared, dec_i0,
                         dec_q0, dec_i1, dec_q1, dec_i0_r20, dec_q0_r20, dec_i1_r20, dec_q1_r20));
        end
        if (!$isunknown(best)) begin
          wins[best]++;
        end
      end
    end
  end

  initial begin
    #(10 * 10 * STEPS);
    fail("time-out");
    $finish;
  end

endmodule
