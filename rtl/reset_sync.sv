// Reset synchronizer: asserts at once and releases two clock edges later.
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic stage_1;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage_1 <= 1'b0;
      rst_out_n <= 1'b0;
    end else begin
      stage_1 <= 1'b1;
      rst_out_n <= stage_1;
    end
  end

endmodule
