// Shadow and active coefficient sets of one channel.
module shadow_set
  import dla_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   load,
  input  logic [OFFSET_BITS-1:0] load_offset,
  input  logic [SET_BITS-1:0]    load_taps,
  input  logic                   commit,
  output logic [OFFSET_BITS-1:0] window_offset,
  output logic [SET_BITS-1:0]    active_taps,
  output logic                   shadow_full
);

  logic [OFFSET_BITS-1:0] shadow_offset;
  logic [SET_BITS-1:0]    shadow_taps;
  logic [OFFSET_BITS-1:0] active_offset;

  // SHADOW SET
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_offset <= '0;
      shadow_taps <= '0;
    end else if (load) begin
      shadow_offset <= load_offset;
      shadow_taps <= load_taps;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_full <= 1'b0;
    end else if (load) begin
      shadow_full <= 1'b1;
    end else if (commit) begin
      shadow_full <= 1'b0;
    end
  end

  // ACTIVE SET
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_offset <= '0;
      active_taps <= '0;
    end else if (commit) begin
      active_offset <= shadow_offset;
      active_taps <= shadow_taps;
    end
  end

  // The window register takes the new offset at the commit edge itself, one
  // stage ahead of the multipliers that take the new taps from active_taps,
  // so that both change on the same output sample.
  assign window_offset = commit ? shadow_offset : active_offset;

endmodule
