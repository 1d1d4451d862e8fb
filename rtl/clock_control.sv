// Test clock selection, root clock gate and reset synchronizers.
module clock_control (
  input  logic clk,
  input  logic axi_clk,
  input  logic tck,
  input  logic rst_n,
  input  logic axi_aresetn,
  input  logic test_mode,
  input  logic scan_en,

  // ROOT GATE REQUESTS
  input  logic block_active,
  input  logic bist_active,
  input  logic core_busy,
  input  logic access_pending,

  output logic core_root_clk,
  output logic core_clk,
  output logic axi_root_clk,
  output logic core_rst_n,
  output logic answer_rst_n,
  output logic axi_rst_n
);

  // TEST CLOCK SELECTION
  clock_mux u_core_mux (
    .clk_0   (clk),
    .clk_1   (tck),
    .select  (test_mode),
    .clk_out (core_root_clk)
  );

  clock_mux u_axi_mux (
    .clk_0   (axi_clk),
    .clk_1   (tck),
    .select  (test_mode),
    .clk_out (axi_root_clk)
  );

  // RESETS
  reset_sync u_core_reset (
    .clk       (core_root_clk),
    .rst_in_n  (rst_n),
    .rst_out_n (core_rst_n)
  );

  // The core reset's assertion reaches the core flops through its tree at
  // different times. The flops whose values the AXI side takes in an answer
  // take it from this one register instead, so all of them take it on the
  // same edge, one after this register.
  always_ff @(posedge core_root_clk) begin
    answer_rst_n <= core_rst_n;
  end

  reset_sync u_axi_reset (
    .clk       (axi_root_clk),
    .rst_in_n  (axi_aresetn),
    .rst_out_n (axi_rst_n)
  );

  // ROOT GATE
  // Open while in reset, and on the edge after the answer reset register
  // takes it, so that the synchronous resets of the core flops read by the
  // AXI side take effect.
  logic root_enable;

  assign root_enable = block_active || bist_active || core_busy || access_pending || !core_rst_n || !answer_rst_n;

  clock_gate u_root_gate (
    .clk         (core_root_clk),
    .enable      (root_enable),
    .test_enable (scan_en),
    .gated_clk   (core_clk)
  );

endmodule
