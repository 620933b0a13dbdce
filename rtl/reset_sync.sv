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

  // Test mode passes rst_n. A kit multiplexer on the static select, so
  // synthesis cannot fold rst_n into the functional reset and the crossing
  // check sees the raw reset reach only this synchronizer in func.
  sg13g2_mux2_1 u_bypass (
    .A0 (synced),
    .A1 (rst_n),
    .S  (test_mode),
    .X  (rst_n_out)
  );

endmodule
