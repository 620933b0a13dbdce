// One complex DFE tap and its sign-sign update
//
// The update of a step is formed from the four error signs of the step's two
// symbols and the signs of the two decisions that met this tap. A tap either
// takes its update in the cycle it is formed, or keeps it and takes it on a
// later apply strobe, so that each tap changes exactly between the two symbols
// whose products must see the old and the new value. The tap holds 18 bits,
// and only its upper 12 leave for the products.

module dfe_tap #(
  parameter bit DELAYED = 1'b0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               adapt_en,
  input  logic               load,
  input  logic               apply,
  input  logic [3:0]         error_negative,
  input  logic [3:0]         first_sign,
  input  logic [3:0]         second_sign,
  output logic signed [11:0] tap_re,
  output logic signed [11:0] tap_im
);

  // Sign product, with the decision sign as {im nonzero, im negative, re nonzero, re negative}
  function automatic logic signed [3:0] sign_product(
    input logic error_neg,
    input logic decision_neg,
    input logic decision_nonzero
  );
    if (!decision_nonzero) begin
      sign_product = 4'sd0;
    end else if (error_neg ^ decision_neg) begin
      sign_product = -4'sd1;
    end else begin
      sign_product = 4'sd1;
    end
  endfunction

  // Step update
  logic signed [3:0] delta_re;
  logic signed [3:0] delta_im;

  always_comb begin
    delta_re = sign_product(error_negative[0], first_sign[0], first_sign[1]);
    delta_re = delta_re + sign_product(error_negative[1], first_sign[2], first_sign[3]);
    delta_re = delta_re + sign_product(error_negative[2], second_sign[0], second_sign[1]);
    delta_re = delta_re + sign_product(error_negative[3], second_sign[2], second_sign[3]);
    delta_im = sign_product(error_negative[1], first_sign[0], first_sign[1]);
    delta_im = delta_im - sign_product(error_negative[0], first_sign[2], first_sign[3]);
    delta_im = delta_im + sign_product(error_negative[3], second_sign[0], second_sign[1]);
    delta_im = delta_im - sign_product(error_negative[2], second_sign[2], second_sign[3]);
  end

  // Update in use
  logic signed [3:0] step_re;
  logic signed [3:0] step_im;
  logic              update;

  generate
    if (DELAYED) begin : g_delayed
      logic signed [3:0] stored_re;
      logic signed [3:0] stored_im;
      logic              pending;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          stored_re <= 4'sd0;
          stored_im <= 4'sd0;
          pending <= 1'b0;
        end else if (load) begin
          stored_re <= delta_re;
          stored_im <= delta_im;
          pending <= adapt_en;
        end
      end

      assign step_re = stored_re;
      assign step_im = stored_im;
      assign update = apply & pending;
    end else begin : g_direct
      assign step_re = delta_re;
      assign step_im = delta_im;
      assign update = load & adapt_en;
    end
  endgenerate

  // Saturating add at full width
  logic signed [17:0] value_re;
  logic signed [17:0] value_im;
  logic signed [18:0] sum_re;
  logic signed [18:0] sum_im;
  logic signed [17:0] next_re;
  logic signed [17:0] next_im;

  assign sum_re = 19'(value_re) + 19'(step_re);
  assign sum_im = 19'(value_im) + 19'(step_im);
  assign next_re = (sum_re[18] != sum_re[17]) ? {sum_re[18], {17{~sum_re[18]}}} : sum_re[17:0];
  assign next_im = (sum_im[18] != sum_im[17]) ? {sum_im[18], {17{~sum_im[18]}}} : sum_im[17:0];

  // Tap bank
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      value_re <= 18'sd0;
      value_im <= 18'sd0;
    end else if (update) begin
      value_re <= next_re;
      value_im <= next_im;
    end
  end

  // Product part, the tap shifted right by six
  assign tap_re = value_re[17:6];
  assign tap_im = value_im[17:6];

endmodule
