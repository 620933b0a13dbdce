// Output registers and the gapped tx_clk generator
//
// A step is launched into tx_data on one clk edge and tx_clk rises two edges
// later and falls on the next one, so the receiver takes the step on the rise
// that follows its launch. The next launch may share the edge of that rise,
// which makes tx_clk a continuous clk/2 at full rate.

module tx_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        out_valid,
  input  logic [16:0] out_data,
  output logic        tx_clk,
  output logic [16:0] tx_data
);

  logic launched;
  logic rise_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_data <= 17'd0;
    end else if (clear) begin
      tx_data <= 17'd0;
    end else if (out_valid) begin
      tx_data <= out_data;
    end
  end

  // tx_clk two edges behind the launch. The soft reset and the BIST hold
  // clear it on an edge, since an asynchronous clear on the edge where
  // tx_clk rises would leave a pulse of no width at the pin.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      launched <= 1'b0;
      rise_next <= 1'b0;
      tx_clk <= 1'b0;
    end else if (clear) begin
      launched <= 1'b0;
      rise_next <= 1'b0;
      tx_clk <= 1'b0;
    end else begin
      launched <= out_valid;
      rise_next <= launched;
      tx_clk <= rise_next;
    end
  end

  // Output bus checks
  data_settled_before_rise: assert property (
    @(posedge clk) disable iff (!rst_n) $changed(tx_data) |=> !$rose(tx_clk)
  );

  launch_spacing: assert property (
    @(posedge clk) disable iff (!rst_n) out_valid |=> !out_valid
  );

endmodule
