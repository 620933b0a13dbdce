// Block traceback, time-order LIFO banks and node-sync monitor
//
// Every step's decision word and uncoded words are written at the step's
// address, and once the step 63 steps past a block's end is written we read
// 160 decision words back from it, starting at its best state. The last 96
// subsets are pushed into one of two LIFO banks, and a full bank drains in
// time order at one step every two cycles while the uncoded RAMs are read for
// the demapper. The monitor sums the growth of the best metric over windows of
// 64 steps and asks the FIFO to slip one symbol when three of the last four
// windows are bad.

module traceback (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         slip_en,
  input  logic [15:0]  sync_threshold,

  input  logic         sm_valid,
  input  logic [31:0]  dec,
  input  logic         dec_valid,
  input  logic [3:0]   best,
  input  logic [16:0]  best_metric,
  input  logic         unc_valid,
  input  logic [127:0] unc,

  output logic         dec_a_men,
  output logic         dec_a_wen,
  output logic         dec_a_ren,
  output logic [7:0]   dec_a_addr,
  output logic [31:0]  dec_a_din,
  output logic         dec_b_men,
  output logic         dec_b_wen,
  output logic         dec_b_ren,
  output logic [7:0]   dec_b_addr,
  output logic [31:0]  dec_b_din,
  input  logic [31:0]  dec_b_q,

  output logic         unc_a_men,
  output logic         unc_a_wen,
  output logic         unc_a_ren,
  output logic [7:0]   unc_a_addr,
  output logic [127:0] unc_a_din,
  output logic         unc_b_men,
  output logic         unc_b_wen,
  output logic         unc_b_ren,
  output logic [7:0]   unc_b_addr,
  output logic [127:0] unc_b_din,
  input  logic [127:0] unc_b_q,

  output logic         step_valid,
  output logic [2:0]   step_k,
  output logic [15:0]  step_unc,
  output logic         slip,
  output logic         slip_count_inc,
  output logic         sync_bad
);

  // Decision writes
  logic       decision_write;
  logic [7:0] decision_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_write <= 1'b0;
      decision_step <= 8'd0;
      dec_a_addr <= 8'd0;
      dec_a_din <= 32'd0;
    end else begin
      decision_write <= sm_valid;
      dec_a_addr <= decision_step;
      dec_a_din <= dec;
      if (sm_valid) begin
        decision_step <= decision_step + 8'd1;
      end
    end
  end

  assign dec_a_men = decision_write;
  assign dec_a_wen = decision_write;
  assign dec_a_ren = 1'b0;

  // Uncoded writes
  logic       uncoded_write;
  logic [7:0] uncoded_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      uncoded_write <= 1'b0;
      uncoded_step <= 8'd0;
      unc_a_addr <= 8'd0;
      unc_a_din <= 128'd0;
    end else begin
      uncoded_write <= unc_valid;
      unc_a_addr <= uncoded_step;
      unc_a_din <= unc;
      if (unc_valid) begin
        uncoded_step <= uncoded_step + 8'd1;
      end
    end
  end

  assign unc_a_men = uncoded_write;
  assign unc_a_wen = uncoded_write;
  assign unc_a_ren = 1'b0;

  // Block ends
  logic [6:0] block_phase;
  logic       primed;
  logic       trace_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_phase <= 7'd0;
      primed <= 1'b0;
      trace_start <= 1'b0;
    end else begin
      trace_start <= sm_valid & primed & (block_phase == 7'd63);
      if (sm_valid) begin
        if (block_phase == 7'd95) begin
          block_phase <= 7'd0;
        end else begin
          block_phase <= block_phase + 7'd1;
        end
        if (block_phase == 7'd63) begin
          primed <= 1'b1;
        end
      end
    end
  end

  // Decision reads from the block's last step down
  logic       trace_read;
  logic [7:0] read_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trace_read <= 1'b0;
      read_count <= 8'd0;
      dec_b_addr <= 8'd0;
    end else if (trace_start) begin
      trace_read <= 1'b1;
      read_count <= 8'd0;
      dec_b_addr <= dec_a_addr;
    end else if (trace_read) begin
      if (read_count == 8'd159) begin
        trace_read <= 1'b0;
      end
      read_count <= read_count + 8'd1;
      dec_b_addr <= dec_b_addr - 8'd1;
    end
  end

  assign dec_b_men = trace_read;
  assign dec_b_ren = trace_read;
  assign dec_b_wen = 1'b0;
  assign dec_b_din = 32'd0;

  // Read data two cycles behind the address
  logic word_valid_early;
  logic word_push_early;
  logic word_last_early;
  logic word_valid;
  logic word_push;
  logic word_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid_early <= 1'b0;
      word_push_early <= 1'b0;
      word_last_early <= 1'b0;
      word_valid <= 1'b0;
      word_push <= 1'b0;
      word_last <= 1'b0;
    end else begin
      word_valid_early <= trace_read;
      word_push_early <= trace_read & (read_count >= 8'd64);
      word_last_early <= trace_read & (read_count == 8'd159);
      word_valid <= word_valid_early;
      word_push <= word_push_early;
      word_last <= word_last_early;
    end
  end

  // State recurrence
  logic [3:0] trace_state;
  logic [1:0] branch;
  logic [3:0] predecessor;
  logic [2:0] subset;

  assign branch = dec_b_q[2*trace_state +: 2];
  assign predecessor = {trace_state[2] ^ branch[1], trace_state[1] ^ branch[0], trace_state[0], trace_state[3]};
  assign subset = {branch, trace_state[3]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trace_state <= 4'd0;
    end else if (trace_start) begin
      trace_state <= best;
    end else if (word_valid) begin
      trace_state <= predecessor;
    end
  end

  // Bank control
  logic       fill_bank;
  logic       drain_bank;
  logic [1:0] bank_full;
  logic [6:0] drain_count;
  logic       drain_wait;
  logic       pop;
  logic       drain_last;
  logic [1:0] push_bank;
  logic [1:0] pop_bank;
  logic [2:0] bank_head [2];

  assign pop = bank_full[drain_bank] & ~drain_wait;
  assign drain_last = pop & (drain_count == 7'd95);

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      push_bank[b] = word_push & (fill_bank == b[0]);
      pop_bank[b] = pop & (drain_bank == b[0]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_bank <= 1'b0;
      drain_bank <= 1'b0;
      bank_full <= 2'b00;
      drain_count <= 7'd0;
      drain_wait <= 1'b0;
    end else begin
      drain_wait <= pop;
      if (word_last) begin
        fill_bank <= ~fill_bank;
      end
      for (int b = 0; b < 2; b++) begin
        if (push_bank[b] & word_last) begin
          bank_full[b] <= 1'b1;
        end else if (pop_bank[b] & drain_last) begin
          bank_full[b] <= 1'b0;
        end
      end
      if (drain_last) begin
        drain_count <= 7'd0;
        drain_bank <= ~drain_bank;
      end else if (pop) begin
        drain_count <= drain_count + 7'd1;
      end
    end
  end

  // LIFO banks, each a bidirectional shift register on its own gated clock
  for (genvar b = 0; b < 2; b++) begin : bank
    logic       gated_clk;
    logic [2:0] entry [96];

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (push_bank[b] | pop_bank[b]),
      .test_enable (scan_en),
      .gclk        (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int i = 0; i < 96; i++) begin
          entry[i] <= 3'd0;
        end
      end else if (push_bank[b]) begin
        entry[0] <= subset;
        for (int i = 1; i < 96; i++) begin
          entry[i] <= entry[i-1];
        end
      end else begin
        for (int i = 0; i < 95; i++) begin
          entry[i] <= entry[i+1];
        end
      end
    end

    assign bank_head[b] = entry[0];
  end

  // Uncoded reads in time order
  logic       uncoded_read;
  logic [7:0] drain_step;
  logic [2:0] read_subset;
  logic       uncoded_wait;
  logic [2:0] wait_subset;
  logic       uncoded_ready;
  logic [2:0] ready_subset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      uncoded_read <= 1'b0;
      drain_step <= 8'd0;
      read_subset <= 3'd0;
      unc_b_addr <= 8'd0;
      uncoded_wait <= 1'b0;
      wait_subset <= 3'd0;
      uncoded_ready <= 1'b0;
      ready_subset <= 3'd0;
    end else begin
      uncoded_read <= pop;
      if (pop) begin
        drain_step <= drain_step + 8'd1;
        read_subset <= bank_head[drain_bank];
        unc_b_addr <= drain_step;
      end
      uncoded_wait <= uncoded_read;
      wait_subset <= read_subset;
      uncoded_ready <= uncoded_wait;
      ready_subset <= wait_subset;
    end
  end

  assign unc_b_men = uncoded_read;
  assign unc_b_ren = uncoded_read;
  assign unc_b_wen = 1'b0;
  assign unc_b_din = 128'd0;

  // Step out
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
      step_k <= 3'd0;
      step_unc <= 16'd0;
    end else begin
      step_valid <= uncoded_ready;
      if (uncoded_ready) begin
        step_k <= ready_subset;
        step_unc <= unc_b_q[16*ready_subset +: 16];
      end
    end
  end

  // Best metric growth
  logic [16:0] previous_metric;
  logic [16:0] growth;
  logic        growth_valid;
  logic [5:0]  window_step;
  logic        window_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_metric <= 17'd0;
      growth <= 17'd0;
      growth_valid <= 1'b0;
      window_step <= 6'd0;
      window_end <= 1'b0;
    end else begin
      growth_valid <= dec_valid;
      window_end <= dec_valid & (window_step == 6'd63);
      if (dec_valid) begin
        previous_metric <= best_metric;
        growth <= best_metric - previous_metric;
        window_step <= window_step + 6'd1;
      end
    end
  end

  // Window sum, saturating at 2^20 - 1
  logic [19:0] window_sum;
  logic        window_restart;
  logic        window_check;
  logic [20:0] sum_next;

  assign sum_next = (window_restart ? 21'd0 : {1'b0, window_sum}) + {4'b0000, growth};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_sum <= 20'd0;
      window_restart <= 1'b0;
      window_check <= 1'b0;
    end else begin
      window_check <= growth_valid & window_end;
      if (growth_valid) begin
        window_restart <= window_end;
        if (sum_next[20]) begin
          window_sum <= 20'hFFFFF;
        end else begin
          window_sum <= sum_next[19:0];
        end
      end
    end
  end

  // Last three windows and slip. The history clears only on a slip, so with
  // slip_en low it keeps running and a later slip_en acts on it.
  logic       window_bad;
  logic [2:0] history;
  logic [2:0] bad_count;
  logic       slip_due;

  assign window_bad = window_sum > {sync_threshold, 4'b0000};
  assign bad_count = {2'b00, window_bad} + {2'b00, history[0]} + {2'b00, history[1]} + {2'b00, history[2]};
  assign slip_due = window_check & (bad_count >= 3'd3) & slip_en;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_bad <= 1'b0;
      history <= 3'b000;
      slip <= 1'b0;
    end else begin
      slip <= slip_due;
      if (window_check) begin
        sync_bad <= window_bad;
        if (slip_due) begin
          history <= 3'b000;
        end else begin
          history <= {history[1:0], window_bad};
        end
      end
    end
  end

  assign slip_count_inc = slip;

  // Protocol checks
  best_follows_block_end: assert property (
    @(posedge clk) disable iff (!rst_n) trace_start |-> dec_valid
  );

  no_traceback_overlap: assert property (
    @(posedge clk) disable iff (!rst_n) trace_start |-> !trace_read
  );

  no_push_into_full_bank: assert property (
    @(posedge clk) disable iff (!rst_n) (push_bank & bank_full) == 2'b00
  );

endmodule
