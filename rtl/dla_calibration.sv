// Calibration: tone capture, correlation and delay corrections for all eight channels.
module dla_calibration (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         answer_rst_n,      // the core reset from one register, for the flops read by the AXI side

  // COMMANDS
  input  logic         capture_start,
  input  logic         correlate_start,
  input  logic [15:0]  tone_step,
  input  logic [15:0]  cal_scale,
  input  logic [2:0]   reference_channel,
  input  logic [7:0]   channel_enable,

  // ALIGNED WORDS
  input  logic [95:0]  out_sample,
  input  logic [7:0]   out_valid,

  // STATUS
  output logic         capture_busy,
  output logic         capture_done,
  output logic         capture_failed,
  output logic         correlate_busy,
  output logic         correlate_done,
  output logic [127:0] correction,
  output logic         correction_valid,

  // HOST READ
  input  logic         read_request,
  input  logic [7:0]   read_address,
  output logic         read_done,
  output logic [191:0] read_data,

  // MEMORY BIST
  input  logic         bist_run,
  output logic [1:0]   bist_done,
  output logic [1:0]   bist_fail
);

  typedef enum logic [2:0] {
    IDLE,
    CAPTURE,
    SWEEP,
    EXTRACT,
    SCALE
  } state_t;

  state_t     state;
  logic [7:0] address;
  logic [2:0] channel;
  logic       capture_check;
  logic       idle;
  logic       capture_accept;
  logic       correlate_accept;
  logic       correlator_done;
  logic       vector_done;
  logic       scale_done;

  assign idle = state == IDLE && !capture_check;
  assign capture_accept = idle && capture_start;
  assign correlate_accept = idle && correlate_start;
  assign capture_busy = state == CAPTURE || capture_check;
  assign correlate_busy = state == SWEEP || state == EXTRACT || state == SCALE;

  // SEQUENCE
  // The address wraps to zero at the end of every capture and sweep, and the
  // channel at the end of every correlation, so each run starts from zero.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      address <= '0;
      channel <= '0;
    end else begin
      if (state == CAPTURE || state == SWEEP) begin
        address <= address + 8'd1;
      end
      if (vector_done) begin
        channel <= channel + 3'd1;
      end
      case (state)
        IDLE: begin
          if (capture_accept) begin
            state <= CAPTURE;
          end else if (correlate_accept) begin
            state <= SWEEP;
          end
        end
        CAPTURE: begin
          if (address == 8'd255) begin
            state <= IDLE;
          end
        end
        SWEEP: begin
          if (address == 8'd255) begin
            state <= EXTRACT;
          end
        end
        EXTRACT: begin
          if (vector_done) begin
            state <= channel == 3'd7 ? SCALE : SWEEP;
          end
        end
        SCALE: begin
          if (scale_done) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // CAPTURE CHECK
  // A word is written one cycle after its request, so its valid bits are
  // checked in that cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_check <= 1'b0;
      capture_done <= 1'b0;
      capture_failed <= 1'b0;
    end else begin
      capture_check <= state == CAPTURE;
      capture_done <= capture_check && state != CAPTURE;
      if (capture_accept) begin
        capture_failed <= 1'b0;
      end else if (capture_check && (channel_enable & ~out_valid) != 8'd0) begin
        capture_failed <= 1'b1;
      end
    end
  end

  // RESULT FLAGS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      correlate_done <= 1'b0;
    end else begin
      correlate_done <= scale_done;
    end
  end

  // Carried by the answer to a CORRECTION read, so reset on the answer's
  // edge.
  always_ff @(posedge clk) begin
    if (!answer_rst_n) begin
      correction_valid <= 1'b0;
    end else begin
      if (capture_accept) begin
        correction_valid <= 1'b0;
      end else if (scale_done) begin
        correction_valid <= 1'b1;
      end
    end
  end

  // CORRELATION SETTINGS
  // Taken at the command, so that a register write during a correlation
  // waits for the next one.
  logic [15:0] held_tone_step;
  logic [15:0] held_scale;
  logic [2:0]  held_reference;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_tone_step <= '0;
      held_scale <= '0;
      held_reference <= '0;
    end else if (correlate_accept) begin
      held_tone_step <= tone_step;
      held_scale <= cal_scale;
      held_reference <= reference_channel;
    end
  end

  // CAPTURE BUFFER
  logic        sweep_valid;
  logic        sweep_end;
  logic [95:0] sweep_data;
  logic [95:0] host_data;

  capture_buffer u_buffer (
    .clk          (clk),
    .rst_n        (rst_n),
    .answer_rst_n (answer_rst_n),
    .address     (state == IDLE ? read_address : address),
    .write       (state == CAPTURE),
    .wdata       (out_sample),
    .sweep_read  ({2{state == SWEEP}} & {channel[2], !channel[2]}),
    .sweep_last  (state == SWEEP && address == 8'd255),
    .host_read   (read_request),
    .sweep_valid (sweep_valid),
    .sweep_end   (sweep_end),
    .sweep_data  (sweep_data),
    .host_done   (read_done),
    .host_data   (host_data),
    .bist_run    (bist_run),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail)
  );

  for (genvar c = 0; c < 8; c++) begin : g_read_data
    assign read_data[24 * c +: 24] = {12'd0, host_data[12 * c +: 12]};
  end

  // CORRELATOR
  logic signed [31:0] in_phase;
  logic signed [31:0] quadrature;

  tone_correlator u_correlator (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (correlate_accept || (vector_done && channel != 3'd7)),
    .tone_step    (held_tone_step),
    .sample_valid (sweep_valid),
    .sample_last  (sweep_end),
    .sample       (sweep_data[12 * channel +: 12]),
    .done         (correlator_done),
    .in_phase     (in_phase),
    .quadrature   (quadrature)
  );

  // PHASE EXTRACTOR
  phase_extractor u_extractor (
    .clk               (clk),
    .rst_n             (rst_n),
    .answer_rst_n      (answer_rst_n),
    .vector_start      (correlator_done),
    .in_phase          (in_phase),
    .quadrature        (quadrature),
    .vector_done       (vector_done),
    .scale_start       (vector_done && channel == 3'd7),
    .reference_channel (held_reference),
    .cal_scale         (held_scale),
    .scale_done        (scale_done),
    .correction        (correction)
  );

endmodule
