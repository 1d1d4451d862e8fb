// Delay line behind the lane buffer and the window register that picks TAPS samples at the offset.
module fir_window
  import dla_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic [LANE_WORD_BITS-1:0]           read_data,
  input  logic                                read_valid,
  input  logic [OFFSET_BITS-1:0]              offset,
  output logic [TAPS-1:0][SAMPLE_BITS-1:0]    window_sample,
  output logic [TAPS-1:0]                     window_valid,
  output logic                                busy
);

  // DELAY LINE
  // Tap 0 is the macro output itself; taps 1 and up are registers.
  logic [LINE_LENGTH-1:0][SAMPLE_BITS-1:0] line_sample;
  logic [LINE_LENGTH-1:0]                  line_valid;

  assign line_sample[0] = read_data[SAMPLE_BITS-1:0];
  assign line_valid[0] = read_valid && read_data[SAMPLE_BITS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_sample[LINE_LENGTH-1:1] <= '0;
      line_valid[LINE_LENGTH-1:1] <= '0;
    end else begin
      line_sample[LINE_LENGTH-1:1] <= line_sample[LINE_LENGTH-2:0];
      line_valid[LINE_LENGTH-1:1] <= line_valid[LINE_LENGTH-2:0];
    end
  end

  // WINDOW REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_sample <= '0;
      window_valid <= '0;
    end else begin
      for (int k = 0; k < TAPS; k++) begin
        window_sample[k] <= line_sample[int'(offset) + k];
        window_valid[k] <= line_valid[int'(offset) + k];
      end
    end
  end

  // Tap 0 is left out because the macro output arrives late; read_valid
  // stands for it.
  assign busy = read_valid || |line_valid[LINE_LENGTH-1:1] || |window_valid;

endmodule
