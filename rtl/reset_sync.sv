// Reset synchronizer with a second asynchronous source and a test bypass
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic clear,
  input  logic test_mode,
  output logic rst_n_out
);

  logic assert_n;
  logic meta;
  logic synced;

  // The clear comes from scan flops, so it is blocked in test mode to keep it
  // from resetting this synchronizer during shift and capture.
  assign assert_n = rst_n & ~(clear & ~test_mode);

  always_ff @(posedge clk or negedge assert_n) begin
    if (!assert_n) begin
      meta <= 1'b0;
      synced <= 1'b0;
    end else begin
      meta <= 1'b1;
      synced <= meta;
    end
  end

  // Test mode passes rst_n. An AND-OR rather than a multiplexer, so the
  // output cannot glitch when rst_n and the synchronizer move together.
  assign rst_n_out = rst_n & (synced | test_mode);

endmodule
