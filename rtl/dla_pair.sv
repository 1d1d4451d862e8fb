// Partition of two aligned channels with their lane buffers, coefficient sets and clock gates.
module dla_pair
  import dla_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]                    scan_in,          // chains are stitched after placement
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]                    scan_out,
  input  logic [2*SAMPLE_BITS-1:0]      link_sample,
  input  logic [1:0]                    link_valid,
  input  logic [1:0]                    link_frame,
  input  logic                          ref_pulse,
  input  logic [1:0]                    cfg_channel_enable,
  input  logic [FRAME_BITS-1:0]         cfg_frame_length,
  input  logic [WINDOW_START_BITS-1:0]  cfg_window_start,
  input  logic [WINDOW_LENGTH_BITS-1:0] cfg_window_length,
  input  logic [RELEASE_BITS-1:0]       cfg_release_delay,
  input  logic                          coef_valid,
  input  logic                          coef_select,
  input  logic [OFFSET_BITS-1:0]        coef_offset,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TAP_BUS_BITS-1:0]       coef_taps,        // taps TAPS and up are not used
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                          coef_commit,
  output logic [2*SAMPLE_BITS-1:0]      out_sample,
  output logic [1:0]                    out_valid,
  output logic [1:0]                    sts_streaming,
  output logic [1:0]                    sts_shadow_full,
  output logic [1:0]                    sts_underflow,
  output logic [1:0]                    sts_overflow,
  output logic [1:0]                    sts_marker_error,
  output logic [1:0]                    sts_window_error,
  output logic                          sts_drained,
  input  logic                          bist_run,
  output logic                          bist_done,
  output logic                          bist_fail
);

  assign scan_out = '0;

  // RESET
  logic reset_n;

  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (reset_n)
  );

  // INPUT REGISTERS
  // These run on the ungated clock: a coefficient load is a single cycle,
  // so its data must be taken before the partition gate can open for it.
  logic                          reference_pulse;
  logic [1:0]                    channel_enable;
  logic [WINDOW_START_BITS-1:0]  window_start;
  logic [WINDOW_LENGTH_BITS-1:0] window_length;
  logic [RELEASE_BITS-1:0]       release_delay;
  logic                          load_valid;
  logic                          load_select;
  logic [OFFSET_BITS-1:0]        load_offset;
  logic [SET_BITS-1:0]           load_taps;
  logic                          commit;
  logic                          bist_request;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      reference_pulse <= 1'b0;
      channel_enable <= '0;
      window_start <= '0;
      window_length <= '0;
      release_delay <= '0;
      load_valid <= 1'b0;
      load_select <= 1'b0;
      load_offset <= '0;
      load_taps <= '0;
      commit <= 1'b0;
      bist_request <= 1'b0;
    end else begin
      reference_pulse <= ref_pulse;
      channel_enable <= cfg_channel_enable;
      window_start <= cfg_window_start;
      window_length <= cfg_window_length;
      release_delay <= cfg_release_delay;
      load_valid <= coef_valid;
      load_select <= coef_select;
      load_offset <= coef_offset;
      load_taps <= coef_taps[SET_BITS-1:0];
      commit <= coef_commit;
      bist_request <= bist_run;
    end
  end

  // CONFIGURATION DECODE
  logic [ARMING_BITS-1:0] window_end;

  assign window_end = ARMING_BITS'(window_start) + ARMING_BITS'(window_length);

  // PARTITION CLOCK GATE
  logic       partition_clk;
  logic       partition_enable;
  logic [1:0] channel_clock_enable;

  assign partition_enable = |channel_clock_enable || load_valid || commit;

  clock_gate u_partition_gate (
    .clk         (clk),
    .enable      (partition_enable),
    .test_enable (scan_en),
    .gated_clk   (partition_clk)
  );

  // LOCKED CHANNEL CONFIGURATION
  // The frame length is read only while a channel is locked or streaming,
  // and the partition gate is open then, so its register sits behind it.
  logic [FRAME_BITS-1:0] frame_length;

  always_ff @(posedge partition_clk or negedge reset_n) begin
    if (!reset_n) begin
      frame_length <= '0;
    end else begin
      frame_length <= cfg_frame_length;
    end
  end

  // CHANNELS
  logic [1:0] holding;
  logic [1:0] bist_done_channel;
  logic [1:0] bist_fail_channel;

  for (genvar c = 0; c < 2; c++) begin : g_channel
    logic [OFFSET_BITS-1:0] window_offset;
    logic [SET_BITS-1:0]    active_taps;

    shadow_set u_shadow_set (
      .clk           (partition_clk),
      .rst_n         (reset_n),
      .load          (load_valid && load_select == 1'(c)),
      .load_offset   (load_offset),
      .load_taps     (load_taps),
      .commit        (commit),
      .window_offset (window_offset),
      .active_taps   (active_taps),
      .shadow_full   (sts_shadow_full[c])
    );

    dla_channel u_channel (
      .clk              (clk),
      .partition_clk    (partition_clk),
      .rst_n            (reset_n),
      .scan_en          (scan_en),
      .channel_enable   (channel_enable[c]),
      .frame_length     (frame_length),
      .window_start     (window_start),
      .window_end       (window_end),
      .release_delay    (release_delay),
      .reference_pulse  (reference_pulse),
      .link_sample      (link_sample[c*SAMPLE_BITS +: SAMPLE_BITS]),
      .link_valid       (link_valid[c]),
      .link_frame       (link_frame[c]),
      .window_offset    (window_offset),
      .active_taps      (active_taps),
      .out_sample       (out_sample[c*SAMPLE_BITS +: SAMPLE_BITS]),
      .out_valid        (out_valid[c]),
      .clock_enable     (channel_clock_enable[c]),
      .holding          (holding[c]),
      .sts_streaming    (sts_streaming[c]),
      .sts_underflow    (sts_underflow[c]),
      .sts_overflow     (sts_overflow[c]),
      .sts_marker_error (sts_marker_error[c]),
      .sts_window_error (sts_window_error[c]),
      .bist_run         (bist_request),
      .bist_done        (bist_done_channel[c]),
      .bist_fail        (bist_fail_channel[c])
    );
  end

  // STATUS REGISTERS
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sts_drained <= 1'b1;
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      sts_drained <= !(|holding);
      bist_done <= &bist_done_channel;
      bist_fail <= |bist_fail_channel;
    end
  end

endmodule
