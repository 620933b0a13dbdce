// Best-state search and tentative decisions
//
// Each group of four states finds its best by six comparisons, a state
// winning when it beats every lower state of the group strictly and no higher
// one beats it. The four group winners are then compared in the same way, so
// the lowest index wins a tie at both levels and the result equals an
// all-pairs search. While the group winners are compared, each group looks up
// its winner's last-branch subset and that subset's two 2D points, so the
// final choice is among four ready answers.

module best_state (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [8*12-1:0]   bm_points,
  input  logic [7:0]        bm_choice,
  input  logic              sm_valid,
  input  logic [16*17-1:0]  sm,
  input  logic [31:0]       dec,
  output logic              dec_valid,
  output logic signed [5:0] dec_i0,
  output logic signed [5:0] dec_q0,
  output logic signed [5:0] dec_i1,
  output logic signed [5:0] dec_q1,
  output logic [3:0]        best,
  output logic [16:0]       best_metric
);

  // Points of the step, steady until its metrics arrive. The branch metric
  // unit holds them until the next step, so they load in every cycle.
  logic [8*12-1:0] points;
  logic [7:0]      choice;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      points <= '0;
      choice <= 8'd0;
    end else begin
      points <= bm_points;
      choice <= bm_choice;
    end
  end

  // a less than b, modulo 2^17
  function automatic logic less(
    input logic [16:0] a,
    input logic [16:0] b
  );
    logic [16:0] difference;

    difference = a - b;
    less = difference[16];
  endfunction

  // Best of each group of four, lowest index on a tie
  logic [3:0]  local_winner [0:3];
  logic [16:0] group_metric [0:3];

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      for (int s = 0; s < 4; s++) begin
        local_winner[g][s] = 1'b1;
        for (int t = 0; t < 4; t++) begin
          if (t < s) begin
            local_winner[g][s] &= less(sm[17*(4*g+s) +: 17], sm[17*(4*g+t) +: 17]);
          end else if (t > s) begin
            local_winner[g][s] &= ~less(sm[17*(4*g+t) +: 17], sm[17*(4*g+s) +: 17]);
          end
        end
      end
      group_metric[g] = 17'd0;
      for (int s = 0; s < 4; s++) begin
        group_metric[g] |= sm[17*(4*g+s) +: 17] & {17{local_winner[g][s]}};
      end
    end
  end

  // Best group, lowest index on a tie
  logic [3:0]  group_winner;
  logic [15:0] winner;

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      group_winner[g] = 1'b1;
      for (int h = 0; h < 4; h++) begin
        if (h < g) begin
          group_winner[g] &= less(group_metric[g], group_metric[h]);
        end else if (h > g) begin
          group_winner[g] &= ~less(group_metric[h], group_metric[g]);
        end
      end
      for (int s = 0; s < 4; s++) begin
        winner[4*g+s] = group_winner[g] & local_winner[g][s];
      end
    end
  end

  // Last-branch subset of each group's best state, then its two 2D points
  logic [2:0]  group_subset [0:3];
  logic [23:0] group_points [0:3];
  logic [23:0] chosen_points;
  logic [3:0]  chosen_state;
  logic [16:0] chosen_metric;

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      logic [1:0] t1;
      logic [1:0] t2;
      logic       u;

      group_subset[g] = 3'd0;
      for (int s = 0; s < 4; s++) begin
        group_subset[g] |= {dec[2*(4*g+s) +: 2], 1'(g / 2)} & {3{local_winner[g][s]}};
      end
      u = choice[group_subset[g]];
      t1 = 2'(2 * u + group_subset[g] / 4);
      t2 = 2'((group_subset[g] % 4) - (group_subset[g] / 4)) ^ 2'(2 * u);
      group_points[g] = {points[48 + 12*t2 +: 12], points[12*t1 +: 12]};
    end
    chosen_points = 24'd0;
    chosen_state = 4'd0;
    chosen_metric = 17'd0;
    for (int g = 0; g < 4; g++) begin
      chosen_points |= group_points[g] & {24{group_winner[g]}};
      chosen_metric |= group_metric[g] & {17{group_winner[g]}};
    end
    for (int s = 0; s < 16; s++) begin
      chosen_state |= 4'(s) & {4{winner[s]}};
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
      best_metric <= 17'd0;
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

  // Exactly one winner while the metrics spread less than 2^16
  always @(posedge clk) begin
    assert (!sm_valid || $onehot(winner))
      else $error("best_state: no single best state");
  end

endmodule
