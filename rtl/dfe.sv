// Complex decision-feedback equalizer on postcursors 7 to 6+N_TAPS
//
// The feedback is indexed by symbol, never by cycle. A symbol in S0 has
// its tap-7 product subtracted from 16*r together with a partial sum formed a
// cycle ahead (tap 8) from a sum formed two cycles ahead (taps 9 and up), so
// the newest decision meets taps 7, 8 and 9 in the same cycle. Decision pairs
// from the best-state search wait in a four-entry queue until the symbol that
// needs them reaches S0, and each tap takes its sign-sign update between the
// two symbols that must see the old and the new value.

module dfe #(
  parameter int N_TAPS = 4
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              mode512,
  input  logic              adapt_en,
  input  logic              sym_valid,
  input  logic              sym_second,
  input  logic signed [8:0] sym_i,
  input  logic signed [8:0] sym_q,
  input  logic              dec_valid,
  input  logic signed [5:0] dec_i0,
  input  logic signed [5:0] dec_q0,
  input  logic signed [5:0] dec_i1,
  input  logic signed [5:0] dec_q1,
  output logic              y_valid,
  output logic              y_second,
  output logic signed [9:0] y_i,
  output logic signed [9:0] y_q
);

  localparam int LAST = N_TAPS + 6;
  localparam int WHOLE = N_TAPS - 3;
  localparam int WIDTH = 21;

  // Complex product, real and imaginary parts at accumulator width
  function automatic logic signed [WIDTH-1:0] product_re(
    input logic signed [11:0] c_re,
    input logic signed [11:0] c_im,
    input logic signed [5:0]  d_i,
    input logic signed [5:0]  d_q
  );
    product_re = WIDTH'(c_re) * WIDTH'(d_i) - WIDTH'(c_im) * WIDTH'(d_q);
  endfunction

  function automatic logic signed [WIDTH-1:0] product_im(
    input logic signed [11:0] c_re,
    input logic signed [11:0] c_im,
    input logic signed [5:0]  d_i,
    input logic signed [5:0]  d_q
  );
    product_im = WIDTH'(c_re) * WIDTH'(d_q) + WIDTH'(c_im) * WIDTH'(d_i);
  endfunction

  // Decision sign as {im nonzero, im negative, re nonzero, re negative}
  function automatic logic [3:0] decision_sign(
    input logic signed [5:0] d_i,
    input logic signed [5:0] d_q
  );
    decision_sign = {|d_q, d_q[5], |d_i, d_i[5]};
  endfunction

  // Symbol count, saturating once symbol 7 is reached
  logic [2:0] symbol_count;
  logic       primed;

  assign primed = (symbol_count == 3'd7);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_count <= 3'd0;
    end else if (sym_valid && !primed) begin
      symbol_count <= symbol_count + 3'd1;
    end
  end

  // Equalized samples kept until their decisions return
  logic signed [9:0] delay_i [1:6];
  logic signed [9:0] delay_q [1:6];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int r = 1; r <= 6; r++) begin
        delay_i[r] <= 10'sd0;
        delay_q[r] <= 10'sd0;
      end
    end else begin
      delay_i[1] <= y_i;
      delay_q[1] <= y_q;
      for (int r = 2; r <= 6; r++) begin
        delay_i[r] <= delay_i[r-1];
        delay_q[r] <= delay_q[r-1];
      end
    end
  end

  // Error signs of the arriving pair, for both gains with the mode chosen last
  function automatic logic error_negative(
    input logic signed [9:0] y,
    input logic signed [5:0] d,
    input logic              mode
  );
    logic signed [11:0] error_8;
    logic signed [11:0] error_16;

    error_8 = 12'(y) - (12'(d) <<< 3);
    error_16 = 12'(y) - (12'(d) <<< 4);
    error_negative = mode ? error_8[11] : error_16[11];
  endfunction

  logic [3:0] arriving_negative;

  assign arriving_negative[0] = error_negative(delay_i[6], dec_i0, mode512);
  assign arriving_negative[1] = error_negative(delay_q[6], dec_q0, mode512);
  assign arriving_negative[2] = error_negative(delay_i[5], dec_i1, mode512);
  assign arriving_negative[3] = error_negative(delay_q[5], dec_q1, mode512);

  // Pair queue, entry {error signs, d_q1, d_i1, d_q0, d_i0}, head at entry 0
  logic [27:0] queue [0:3];
  logic [2:0]  queue_count;
  logic [2:0]  write_index;
  logic        queue_empty;
  logic        push;
  logic        pop;

  assign push = dec_valid;
  assign pop = sym_valid & ~sym_second & primed;
  assign queue_empty = (queue_count == 3'd0);
  assign write_index = queue_count - {2'b00, pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < 4; e++) begin
        queue[e] <= 28'd0;
      end
      queue_count <= 3'd0;
    end else begin
      for (int e = 0; e < 4; e++) begin
        if (push && write_index == 3'(e)) begin
          queue[e] <= {arriving_negative, dec_q1, dec_i1, dec_q0, dec_i0};
        end else if (pop && e < 3) begin
          queue[e] <= queue[e+1];
        end
      end
      queue_count <= queue_count + {2'b00, push} - {2'b00, pop};
    end
  end

  // Newest decision d(n-7): the first of a pair for a second symbol, which may
  // arrive in this very cycle, or the second of the queue's head pair.
  logic signed [5:0] head_i;
  logic signed [5:0] head_q;
  logic [3:0]        apply_negative;

  always_comb begin
    if (!primed) begin
      head_i = 6'sd0;
      head_q = 6'sd0;
    end else if (!sym_second) begin
      head_i = queue[0][17:12];
      head_q = queue[0][23:18];
    end else if (queue_empty) begin
      head_i = dec_i0;
      head_q = dec_q0;
    end else begin
      head_i = queue[0][5:0];
      head_q = queue[0][11:6];
    end
  end

  assign apply_negative = queue_empty ? arriving_negative : queue[0][27:24];

  // Decision line: whole decisions for the products, signs for the updates
  logic signed [5:0] line_i [1:WHOLE];
  logic signed [5:0] line_q [1:WHOLE];
  logic [3:0]        line_sign [1:LAST];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int r = 1; r <= WHOLE; r++) begin
        line_i[r] <= 6'sd0;
        line_q[r] <= 6'sd0;
      end
      for (int r = 1; r <= LAST; r++) begin
        line_sign[r] <= 4'd0;
      end
    end else if (sym_valid) begin
      line_i[1] <= head_i;
      line_q[1] <= head_q;
      for (int r = 2; r <= WHOLE; r++) begin
        line_i[r] <= line_i[r-1];
        line_q[r] <= line_q[r-1];
      end
      line_sign[1] <= decision_sign(head_i, head_q);
      for (int r = 2; r <= LAST; r++) begin
        line_sign[r] <= line_sign[r-1];
      end
    end
  end

  // Taps. Pair j's update reaches taps 9 and up after symbol 2j+7, tap 8
  // after 2j+8 and tap 7 after 2j+9, which are the last products of step j+4.
  logic              load;
  logic              apply_second;
  logic              apply_first;
  logic signed [11:0] tap_re [7:LAST];
  logic signed [11:0] tap_im [7:LAST];

  assign load = sym_valid & sym_second & primed;
  assign apply_second = load;
  assign apply_first = sym_valid & ~sym_second & primed;

  generate
    for (genvar k = 7; k <= LAST; k++) begin : g_tap
      dfe_tap #(
        .DELAYED (k <= 8)
      ) u_tap (
        .clk            (clk),
        .rst_n          (rst_n),
        .adapt_en       (adapt_en),
        .load           (load),
        .apply          ((k == 7) ? apply_second : apply_first),
        .error_negative (apply_negative),
        .first_sign     (line_sign[k]),
        .second_sign    (line_sign[k-1]),
        .tap_re         (tap_re[k]),
        .tap_im         (tap_im[k])
      );
    end
  endgenerate

  // Taps 9 and up for symbol n+2
  logic signed [WIDTH-1:0] further_sum_re;
  logic signed [WIDTH-1:0] further_sum_im;
  logic signed [WIDTH-1:0] further_re;
  logic signed [WIDTH-1:0] further_im;

  always_comb begin
    further_sum_re = product_re(tap_re[9], tap_im[9], head_i, head_q);
    further_sum_im = product_im(tap_re[9], tap_im[9], head_i, head_q);
    for (int k = 10; k <= LAST; k++) begin
      further_sum_re = further_sum_re + product_re(tap_re[k], tap_im[k], line_i[k-9], line_q[k-9]);
      further_sum_im = further_sum_im + product_im(tap_re[k], tap_im[k], line_i[k-9], line_q[k-9]);
    end
  end

  // Partial sums two and one symbols ahead
  logic signed [WIDTH-1:0] partial_re;
  logic signed [WIDTH-1:0] partial_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      further_re <= '0;
      further_im <= '0;
      partial_re <= '0;
      partial_im <= '0;
    end else if (sym_valid) begin
      further_re <= further_sum_re;
      further_im <= further_sum_im;
      partial_re <= further_re + product_re(tap_re[8], tap_im[8], head_i, head_q);
      partial_im <= further_im + product_im(tap_re[8], tap_im[8], head_i, head_q);
    end
  end

  // Subtractor
  logic signed [WIDTH-1:0] acc_re;
  logic signed [WIDTH-1:0] acc_im;
  logic signed [WIDTH-5:0] shifted_re;
  logic signed [WIDTH-5:0] shifted_im;

  assign acc_re = (WIDTH'(sym_i) <<< 4) - partial_re - product_re(tap_re[7], tap_im[7], head_i, head_q);
  assign acc_im = (WIDTH'(sym_q) <<< 4) - partial_im - product_im(tap_re[7], tap_im[7], head_i, head_q);
  assign shifted_re = acc_re[WIDTH-1:4];
  assign shifted_im = acc_im[WIDTH-1:4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y_valid <= 1'b0;
      y_second <= 1'b0;
      y_i <= 10'sd0;
      y_q <= 10'sd0;
    end else begin
      y_valid <= sym_valid;
      if (sym_valid) begin
        y_second <= sym_second;
        y_i <= (shifted_re > 511) ? 10'sd511 : (shifted_re < -512) ? -10'sd512 : shifted_re[9:0];
        y_q <= (shifted_im > 511) ? 10'sd511 : (shifted_im < -512) ? -10'sd512 : shifted_im[9:0];
      end
    end
  end

  // Queue checks: a pair arrives before its first use and at most four wait.
  // Reset leaves the queue empty and idle, so the checks need no reset term.
  always @(posedge clk) begin
    assert (!(push && !pop && queue_count == 3'd4))
      else $error("dfe: decision queue overflow");
    assert (!(pop && queue_empty))
      else $error("dfe: decision pair missing for a first symbol");
    assert (!(load && queue_empty && !dec_valid))
      else $error("dfe: decision pair missing for a second symbol");
  end

endmodule
