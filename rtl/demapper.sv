// Differential decoding and bit packing of one decoded 4D step

module demapper (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mode512,
  input  logic        step_valid,
  input  logic [2:0]  step_k,
  input  logic [15:0] step_unc,
  output logic        out_valid,
  output logic [16:0] out_data
);

  logic [1:0]  previous_y;
  logic [1:0]  rotation;
  logic        pair_choice;
  logic [6:0]  index1;
  logic [6:0]  index2;
  logic [16:0] packed_bits;

  // X = Y(n) - Y(n-1) mod 4, with Y = {y2, y1}
  assign rotation = step_k[2:1] - previous_y;

  assign pair_choice = step_unc[0];
  assign index1 = step_unc[7:1];
  assign index2 = step_unc[14:8];

  // Bit order
  always_comb begin
    if (mode512) begin
      packed_bits = {index2, index1, pair_choice, rotation};
    end else begin
      packed_bits = {4'b0000, index2[4:0], index1[4:0], pair_choice, rotation};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_y <= 2'b00;
      out_valid <= 1'b0;
      out_data <= 17'd0;
    end else begin
      out_valid <= step_valid;
      if (step_valid) begin
        previous_y <= step_k[2:1];
        out_data <= packed_bits;
      end
    end
  end

endmodule
