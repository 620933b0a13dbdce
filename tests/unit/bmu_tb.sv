// Unit test of bmu against release 2.0's unit

module bmu_tb;

  localparam int STEPS = 100000;
  localparam int SEGMENT = 5000;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic              rst_n;
  logic              mode512;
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

  logic              bm_valid_r20;
  logic [8*14-1:0]   bm_r20;
  logic [8*24-1:0]   bm_points_r20;
  logic              unc_valid_r20;
  logic [8*16-1:0]   unc_r20;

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

  bmu_r20 u_bmu_r20 (
    .clk       (clk),
    .rst_n     (rst_n),
    .mode512   (mode512),
    .y_valid   (y_valid),
    .y_second  (y_second),
    .y_i       (y_i),
    .y_q       (y_q),
    .bm_valid  (bm_valid_r20),
    .bm        (bm_r20),
    .bm_points (bm_points_r20),
    .unc_valid (unc_valid_r20),
    .unc       (unc_r20)
  );

  int errors;
  int steps;
  int mode_steps [2];
  int bm_compared;
  int unc_compared;
  int subsets_compared;
  int corners;
  int saturated;
  int held;
  logic [8*12-1:0] step_points;
  logic [7:0]      step_choice;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) begin
      $error("bmu: FAIL %s", message);
    end
  endfunction

  // One coordinate: over the constellation, near its outer levels, at saturation, on a slicing
  // boundary, near 0 or anywhere
  function automatic logic signed [9:0] coordinate(input int kind, input logic mode);
    int scale;
    int value;

    scale = mode ? 8 : 16;
    case (kind)
      0: value = $urandom_range(0, 400) - 200;
      1: value = $urandom_range(100, 230);
      2: value = $urandom_range(490, 512);
      3: value = scale * ($urandom_range(0, 64) - 32) + $urandom_range(0, 2) - 1;
      4: value = $urandom_range(0, 6) - 3;
      default: value = $urandom_range(0, 1023) - 512;
    endcase
    if (kind != 0 && $urandom_range(0, 1) == 0) begin
      value = -value;
    end
    value = (value > 511) ? 511 : (value < -512) ? -512 : value;
    return 10'(value);
  endfunction

  // Release 2.0's points of 4D subset k from the eight 2D points and the pair choice
  function automatic logic [23:0] subset_view(input logic [8*12-1:0] points, input logic [7:0] choice, input int k);
    logic [1:0] t1;
    logic [1:0] t2;

    t1 = 2'(2 * choice[k] + k / 4);
    t2 = 2'((k % 4) - (k / 4)) ^ 2'(2 * choice[k]);
    return {points[48 + 12*t2 +: 12], points[12*t1 +: 12]};
  endfunction

  // Symbols in pairs with random gaps, y held in the gaps as the DFE holds it. The mode changes
  // between segments, with the pipeline empty.
  initial begin
    int kind;

    rst_n = 1'b0;
    mode512 = 1'b0;
    y_valid = 1'b0;
    y_second = 1'b0;
    y_i = '0;
    y_q = '0;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;

    for (steps = 0; steps < STEPS; steps++) begin
      if (steps % SEGMENT == 0) begin
        @(posedge clk);
        #1;
        y_valid = 1'b0;
        repeat (6) @(posedge clk);
        #1;
        mode512 = (steps / SEGMENT) % 2;
      end
      mode_steps[mode512]++;
      for (int half = 0; half < 2; half++) begin
        repeat (($urandom_range(0, 1) == 0) ? 0 : $urandom_range(1, 4)) begin
          @(posedge clk);
          #1;
          y_valid = 1'b0;
        end
        @(posedge clk);
        #1;
        y_valid = 1'b1;
        y_second = half;
        kind = $urandom_range(0, 7);
        if (kind >= 6) begin
          kind = $urandom_range(1, 2);
          y_i = coordinate(kind, mode512);
          y_q = coordinate(kind, mode512);
        end else begin
          y_i = coordinate(kind, mode512);
          y_q = coordinate($urandom_range(0, 5), mode512);
        end
        if ((y_i > 128 || y_i < -128) && (y_q > 128 || y_q < -128)) begin
          corners++;
        end
        if (y_i == 511 || y_i == -512 || y_q == 511 || y_q == -512) begin
          saturated++;
        end
      end
    end
    @(posedge clk);
    #1;
    y_valid = 1'b0;
    repeat (4) @(posedge clk);

    if (bm_compared != STEPS || unc_compared != STEPS) begin
      fail($sformatf("%0d branch metric and %0d uncoded steps compared of %0d", bm_compared, unc_compared, STEPS));
    end
    if (errors == 0) begin
      $display("bmu: PASS %0d steps (%0d in mode 0, %0d in mode 512), %0d bm, %0d unc and %0d 4D subsets' points compared, points held over %0d cycles; %0d symbols beyond 128 in both coordinates, %0d at saturation",
               STEPS, mode_steps[0], mode_steps[1], bm_compared, unc_compared, subsets_compared, held, corners,
               saturated);
    end else begin
      $display("bmu: FAIL %0d errors", errors);
    end
    $finish;
  end

  // The outputs that the ACS, the best-state search and the traceback read, on their valid bits. The
  // best-state search loads the points and choices in every cycle, so they must hold between steps.
  always @(negedge clk) begin
    if (rst_n) begin
      if (bm_valid !== bm_valid_r20) begin
        fail($sformatf("bm_valid %b, release 2.0 %b", bm_valid, bm_valid_r20));
      end else if (bm_valid_r20) begin
        bm_compared++;
        for (int k = 0; k < 8; k++) begin
          if (bm[14*k +: 14] !== bm_r20[14*k +: 14]) begin
            fail($sformatf("step %0d mode %0d: bm of subset %0d %0d, release 2.0 %0d", bm_compared, mode512, k,
                           bm[14*k +: 14], bm_r20[14*k +: 14]));
          end
          if (subset_view(bm_points, bm_choice, k) !== bm_points_r20[24*k +: 24]) begin
            fail($sformatf("step %0d mode %0d: points of subset %0d %06h (choice %b), release 2.0 %06h", bm_compared,
                           mode512, k, subset_view(bm_points, bm_choice, k), bm_choice[k], bm_points_r20[24*k +: 24]));
          end
          subsets_compared++;
        end
        step_points = bm_points;
        step_choice = bm_choice;
      end else if (bm_compared > 0) begin
        held++;
        if ({bm_points, bm_choice} !== {step_points, step_choice}) begin
          fail($sformatf("step %0d mode %0d: points or choice changed before the next step", bm_compared, mode512));
        end
      end
      if (unc_valid !== unc_valid_r20) begin
        fail($sformatf("unc_valid %b, release 2.0 %b", unc_valid, unc_valid_r20));
      end else if (unc_valid_r20) begin
        unc_compared++;
        for (int k = 0; k < 8; k++) begin
          if (unc[16*k +: 16] !== unc_r20[16*k +: 16]) begin
            fail($sformatf("step %0d mode %0d: unc of subset %0d %04h, release 2.0 %04h", unc_compared, mode512, k,
                           unc[16*k +: 16], unc_r20[16*k +: 16]));
          end
        end
      end
    end
  end

  initial begin
    #(10 * 20 * STEPS);
    fail("time-out");
    $finish;
  end

endmodule
