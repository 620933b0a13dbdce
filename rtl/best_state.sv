// Best-state search and tentative decisions
//
// All 120 pairs of new state metrics are compared at once, and a state is the
// best when it beats every lower state strictly and no higher state beats it,
// which gives a one-hot vector with the lowest index winning a tie. Meanwhile
// each state looks up the points of the 4D subset on its own last branch, so
// the one-hot vector only has to select among sixteen ready answers. The
// branch metric unit's points are held from S2 until the step's metrics
// arrive two cycles later.

module best_state (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              bm_valid,
  input  logic [8*24-1:0]   bm_points,
  input  logic              sm_valid,
  input  logic [16*18-1:0]  sm,
  input  logic [31:0]       dec,
  output logic              dec_valid,
  output logic signed [5:0] dec_i0,
  output logic signed [5:0] dec_q0,
  output logic signed [5:0] dec_i1,
  output logic signed [5:0] dec_q1,
  output logic [3:0]        best,
  output logic [17:0]       best_metric
);

  // Points of the step, steady until its metrics arrive
  logic [8*24-1:0] points;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      points <= '0;
    end else if (bm_valid) begin
      points <= bm_points;
    end
  end

  // All-pairs comparison: beaten[a][b] when state b is strictly better than a < b
  logic [15:0] beaten [0:15];

  always_comb begin
    for (int a = 0; a < 16; a++) begin
      beaten[a] = 16'd0;
      for (int b = a + 1; b < 16; b++) begin
        logic [17:0] difference;

        difference = sm[18*b +: 18] - sm[18*a +: 18];
        beaten[a][b] = difference[17];
      end
    end
  end

  // One-hot best state
  logic [15:0] winner;

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      winner[s] = 1'b1;
      for (int t = 0; t < 16; t++) begin
        if (t < s) begin
          winner[s] = winner[s] & beaten[t][s];
        end else if (t > s) begin
          winner[s] = winner[s] & ~beaten[s][t];
        end
      end
    end
  end

  // Each state's last-branch points, selected by the one-hot vector
  logic [23:0] state_points [0:15];
  logic [23:0] chosen_points;
  logic [3:0]  chosen_state;
  logic [17:0] chosen_metric;

  always_comb begin
    chosen_points = 24'd0;
    chosen_state = 4'd0;
    chosen_metric = 18'd0;
    for (int s = 0; s < 16; s++) begin
      logic [2:0] subset;

      subset = {dec[2*s +: 2], s[3]};
      state_points[s] = points[24*subset +: 24];
      chosen_points = chosen_points | (state_points[s] & {24{winner[s]}});
      chosen_state = chosen_state | (4'(s) & {4{winner[s]}});
      chosen_metric = chosen_metric | (sm[18*s +: 18] & {18{winner[s]}});
    end
  end

  // S5
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
      dec_i0 <= 6'sd0;
      dec_q0 <= 6'sd0;
      dec_i1 <= 6'sd0;
      dec_q1 <= 6'sd0;
      best <= 4'd0;
      best_metric <= 18'd0;
    end else begin
      dec_valid <= sm_valid;
      if (sm_valid) begin
        dec_i0 <= chosen_points[5:0];
        dec_q0 <= chosen_points[11:6];
        dec_i1 <= chosen_points[17:12];
        dec_q1 <= chosen_points[23:18];
        best <= chosen_state;
        best_metric <= chosen_metric;
      end
    end
  end

  // Exactly one winner while the metrics spread less than 2^17
  always @(posedge clk) begin
    assert (!sm_valid || $onehot(winner))
      else $error("best_state: no single best state");
  end

endmodule
