// Top output registers for the aligned samples, also read by the capture buffer.
module output_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [95:0] pair_sample,
  input  logic [7:0]  pair_valid,
  output logic [95:0] out_sample,
  output logic [7:0]  out_valid
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_sample <= 96'd0;
      out_valid <= 8'd0;
    end else begin
      out_sample <= pair_sample;
      out_valid <= pair_valid;
    end
  end

endmodule
