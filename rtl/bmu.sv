// Branch metrics of the 4D step
//
// S1 slices each 2D symbol on both cosets of each dimension and squares the
// distances, with the corner replacement's metric alongside. The first
// symbol's 2D subset metrics are resolved in the cycle its partner spends in
// S1, so S2 only resolves the second symbol's subsets and forms the eight 4D
// metrics as the lesser of two sums. S2 keeps the eight 2D points and the
// pair choices rather than each 4D subset's points, so the uncoded words, a
// cycle later and off the loop, index eight points instead of sixteen.

module bmu (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              mode512,
  input  logic              y_valid,
  input  logic              y_second,
  input  logic signed [9:0] y_i,
  input  logic signed [9:0] y_q,
  output logic              bm_valid,
  output logic [8*14-1:0]   bm,
  output logic [8*12-1:0]   bm_points,
  output logic [7:0]        bm_choice,
  output logic              unc_valid,
  output logic [8*16-1:0]   unc
);

  // Metric of one dimension against one coordinate
  function automatic logic [11:0] dimension_metric(
    input logic signed [9:0] z,
    input logic signed [5:0] x,
    input logic              mode
  );
    logic signed [11:0] error;
    logic [10:0]        distance;
    logic [5:0]         limited;

    error = 12'(z) - (mode ? 12'(x) <<< 3 : 12'(x) <<< 4);
    distance = error[11] ? 11'(-error) : error[10:0];
    distance = mode ? distance >> 1 : distance >> 2;
    limited = (distance > 11'd63) ? 6'd63 : distance[5:0];
    dimension_metric = 12'(limited) * 12'(limited);
  endfunction

  // Nearest member of coset alpha
  function automatic logic signed [5:0] nearest(
    input logic signed [9:0] z,
    input logic              alpha,
    input logic              mode
  );
    logic signed [10:0] shifted;
    logic signed [7:0]  quotient;
    logic signed [7:0]  x;
    logic signed [7:0]  lowest;
    logic signed [7:0]  highest;

    if (alpha) begin
      shifted = 11'(z) - (mode ? 11'sd8 : 11'sd16);
    end else begin
      shifted = 11'(z) + (mode ? 11'sd8 : 11'sd16);
    end
    quotient = mode ? 8'(shifted >>> 5) : 8'(shifted >>> 6);
    x = (quotient <<< 2) + (alpha ? 8'sd3 : 8'sd1);
    lowest = mode ? (alpha ? -8'sd21 : -8'sd23) : (alpha ? -8'sd9 : -8'sd11);
    highest = mode ? (alpha ? 8'sd23 : 8'sd21) : (alpha ? 8'sd11 : 8'sd9);
    if (x < lowest) begin
      x = lowest;
    end else if (x > highest) begin
      x = highest;
    end
    nearest = x[5:0];
  endfunction

  // Member of coset alpha with the largest magnitude up to the corner limit
  function automatic logic signed [5:0] corner_member(
    input logic signed [5:0] x,
    input logic              alpha,
    input logic              mode
  );
    if (!x[5]) begin
      corner_member = mode ? (alpha ? 6'sd15 : 6'sd13) : (alpha ? 6'sd7 : 6'sd5);
    end else begin
      corner_member = mode ? (alpha ? -6'sd13 : -6'sd15) : (alpha ? -6'sd5 : -6'sd7);
    end
  endfunction

  // Magnitude beyond the corner limit
  function automatic logic beyond_corner(
    input logic signed [5:0] x,
    input logic              mode
  );
    beyond_corner = mode ? (x > 6'sd15 || x < -6'sd15) : (x > 6'sd7 || x < -6'sd7);
  endfunction

  // Point index within its 2D subset
  function automatic logic [6:0] point_index(
    input logic signed [5:0] x_i,
    input logic signed [5:0] x_q,
    input logic              mode
  );
    logic [6:0] n_i;
    logic [6:0] n_q;

    n_i = 7'((7'(x_i) + (mode ? 7'sd23 : 7'sd11) - (x_i[1] ? 7'sd2 : 7'sd0)) >>> 2);
    n_q = 7'((7'(x_q) + (mode ? 7'sd23 : 7'sd11) - (x_q[1] ? 7'sd2 : 7'sd0)) >>> 2);
    if (!mode) begin
      if (n_q == 7'd0) begin
        point_index = n_i - 7'd1;
      end else if (n_q <= 7'd4) begin
        point_index = 7'd4 + 7'd6 * (n_q - 7'd1) + n_i;
      end else begin
        point_index = 7'd27 + n_i;
      end
    end else begin
      if (n_q <= 7'd1) begin
        point_index = 7'd8 * n_q + n_i - 7'd2;
      end else if (n_q <= 7'd9) begin
        point_index = 7'd16 + 7'd12 * (n_q - 7'd2) + n_i;
      end else begin
        point_index = 7'd110 + 7'd8 * (n_q - 7'd10) + n_i;
      end
    end
  endfunction

  // S1: both cosets of both dimensions, index [dimension*2 + alpha]
  logic              s1_valid;
  logic              s1_second;
  logic signed [5:0] s1_x [0:3];
  logic [11:0]       s1_metric [0:3];
  logic [11:0]       s1_corner_metric [0:3];
  logic              s1_beyond [0:3];
  logic signed [5:0] slice_x [0:3];

  always_comb begin
    slice_x[0] = nearest(y_i, 1'b0, mode512);
    slice_x[1] = nearest(y_i, 1'b1, mode512);
    slice_x[2] = nearest(y_q, 1'b0, mode512);
    slice_x[3] = nearest(y_q, 1'b1, mode512);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_second <= 1'b0;
      for (int c = 0; c < 4; c++) begin
        s1_x[c] <= 6'sd0;
        s1_metric[c] <= 12'd0;
        s1_corner_metric[c] <= 12'd0;
        s1_beyond[c] <= 1'b0;
      end
    end else begin
      // S1 loads in every cycle. The DFE holds y between symbols, so the
      // registers change only with a valid one or a mode change, and their
      // readers take them only with s1_valid.
      s1_valid <= y_valid;
      s1_second <= y_second;
      for (int c = 0; c < 4; c++) begin
        s1_x[c] <= slice_x[c];
        s1_metric[c] <= dimension_metric((c < 2) ? y_i : y_q, slice_x[c], mode512);
        s1_corner_metric[c] <= dimension_metric((c < 2) ? y_i : y_q, corner_member(slice_x[c], c[0], mode512), mode512);
        s1_beyond[c] <= beyond_corner(slice_x[c], mode512);
      end
    end
  end

  // 2D subsets of the symbol in S1, with the removed corners resolved
  logic [12:0]       subset_metric [0:3];
  logic signed [5:0] subset_i [0:3];
  logic signed [5:0] subset_q [0:3];

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      logic [1:0]  column;
      logic [1:0]  row;
      logic [12:0] base;
      logic [12:0] replace_i;
      logic [12:0] replace_q;

      column = {1'b0, t[0] ^ t[1]};
      row = {1'b1, t[1]};
      base = 13'(s1_metric[column]) + 13'(s1_metric[row]);
      replace_i = 13'(s1_corner_metric[column]) + 13'(s1_metric[row]);
      replace_q = 13'(s1_metric[column]) + 13'(s1_corner_metric[row]);
      subset_metric[t] = base;
      subset_i[t] = s1_x[column];
      subset_q[t] = s1_x[row];
      if (s1_beyond[column] && s1_beyond[row]) begin
        if (replace_i <= replace_q) begin
          subset_metric[t] = replace_i;
          subset_i[t] = corner_member(s1_x[column], column[0], mode512);
        end else begin
          subset_metric[t] = replace_q;
          subset_q[t] = corner_member(s1_x[row], row[0], mode512);
        end
      end
    end
  end

  // First symbol held for its partner
  logic [12:0]       first_metric [0:3];
  logic signed [5:0] first_i [0:3];
  logic signed [5:0] first_q [0:3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int t = 0; t < 4; t++) begin
        first_metric[t] <= 13'd0;
        first_i[t] <= 6'sd0;
        first_q[t] <= 6'sd0;
      end
    end else if (s1_valid && !s1_second) begin
      for (int t = 0; t < 4; t++) begin
        first_metric[t] <= subset_metric[t];
        first_i[t] <= subset_i[t];
        first_q[t] <= subset_q[t];
      end
    end
  end

  // S2: 4D subsets as the lesser of two pairs
  logic [13:0] pair_metric [0:7][0:1];
  logic [7:0]  pair_choice;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      for (int u = 0; u < 2; u++) begin
        logic [1:0] t1;
        logic [1:0] t2;

        t1 = 2'(2 * u + (k / 4));
        t2 = 2'((k % 4) - (k / 4)) ^ 2'(2 * u);
        pair_metric[k][u] = 14'(first_metric[t1]) + 14'(subset_metric[t2]);
      end
      pair_choice[k] = (pair_metric[k][1] < pair_metric[k][0]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bm_valid <= 1'b0;
      bm <= '0;
      bm_points <= '0;
      bm_choice <= 8'd0;
    end else begin
      bm_valid <= s1_valid & s1_second;
      if (s1_valid && s1_second) begin
        for (int k = 0; k < 8; k++) begin
          bm[14*k +: 14] <= pair_metric[k][pair_choice[k]];
        end
        for (int t = 0; t < 4; t++) begin
          bm_points[12*t +: 12] <= {first_q[t], first_i[t]};
          bm_points[48 + 12*t +: 12] <= {subset_q[t], subset_i[t]};
        end
        bm_choice <= pair_choice;
      end
    end
  end

  // Uncoded words from the point indices of the eight 2D subsets
  logic [6:0] index [0:7];

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      index[p] = point_index(bm_points[12*p +: 6], bm_points[12*p+6 +: 6], mode512);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unc_valid <= 1'b0;
      unc <= '0;
    end else begin
      unc_valid <= bm_valid;
      for (int k = 0; k < 8; k++) begin
        logic [1:0] t1;
        logic [1:0] t2;

        t1 = 2'(2 * bm_choice[k] + (k / 4));
        t2 = 2'((k % 4) - (k / 4)) ^ 2'(2 * bm_choice[k]);
        unc[16*k +: 16] <= {1'b0, index[4 + t2], index[t1], bm_choice[k]};
      end
    end
  end

endmodule
