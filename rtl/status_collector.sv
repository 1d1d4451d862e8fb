// Core status and event reporting towards the AXI clock.
module status_collector (
  input  logic        clk,                 // core root clock, ahead of the root gate
  input  logic        rst_n,
  input  logic        answer_rst_n,        // the core reset from one register, for the flops read by the AXI side

  // PARTITIONS AND OUTPUT STAGE
  input  logic [7:0]  streaming,
  input  logic [7:0]  underflow,
  input  logic [7:0]  overflow,
  input  logic [7:0]  marker_error,
  input  logic [7:0]  window_error,
  input  logic [3:0]  pair_drained,
  input  logic [7:0]  out_valid,
  input  logic [7:0]  channel_enable,

  // TOP UNITS
  input  logic        apply_pending,
  input  logic        apply_done,
  input  logic        capture_busy,
  input  logic        capture_done,
  input  logic        capture_failed,
  input  logic        correlate_busy,
  input  logic        correlate_done,
  input  logic        bist_active,
  input  logic        bank_valid,
  input  logic        access_pending,
  input  logic        reference_pulse,

  // TO THE AXI SIDE
  output logic [15:1] core_status,
  output logic [31:0] channel_flag_events,
  output logic [4:0]  core_events,         // [0] apply done, [1] capture done, [2] capture failed, [3] correlate done, [4] reference pulse

  // TO THE ROOT GATE AND THE BIST CONTROLLER
  output logic        core_busy,
  output logic        bist_allowed
);

  // STATUS
  // Read by the AXI side, so reset on a clock edge, the answer's.
  logic drained;

  always_ff @(posedge clk) begin
    if (!answer_rst_n) begin
      core_status <= 15'd0;
    end else begin
      core_status[1] <= apply_pending;
      core_status[2] <= capture_busy;
      core_status[3] <= correlate_busy;
      core_status[4] <= bist_active;
      core_status[5] <= bank_valid;
      core_status[6] <= &pair_drained && !(|out_valid);
      core_status[7] <= capture_failed;
      core_status[15:8] <= streaming;
    end
  end

  assign drained = core_status[6];

  // EVENT WINDOWS
  // The AXI clock samples every other core edge, so events are gathered
  // over two core cycles and each window is held for exactly two cycles.
  // The AXI side then sees every event once.
  logic        capture_done_delayed;
  logic [36:0] pulses;
  logic [36:0] gathered;
  logic [36:0] window;
  logic        window_phase;
  logic        pulse_seen;

  assign pulses = {reference_pulse, correlate_done, capture_done_delayed && capture_failed, capture_done,
                   apply_done, window_error, marker_error, overflow, underflow};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_done_delayed <= 1'b0;
      window_phase <= 1'b0;
      gathered <= 37'd0;
      pulse_seen <= 1'b0;
    end else begin
      capture_done_delayed <= capture_done;
      window_phase <= !window_phase;
      pulse_seen <= |pulses[35:0];
      if (window_phase) begin
        gathered <= 37'd0;
      end else begin
        gathered <= gathered | pulses;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!answer_rst_n) begin
      window <= 37'd0;
    end else if (window_phase) begin
      window <= gathered | pulses;
    end
  end

  assign channel_flag_events = window[31:0];
  assign core_events = window[36:32];

  // ROOT GATE AND BIST START
  // An event flop behind the gate keeps the gate open for one more edge, so
  // that it is never frozen high. The reference pulse comes from a register
  // ahead of the gate and is left out.
  assign core_busy = !drained || core_status[1] || core_status[2] || core_status[3] || pulse_seen;
  assign bist_allowed = channel_enable == 8'd0 && drained && !apply_pending && !capture_busy && !correlate_busy && !access_pending;

endmodule
