// Unit test of tx_out: one step on every tx_clk rise, across resets and stalls
`timescale 1ns/1ps

module tb;

  localparam real PERIOD = 7.272;

  logic clk = 1'b0;
  always #(PERIOD / 2.0) clk = ~clk;

  logic        rst_n;
  logic        out_valid;
  logic [16:0] out_data;
  logic        tx_clk;
  logic [16:0] tx_data;

  tx_out u_tx_out (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (1'b0),
    .out_valid (out_valid),
    .out_data  (out_data),
    .tx_clk    (tx_clk),
    .tx_data   (tx_data)
  );

  string       fault;
  logic [16:0] launched [$];
  int          received;
  int          errors;
  real         last_rise;
  int          full_rate_rises;

  // Receiver, with the data changing after the clock at the pins
  logic        tx_clk_pin;
  logic [16:0] tx_data_pin;

  assign #0.2 tx_clk_pin = tx_clk;
  assign #1.0 tx_data_pin = tx_data;

  always @(posedge tx_clk_pin) begin
    if (received >= launched.size()) begin
      $error("tx_clk rise with no step waiting");
      errors++;
    end else if (tx_data_pin !== launched[received]) begin
      $error("step %0d: %h, launched %h", received, tx_data_pin, launched[received]);
      errors++;
    end
    if ($realtime - last_rise < 2.0 * PERIOD - 0.01) begin
      $error("tx_clk rises %0.3f ns apart", $realtime - last_rise);
      errors++;
    end
    if ($realtime - last_rise < 2.0 * PERIOD + 0.01) begin
      full_rate_rises++;
    end
    last_rise = $realtime;
    received++;
  end

  task automatic send(int count, int most_gap);
    for (int i = 0; i < count; i++) begin
      @(posedge clk);
      #0.5;
      out_valid = 1'b1;
      out_data = $urandom;
      launched.push_back(out_data);
      @(posedge clk);
      #0.5;
      out_valid = 1'b0;
      if (fault == "spacing" && i == 5) begin
        out_valid = 1'b1;
        out_data = $urandom;
        launched.push_back(out_data);
        @(posedge clk);
        #0.5;
        out_valid = 1'b0;
      end
      repeat ($urandom_range(0, most_gap)) @(posedge clk);
    end
  endtask

  task automatic check_delivered(string name);
    repeat (4) @(posedge clk);
    if (received != launched.size()) begin
      $error("%s: %0d steps delivered, %0d launched", name, received, launched.size());
      errors++;
    end
    if (tx_clk !== 1'b0) begin
      $error("%s: tx_clk high while idle", name);
      errors++;
    end
    $display("%s: %0d steps delivered", name, received);
  endtask

  task automatic restart();
    #1.7;
    rst_n = 1'b0;
    #5.0;
    @(posedge clk);
    #0.3;
    rst_n = 1'b1;
    launched.delete();
    received = 0;
  endtask

  initial begin
    if (!$value$plusargs("fault=%s", fault)) begin
      fault = "none";
    end
    rst_n = 1'b0;
    out_valid = 1'b0;
    out_data = 17'd0;
    received = 0;
    errors = 0;
    last_rise = -100.0;
    full_rate_rises = 0;
    repeat (3) @(posedge clk);
    #0.3;
    rst_n = 1'b1;

    send(500, 0);
    check_delivered("full rate");
    send(500, 5);
    check_delivered("gaps");

    // Reset with a step launched and its rise still to come
    send(3, 0);
    restart();
    send(1, 0);
    check_delivered("single step after reset");
    send(200, 3);
    check_delivered("after reset");

    if (full_rate_rises < 400) begin
      $error("only %0d rises at full rate", full_rate_rises);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS tb_tx_out");
    end else begin
      $error("FAIL tb_tx_out: %0d errors", errors);
    end
    $finish;
  end

endmodule
