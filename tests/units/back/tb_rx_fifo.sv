// Unit test of rx_fifo: order, pairs, slips, resets of both sides and overrun
`timescale 1ns/1ps

module tb;

  localparam real PERIOD = 7.272;

  logic clk = 1'b0;
  always #(PERIOD / 2.0) clk = ~clk;

  logic              rx_clk;
  logic              rx_rst_n;
  logic [8:0]        rx_i;
  logic [8:0]        rx_q;
  logic              rst_n;
  logic              slip;
  logic              sym_valid;
  logic              sym_second;
  logic signed [8:0] sym_i;
  logic signed [8:0] sym_q;

  rx_fifo u_rx_fifo (
    .rx_clk     (rx_clk),
    .rx_rst_n   (rx_rst_n),
    .rx_i       (rx_i),
    .rx_q       (rx_q),
    .clk        (clk),
    .rst_n      (rst_n),
    .slip       (slip),
    .sym_valid  (sym_valid),
    .sym_second (sym_second),
    .sym_i      (sym_i),
    .sym_q      (sym_q)
  );

  string fault;
  real   rx_low;
  real   rx_high;
  bit    rx_stopped;
  bit    overrun;
  int    sent;
  int    floor_sequence;
  int    errors;
  int    cycle;
  int    outputs;
  int    slips_issued;
  int    slips_seen;

  // Forwarded clock and symbols, each symbol numbered by its rx_clk edge
  initial begin
    real period;
    rx_clk = 1'b0;
    #($urandom_range(0, 9999) / 1000.0);
    forever begin
      period = rx_low + (rx_high - rx_low) * $urandom_range(0, 1000) / 1000.0;
      #(period / 2.0);
      if (!rx_stopped) begin
        rx_clk = 1'b1;
      end
      #(period / 2.0);
      rx_clk = 1'b0;
    end
  end

  // The write side writes from the third rx_clk edge after its own release, however late the read
  // side leaves reset.
  always @(posedge rx_clk) begin
    if (!rx_rst_n) begin
      floor_sequence = sent;
    end
    #(0.5 + $urandom_range(0, 3000) / 1000.0);
    sent = sent + 1;
    if (fault == "skip" && sent == 3000) begin
      sent = sent + 1;
    end
    {rx_i, rx_q} = 18'(sent);
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Resets as the core's two reset synchronizers give them: both asserted by one source, each
  // released after its own edges once the source ends
  task automatic reset_both(int hold);
    fork
      begin
        #($urandom_range(0, 7000) / 1000.0);
        rst_n = 1'b0;
      end
      begin
        #($urandom_range(0, 7000) / 1000.0);
        rx_rst_n = 1'b0;
      end
    join
    repeat (hold) @(posedge clk);
    #($urandom_range(0, 7000) / 1000.0);
    fork
      begin
        repeat (2) @(posedge clk);
        #0.3;
        rst_n = 1'b1;
      end
      begin
        repeat (2) @(posedge rx_clk);
        #0.3;
        rx_rst_n = 1'b1;
      end
    join
  endtask

  task automatic reset_clk_side(int cycles);
    #($urandom_range(0, 7000) / 1000.0);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #0.3;
    rst_n = 1'b1;
  endtask

  task automatic reset_rx_side(int edges);
    #($urandom_range(0, 7000) / 1000.0);
    rx_rst_n = 1'b0;
    repeat (edges) @(posedge rx_clk);
    #0.3;
    rx_rst_n = 1'b1;
  endtask

  // Output checks
  int last_value;
  bit expect_second;
  bit after_reset;
  int slip_cycles [$];

  bit reset_seen;

  always @(negedge rst_n or negedge rx_rst_n) begin
    reset_seen = 1'b1;
  end

  always @(posedge clk) begin
    int value;
    if (!rst_n || !rx_rst_n || reset_seen) begin
      reset_seen = 1'b0;
      after_reset = 1'b1;
      expect_second = 1'b0;
      slip_cycles.delete();
    end else begin
      if (slip) begin
        slip_cycles.push_back(cycle);
      end
      if (sym_valid !== 1'b1 && sym_valid !== 1'b0) begin
        $error("sym_valid unknown");
        errors++;
      end
      if (expect_second && !(sym_valid && sym_second)) begin
        $error("first symbol of a pair left alone");
        errors++;
      end
      if (sym_valid && sym_second && !expect_second) begin
        $error("second symbol without a first");
        errors++;
      end
      if (sym_valid) begin
        value = {sym_i, sym_q};
        outputs++;
        if (after_reset) begin
          if (sym_second || value <= floor_sequence) begin
            $error("symbol %0d after a reset, sent before its end at %0d", value, floor_sequence);
            errors++;
          end
          after_reset = 1'b0;
        end else if (!sym_second && slip_cycles.size() > 0 && slip_cycles[0] <= cycle - 2) begin
          if (value != last_value + 2) begin
            $error("slip took %0d symbols", value - last_value - 1);
            errors++;
          end
          void'(slip_cycles.pop_front());
          slips_seen++;
        end else if (overrun) begin
          if (value <= last_value) begin
            $error("symbol %0d after %0d", value, last_value);
            errors++;
          end
        end else if (value != last_value + 1) begin
          $error("symbol %0d after %0d", value, last_value);
          errors++;
        end
        last_value = value;
      end
      expect_second = sym_valid && !sym_second;
    end
  end

  // Slip requests, on clk
  task automatic request_slips(int count);
    repeat (count) begin
      repeat ($urandom_range(20, 200)) @(posedge clk);
      #0.5;
      slip = 1'b1;
      @(posedge clk);
      #0.5;
      slip = 1'b0;
      slips_issued++;
      if (fault == "slip") begin
        repeat (2) @(posedge clk);
        #0.5;
        slip = 1'b1;
        @(posedge clk);
        #0.5;
        slip = 1'b0;
      end
    end
  endtask

  task automatic phase(string name, real low, real high, int slips, int length);
    int start_count;
    start_count = outputs;
    rx_low = low;
    rx_high = high;
    fork
      request_slips(slips);
      repeat (length) @(posedge clk);
    join
    $display("%s: rx_clk %0.1f to %0.1f ns, %0d symbols out", name, low, high, outputs - start_count);
  endtask

  initial begin
    if (!$value$plusargs("fault=%s", fault)) begin
      fault = "none";
    end
    rx_low = 10.0;
    rx_high = 10.0;
    rx_stopped = 1'b0;
    overrun = 1'b0;
    rst_n = 1'b0;
    rx_rst_n = 1'b0;
    slip = 1'b0;
    sent = 0;
    floor_sequence = 0;
    errors = 0;
    cycle = 0;
    outputs = 0;
    slips_issued = 0;
    slips_seen = 0;
    last_value = 0;
    expect_second = 1'b0;
    after_reset = 1'b1;
    reset_seen = 1'b0;
    rx_i = 9'd0;
    rx_q = 9'd0;
    repeat (4) @(posedge clk);
    fork
      reset_clk_side(2);
      reset_rx_side(2);
    join

    phase("full rate", 10.0, 10.0, 5, 3000);
    phase("slow", 12.0, 40.0, 5, 3000);
    phase("jitter", 10.0, 11.0, 5, 3000);

    // Both sides, short and long, in mid-traffic. A reset of one side alone is not covered: the
    // core's two reset synchronizers share their sources, and the FIFO keeps its pointers apart then.
    for (int i = 0; i < 40; i++) begin
      rx_low = 10.0 + $urandom_range(0, 20);
      rx_high = rx_low + $urandom_range(0, 10);
      repeat ($urandom_range(5, 60)) @(posedge clk);
      case ($urandom_range(0, 2))
        0: reset_both(0);
        1: reset_both($urandom_range(1, 16));
        default: reset_both($urandom_range(20, 200));
      endcase
    end
    phase("after resets", 10.0, 10.0, 3, 1000);

    // rx_clk stopped in reset, clk side running
    rx_stopped = 1'b1;
    rx_rst_n = 1'b0;
    rst_n = 1'b0;
    repeat (2) @(posedge clk);
    #0.3;
    rst_n = 1'b1;
    repeat (50) @(posedge clk);
    rx_stopped = 1'b0;
    @(posedge rx_clk);
    @(posedge rx_clk);
    #0.3;
    rx_rst_n = 1'b1;
    phase("restart", 10.0, 10.0, 2, 1000);

    // Out of specification: a full FIFO drops symbols but keeps their order
    overrun = 1'b1;
    phase("overrun", 5.0, 5.0, 0, 1000);
    phase("recovery", 10.0, 10.0, 0, 200);
    overrun = 1'b0;
    phase("in specification", 10.0, 10.0, 2, 1000);

    if (slips_seen != slips_issued) begin
      $error("%0d slips seen, %0d issued", slips_seen, slips_issued);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS tb_rx_fifo: %0d symbols, %0d slips", outputs, slips_seen);
    end else begin
      $error("FAIL tb_rx_fifo: %0d errors", errors);
    end
    $finish;
  end

endmodule
