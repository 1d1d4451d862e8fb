// One tap's 12x12 signed product over two stages, split at the coefficient halves.
module fir_multiply
  import dla_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic signed [SAMPLE_BITS-1:0]  sample,
  input  logic signed [COEF_BITS-1:0]    coefficient,
  output logic signed [PRODUCT_BITS-1:0] product
);

  localparam int HALF_BITS = COEF_BITS / 2;
  localparam int PARTIAL_BITS = SAMPLE_BITS + HALF_BITS;

  logic signed [HALF_BITS:0]         low_half;   // unsigned low bits with a zero sign
  logic signed [HALF_BITS-1:0]       high_half;
  logic signed [PARTIAL_BITS-1:0]    low_partial;
  logic signed [PARTIAL_BITS-1:0]    high_partial;

  assign low_half = {1'b0, coefficient[HALF_BITS-1:0]};
  assign high_half = coefficient[COEF_BITS-1:HALF_BITS];

  // PARTIAL PRODUCTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_partial <= '0;
      high_partial <= '0;
    end else begin
      low_partial <= sample * low_half;
      high_partial <= sample * high_half;
    end
  end

  // PRODUCT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
    end else begin
      product <= (PRODUCT_BITS'(high_partial) <<< HALF_BITS) + PRODUCT_BITS'(low_partial);
    end
  end

endmodule
