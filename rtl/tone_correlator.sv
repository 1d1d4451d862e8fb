// Tone correlator: in-phase and quadrature sums of one channel's capture.
module tone_correlator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,          // before each channel
  input  logic [15:0]        tone_step,
  input  logic               sample_valid,
  input  logic               sample_last,
  input  logic signed [11:0] sample,
  output logic               done,
  output logic signed [31:0] in_phase,       // sum of x[n] cos
  output logic signed [31:0] quadrature      // minus the sum of x[n] sin
);

  // PHASE ACCUMULATOR
  logic [15:0] tone_phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tone_phase <= '0;
    end else if (clear) begin
      tone_phase <= '0;
    end else if (sample_valid) begin
      tone_phase <= tone_phase + tone_step;
    end
  end

  // TABLE LOOKUP
  // The quadrature term reads the table half a turn on, which gives minus
  // the sine, so both sums only add.
  logic [7:0]         cosine_index;
  logic [7:0]         sine_index;
  logic signed [11:0] cosine;
  logic signed [11:0] negative_sine;

  assign cosine_index = tone_phase[15:8] + 8'd64;
  assign sine_index = tone_phase[15:8] + 8'd128;

  sine_table u_cosine (
    .index (cosine_index),
    .value (cosine)
  );

  sine_table u_sine (
    .index (sine_index),
    .value (negative_sine)
  );

  // INPUT STAGE
  logic signed [11:0] sample_1;
  logic signed [11:0] cosine_1;
  logic signed [11:0] negative_sine_1;
  logic [3:1]         valid;
  logic [3:1]         last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_1 <= '0;
      cosine_1 <= '0;
      negative_sine_1 <= '0;
    end else if (sample_valid) begin
      sample_1 <= sample;
      cosine_1 <= cosine;
      negative_sine_1 <= negative_sine;
    end
  end

  // PIPELINE FLAGS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      last <= '0;
    end else begin
      valid <= {valid[2:1], sample_valid};
      last <= {last[2:1], sample_valid & sample_last};
    end
  end

  // PRODUCTS
  logic signed [22:0] cosine_product;
  logic signed [22:0] sine_product;

  tone_multiplier u_cosine_multiplier (
    .clk            (clk),
    .rst_n          (rst_n),
    .partial_enable (valid[1]),
    .product_enable (valid[2]),
    .sample         (sample_1),
    .factor         (cosine_1),
    .product        (cosine_product)
  );

  tone_multiplier u_sine_multiplier (
    .clk            (clk),
    .rst_n          (rst_n),
    .partial_enable (valid[1]),
    .product_enable (valid[2]),
    .sample         (sample_1),
    .factor         (negative_sine_1),
    .product        (sine_product)
  );

  // ACCUMULATORS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_phase <= '0;
      quadrature <= '0;
      done <= 1'b0;
    end else begin
      done <= last[3];
      if (clear) begin
        in_phase <= '0;
        quadrature <= '0;
      end else if (valid[3]) begin
        in_phase <= in_phase + 32'(cosine_product);
        quadrature <= quadrature + 32'(sine_product);
      end
    end
  end

endmodule
