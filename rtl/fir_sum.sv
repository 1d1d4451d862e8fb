// Sum of the tap products, then rounding and saturation into the partition output register.
module fir_sum
  import dla_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic [TAPS-1:0][PRODUCT_BITS-1:0]    product,
  input  logic                                 product_valid,
  output logic                                 sum_valid,
  output logic [SAMPLE_BITS-1:0]               out_sample,
  output logic                                 out_valid
);

  localparam int KEPT_BITS = SUM_BITS - COEF_FRACTION + 1;
  localparam int ROUNDED_BITS = SUM_BITS - COEF_FRACTION;
  localparam logic signed [ROUNDED_BITS-1:0] HIGHEST = ROUNDED_BITS'(2 ** (SAMPLE_BITS - 1) - 1);
  localparam logic signed [ROUNDED_BITS-1:0] LOWEST = -ROUNDED_BITS'(2 ** (SAMPLE_BITS - 1));
  localparam logic signed [KEPT_BITS-1:0] HALF = 1;

  // ADDER
  // Adding 512 before the shift cannot carry out of the bits below 512, so
  // only the sum from the half LSB up is kept and rounding adds 1 there.
  logic signed [SUM_BITS-1:0]  total;
  logic signed [KEPT_BITS-1:0] sum;

  always_comb begin
    total = '0;
    for (int k = 0; k < TAPS; k++) begin
      total = total + SUM_BITS'(signed'(product[k]));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum <= '0;
      sum_valid <= 1'b0;
    end else begin
      sum <= total[SUM_BITS-1:COEF_FRACTION-1];
      sum_valid <= product_valid;
    end
  end

  // ROUND AND SATURATE
  logic signed [ROUNDED_BITS-1:0] rounded;
  logic signed [SAMPLE_BITS-1:0]  limited;

  assign rounded = ROUNDED_BITS'((sum + HALF) >>> 1);

  always_comb begin
    if (rounded > HIGHEST) begin
      limited = HIGHEST[SAMPLE_BITS-1:0];
    end else if (rounded < LOWEST) begin
      limited = LOWEST[SAMPLE_BITS-1:0];
    end else begin
      limited = rounded[SAMPLE_BITS-1:0];
    end
  end

  // An invalid output is driven as zero so that the bus to the top stays quiet.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_sample <= '0;
      out_valid <= 1'b0;
    end else begin
      out_sample <= sum_valid ? limited : '0;
      out_valid <= sum_valid;
    end
  end

endmodule
