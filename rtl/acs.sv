// Add-compare-select of the 16-state 4D code
//
// S3 adds each state's four branch metrics to their predecessors' metrics and
// keeps the better of branches 0 and 1 and of branches 2 and 3. S4 picks
// between those two, so the recursion closes over two cycles, which a step
// arriving at most every second cycle allows. Metrics are 17 bits modulo
// 2^17 and compared by the sign of their difference, so they never need
// normalizing. Any state is reached from any other in three steps, so the
// metrics spread by at most three branch metrics (3 x 15,876) and two
// candidates of one state differ by at most four (63,504), below 2^16.
//
// The middle registers load in every cycle, and S4 reads them only when
// middle_valid is set. Between steps they also take the new state metrics
// with the old branch metrics, which nothing reads.

module acs (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               bm_valid,
  input  logic [8*14-1:0]    bm,
  output logic               sm_valid,
  output logic [16*17-1:0]   sm,
  output logic [31:0]        dec
);

  // a less than b, modulo 2^17
  function automatic logic less(
    input logic [16:0] a,
    input logic [16:0] b
  );
    logic [16:0] difference;

    difference = a - b;
    less = difference[16];
  endfunction

  // S3: candidates and first comparison
  logic [16:0] candidate [0:15][0:3];
  logic [15:0] low_pick;
  logic [15:0] high_pick;

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      for (int b = 0; b < 4; b++) begin
        logic [3:0] predecessor;
        logic [2:0] subset;

        predecessor = {s[2] ^ b[1], s[1] ^ b[0], s[0], s[3]};
        subset = {b[1], b[0], s[3]};
        candidate[s][b] = sm[17*predecessor +: 17] + 17'(bm[14*subset +: 14]);
      end
      low_pick[s] = less(candidate[s][1], candidate[s][0]);
      high_pick[s] = less(candidate[s][3], candidate[s][2]);
    end
  end

  logic        middle_valid;
  logic [16:0] middle_low [0:15];
  logic [16:0] middle_high [0:15];
  logic [15:0] middle_low_pick;
  logic [15:0] middle_high_pick;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      middle_valid <= 1'b0;
      for (int s = 0; s < 16; s++) begin
        middle_low[s] <= 17'd0;
        middle_high[s] <= 17'd0;
      end
      middle_low_pick <= 16'd0;
      middle_high_pick <= 16'd0;
    end else begin
      middle_valid <= bm_valid;
      for (int s = 0; s < 16; s++) begin
        middle_low[s] <= low_pick[s] ? candidate[s][1] : candidate[s][0];
        middle_high[s] <= high_pick[s] ? candidate[s][3] : candidate[s][2];
      end
      middle_low_pick <= low_pick;
      middle_high_pick <= high_pick;
    end
  end

  // S4: final comparison, new metrics and decisions
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sm_valid <= 1'b0;
      sm <= '0;
      dec <= 32'd0;
    end else begin
      sm_valid <= middle_valid;
      if (middle_valid) begin
        for (int s = 0; s < 16; s++) begin
          if (less(middle_high[s], middle_low[s])) begin
            sm[17*s +: 17] <= middle_high[s];
            dec[2*s +: 2] <= {1'b1, middle_high_pick[s]};
          end else begin
            sm[17*s +: 17] <= middle_low[s];
            dec[2*s +: 2] <= {1'b0, middle_low_pick[s]};
          end
        end
      end
    end
  end

endmodule
