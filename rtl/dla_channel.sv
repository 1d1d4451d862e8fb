// One aligned channel: lane control, lane buffer with its BIST engine, and the polyphase FIR.
module dla_channel
  import dla_pkg::*;
(
  input  logic                          clk,              // ungated
  input  logic                          partition_clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // CONFIGURATION
  input  logic                          channel_enable,
  input  logic [FRAME_BITS-1:0]         frame_length,
  input  logic [WINDOW_START_BITS-1:0]  window_start,
  input  logic [ARMING_BITS-1:0]        window_end,
  input  logic [RELEASE_BITS-1:0]       release_delay,
  input  logic                          reference_pulse,

  // LINK
  input  logic [SAMPLE_BITS-1:0]        link_sample,
  input  logic                          link_valid,
  input  logic                          link_frame,

  // COEFFICIENTS
  input  logic [OFFSET_BITS-1:0]        window_offset,
  input  logic [SET_BITS-1:0]           active_taps,

  // OUTPUT
  output logic [SAMPLE_BITS-1:0]        out_sample,
  output logic                          out_valid,

  // STATUS
  output logic                          clock_enable,     // channel gate enable, also needed by the partition gate
  output logic                          holding,          // samples held in the lane or the pipeline
  output logic                          sts_streaming,
  output logic                          sts_underflow,
  output logic                          sts_overflow,
  output logic                          sts_marker_error,
  output logic                          sts_window_error,

  // MEMORY BIST
  input  logic                          bist_run,
  output logic                          bist_done,
  output logic                          bist_fail
);

  logic channel_clk;

  // LANE CONTROL
  logic                      write_enable;
  logic [POINTER_BITS-1:0]   write_address;
  logic [LANE_WORD_BITS-1:0] write_data;
  logic                      read_enable;
  logic [POINTER_BITS-1:0]   read_address;
  logic                      read_valid;
  logic                      lane_active;
  logic                      lane_holding;
  logic                      bist_active;

  lane_control u_lane_control (
    .clk              (clk),
    .channel_clk      (channel_clk),
    .rst_n            (rst_n),
    .channel_enable   (channel_enable),
    .frame_length     (frame_length),
    .window_start     (window_start),
    .window_end       (window_end),
    .release_delay    (release_delay),
    .reference_pulse  (reference_pulse),
    .bist_active      (bist_active),
    .link_sample      (link_sample),
    .link_valid       (link_valid),
    .link_frame       (link_frame),
    .write_enable     (write_enable),
    .write_address    (write_address),
    .write_data       (write_data),
    .read_enable      (read_enable),
    .read_address     (read_address),
    .read_valid       (read_valid),
    .active           (lane_active),
    .holding          (lane_holding),
    .sts_streaming    (sts_streaming),
    .sts_underflow    (sts_underflow),
    .sts_overflow     (sts_overflow),
    .sts_marker_error (sts_marker_error),
    .sts_window_error (sts_window_error)
  );

  // LANE BUFFER AND BIST ENGINE
  logic [LANE_WORD_BITS-1:0] port_a_data;
  logic [LANE_WORD_BITS-1:0] port_b_data;
  logic                      bist_enable;
  logic                      bist_a_enable;
  logic                      bist_a_write;
  logic                      bist_a_read;
  logic [POINTER_BITS-1:0]   bist_a_address;
  logic [LANE_WORD_BITS-1:0] bist_a_wdata;
  logic                      bist_b_enable;
  logic                      bist_b_write;
  logic                      bist_b_read;
  logic [POINTER_BITS-1:0]   bist_b_address;
  logic [LANE_WORD_BITS-1:0] bist_b_wdata;

  assign bist_active = bist_run || bist_enable;

  sram_2p_256x16 u_lane_buffer (
    .clk            (channel_clk),
    .a_enable       (write_enable),
    .a_write        (1'b1),
    .a_read         (1'b0),
    .a_address      (write_address),
    .a_wdata        (write_data),
    .a_rdata        (port_a_data),
    .b_enable       (read_enable),
    .b_write        (1'b0),
    .b_read         (1'b1),
    .b_address      (read_address),
    .b_wdata        ('0),
    .b_rdata        (port_b_data),
    .bist_enable    (bist_enable),
    .bist_a_enable  (bist_a_enable),
    .bist_a_write   (bist_a_write),
    .bist_a_read    (bist_a_read),
    .bist_a_address (bist_a_address),
    .bist_a_wdata   (bist_a_wdata),
    .bist_b_enable  (bist_b_enable),
    .bist_b_write   (bist_b_write),
    .bist_b_read    (bist_b_read),
    .bist_b_address (bist_b_address),
    .bist_b_wdata   (bist_b_wdata)
  );

  mbist_engine #(
    .DATA_BITS (LANE_WORD_BITS),
    .PORTS     (2)
  ) u_mbist_engine (
    .clk         (channel_clk),
    .rst_n       (rst_n),
    .run         (bist_run),
    .done        (bist_done),
    .fail        (bist_fail),
    .bist_enable (bist_enable),
    .a_enable    (bist_a_enable),
    .a_write     (bist_a_write),
    .a_read      (bist_a_read),
    .a_address   (bist_a_address),
    .a_wdata     (bist_a_wdata),
    .a_rdata     (port_a_data),
    .b_enable    (bist_b_enable),
    .b_write     (bist_b_write),
    .b_read      (bist_b_read),
    .b_address   (bist_b_address),
    .b_wdata     (bist_b_wdata),
    .b_rdata     (port_b_data)
  );

  // WINDOW
  logic [TAPS-1:0][SAMPLE_BITS-1:0] window_sample;
  logic [TAPS-1:0]                  window_valid;
  logic                             window_busy;

  fir_window u_fir_window (
    .clk           (channel_clk),
    .rst_n         (rst_n),
    .read_data     (port_b_data),
    .read_valid    (read_valid),
    .offset        (window_offset),
    .window_sample (window_sample),
    .window_valid  (window_valid),
    .busy          (window_busy)
  );

  // MULTIPLIERS
  logic [TAPS-1:0][PRODUCT_BITS-1:0] product;

  for (genvar k = 0; k < TAPS; k++) begin : g_tap
    fir_multiply u_fir_multiply (
      .clk         (channel_clk),
      .rst_n       (rst_n),
      .sample      (window_sample[k]),
      .coefficient (active_taps[k*COEF_BITS +: COEF_BITS]),
      .product     (product[k])
    );
  end

  logic partial_valid;
  logic product_valid;

  always_ff @(posedge channel_clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      partial_valid <= &window_valid;
      product_valid <= partial_valid;
    end
  end

  // SUM AND OUTPUT REGISTER
  logic sum_valid;

  fir_sum u_fir_sum (
    .clk           (channel_clk),
    .rst_n         (rst_n),
    .product       (product),
    .product_valid (product_valid),
    .sum_valid     (sum_valid),
    .out_sample    (out_sample),
    .out_valid     (out_valid)
  );

  // CHANNEL CLOCK GATE
  // The gate stays open until every valid bit behind it has been cleared,
  // so that no register is frozen holding a valid sample.
  logic pipeline_busy;

  assign pipeline_busy = window_busy || partial_valid || product_valid || sum_valid || out_valid;
  assign clock_enable = lane_active || pipeline_busy || bist_active;
  assign holding = lane_holding || pipeline_busy;

  clock_gate u_channel_gate (
    .clk         (partition_clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (channel_clk)
  );

endmodule
