// Best-state search and tentative decisions
//
// Each group of four states finds its best by six comparisons, a state
// winning when it beats every lower state of the group strictly and no higher
// one beats it. The four group winners are then compared in the same way, so
// the lowest index wins a tie at both levels and the result equals an
// all-pairs search. Meanwhile each state looks up the points of the 4D subset
// on its own last branch, so the one-hot vector only has to select among
// sixteen ready answers. The branch metric unit's points are held from S2
// until the step's metrics arrive two cycles later.

module best_state (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              bm_valid,
  input  logic [8*24-1:0]   bm_points,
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

  // Points of the step, steady until its metrics arrive
  logic [8*24-1:0] points;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      points <= '0;
    end else if (bm_valid) begin
      points <= bm_points;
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

  // Each state's last-branch points, selected by the one-hot vector
  logic [23:0] state_points [0:15];
  logic [23:0] chosen_points;
  logic [3:0]  chosen_state;
  logic [16:0] chosen_metric;

  always_comb begin
    chosen_points = 24'd0;
    chosen_state = 4'd0;
    chosen_metric = 17'd0;
    for (int s = 0; s < 16; s++) begin
      logic [2:0] subset;

      subset = {dec[2*s +: 2], s[3]};
      state_points[s] = points[24*subset +: 24];
      chosen_points = chosen_points | (state_points[s] & {24{winner[s]}});
      chosen_state = chosen_state | (4'(s) & {4{winner[s]}});
      chosen_metric = chosen_metric | (sm[17*s +: 17] & {17{winner[s]}});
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
