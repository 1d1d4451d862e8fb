// Two-stage product of a 12-bit sample and a 12-bit table value.
module tone_multiplier (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               partial_enable,
  input  logic               product_enable,
  input  logic signed [11:0] sample,
  input  logic signed [11:0] factor,
  output logic signed [22:0] product
);

  // PARTIAL PRODUCTS
  // The factor is split at bit 6, so that each stage holds about half of the
  // multiplier's adder depth.
  logic signed [17:0] low_factor;
  logic signed [17:0] high_factor;
  logic signed [17:0] low_partial;
  logic signed [17:0] high_partial;

  assign low_factor = 18'({1'b0, factor[5:0]});
  assign high_factor = 18'(signed'(factor[11:6]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_partial <= '0;
      high_partial <= '0;
    end else if (partial_enable) begin
      low_partial <= 18'(sample) * low_factor;
      high_partial <= 18'(sample) * high_factor;
    end
  end

  // SUM
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
    end else if (product_enable) begin
      product <= 23'(low_partial) + (23'(high_partial) <<< 6);
    end
  end

endmodule
