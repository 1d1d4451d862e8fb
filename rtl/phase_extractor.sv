// Phase extractor: CORDIC phase of each channel and its scaled difference to the reference channel.
module phase_extractor (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               answer_rst_n,   // the core reset from one register, for the flops read by the AXI side

  // VECTORING
  input  logic               vector_start,
  input  logic signed [31:0] in_phase,
  input  logic signed [31:0] quadrature,
  output logic               vector_done,

  // SCALING
  input  logic               scale_start,
  input  logic [2:0]         reference_channel,
  input  logic [15:0]        cal_scale,
  output logic               scale_done,
  output logic [127:0]       correction       // channel c at bits 16c+15:16c
);

  typedef enum logic [2:0] {
    IDLE,
    NORMALIZE,
    ROTATE,
    DIFFERENCE,
    MULTIPLY
  } state_t;

  state_t     state;
  logic [4:0] step;
  logic [2:0] channel;

  // NORMALIZATION
  // Both sums shift left together until one of them reaches 2^29 in
  // magnitude. Their ratio is kept, and the rotation then sees at least 17
  // significant bits however weak the tone. Two zero sums stop at the step
  // limit.
  logic signed [31:0] normal_i;
  logic signed [31:0] normal_q;
  logic               i_small;
  logic               q_small;
  logic               shift_more;

  assign i_small = normal_i[31:29] == 3'b000 || normal_i[31:29] == 3'b111;
  assign q_small = normal_q[31:29] == 3'b000 || normal_q[31:29] == 3'b111;
  assign shift_more = i_small && q_small && step != 5'd29;

  // ROTATION
  logic signed [20:0] start_x;
  logic signed [20:0] start_y;
  logic signed [20:0] vector_x;
  logic signed [20:0] vector_y;
  logic signed [20:0] shifted_x;
  logic signed [20:0] shifted_y;
  logic [19:0]        angle;          // 2^-20 turn
  logic [19:0]        step_angle;
  logic [19:0]        next_angle;
  logic               last_rotation;

  assign start_x = 21'(signed'(normal_i[31:12]));
  assign start_y = 21'(signed'(normal_q[31:12]));
  assign shifted_x = vector_x >>> step[3:0];
  assign shifted_y = vector_y >>> step[3:0];
  assign next_angle = vector_y[20] ? angle - step_angle : angle + step_angle;
  assign last_rotation = state == ROTATE && step[3:0] == 4'd15;

  // ROTATION ANGLES
  // Entry i is atan(2^-i) in 2^-20 turn.
  always_comb begin
    case (step[3:0])
      4'd0:    step_angle = 20'd131072;
      4'd1:    step_angle = 20'd77376;
      4'd2:    step_angle = 20'd40884;
      4'd3:    step_angle = 20'd20753;
      4'd4:    step_angle = 20'd10417;
      4'd5:    step_angle = 20'd5213;
      4'd6:    step_angle = 20'd2607;
      4'd7:    step_angle = 20'd1304;
      4'd8:    step_angle = 20'd652;
      4'd9:    step_angle = 20'd326;
      4'd10:   step_angle = 20'd163;
      4'd11:   step_angle = 20'd81;
      4'd12:   step_angle = 20'd41;
      4'd13:   step_angle = 20'd20;
      4'd14:   step_angle = 20'd10;
      default: step_angle = 20'd5;
    endcase
  end

  // SCALING
  // A signed 16-bit difference times an unsigned 16-bit scale, shifted right
  // by 16, always lies in -32768 to 32765, so the result needs no saturation.
  logic [127:0]       phase_store;    // channel c at bits 16c+15:16c
  logic [15:0]        reference_phase;
  logic signed [15:0] difference;
  logic signed [16:0] partial;
  logic [15:0]        multiplier_bits;
  logic signed [16:0] partial_sum;
  logic               last_product;

  assign partial_sum = partial + (multiplier_bits[0] ? 17'(difference) : 17'sd0);
  assign last_product = state == MULTIPLY && step[3:0] == 4'd15;

  // SEQUENCE
  // The scale pass counts its channels through zero to seven and wraps, so
  // every pass starts at channel zero.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      step <= '0;
      channel <= '0;
      vector_done <= 1'b0;
      scale_done <= 1'b0;
    end else begin
      vector_done <= last_rotation;
      scale_done <= last_product && channel == 3'd7;
      case (state)
        IDLE: begin
          step <= '0;
          if (vector_start) begin
            state <= NORMALIZE;
          end else if (scale_start) begin
            state <= DIFFERENCE;
          end
        end
        NORMALIZE: begin
          if (shift_more) begin
            step <= step + 5'd1;
          end else begin
            step <= '0;
            state <= ROTATE;
          end
        end
        ROTATE: begin
          step <= step + 5'd1;
          if (last_rotation) begin
            state <= IDLE;
          end
        end
        DIFFERENCE: begin
          step <= '0;
          state <= MULTIPLY;
        end
        MULTIPLY: begin
          step <= step + 5'd1;
          if (last_product) begin
            channel <= channel + 3'd1;
            state <= channel == 3'd7 ? IDLE : DIFFERENCE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // NORMALIZATION REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      normal_i <= '0;
      normal_q <= '0;
    end else if (state == IDLE && vector_start) begin
      normal_i <= in_phase;
      normal_q <= quadrature;
    end else if (state == NORMALIZE && shift_more) begin
      normal_i <= normal_i <<< 1;
      normal_q <= normal_q <<< 1;
    end
  end

  // ROTATION REGISTERS
  // A vector in the left half-plane is turned by half a turn first. The angle
  // starts half an output step high, so that dropping its four low bits at
  // the end rounds.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vector_x <= '0;
      vector_y <= '0;
      angle <= '0;
    end else if (state == NORMALIZE && !shift_more) begin
      vector_x <= normal_i[31] ? -start_x : start_x;
      vector_y <= normal_i[31] ? -start_y : start_y;
      angle <= {normal_i[31], 15'd0, 4'b1000};
    end else if (state == ROTATE) begin
      if (vector_y[20]) begin
        vector_x <= vector_x - shifted_y;
        vector_y <= vector_y + shifted_x;
      end else begin
        vector_x <= vector_x + shifted_y;
        vector_y <= vector_y - shifted_x;
      end
      angle <= next_angle;
    end
  end

  // PHASE STORE
  // Phases enter at channel 7 and move down one channel per result, so after
  // eight channels each sits at its own place. The scale pass goes round the
  // store once more, replacing every phase by its correction.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_store <= '0;
    end else if (last_rotation) begin
      phase_store <= {next_angle[19:4], phase_store[127:16]};
    end else if (last_product) begin
      phase_store <= {partial_sum[16:1], phase_store[127:16]};
    end
  end

  // SERIAL MULTIPLIER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reference_phase <= '0;
      difference <= '0;
      partial <= '0;
      multiplier_bits <= '0;
    end else begin
      if (state == IDLE && scale_start) begin
        reference_phase <= phase_store[16 * reference_channel +: 16];
      end
      if (state == DIFFERENCE) begin
        difference <= phase_store[15:0] - reference_phase;
        partial <= '0;
        multiplier_bits <= cal_scale;
      end else if (state == MULTIPLY) begin
        partial <= partial_sum >>> 1;
        multiplier_bits <= multiplier_bits >> 1;
      end
    end
  end

  // CORRECTIONS
  // All eight change on one edge, so a reader never sees a mix of two passes.
  // Carried by the answer to a CORRECTION read and by add_corrections, so
  // reset on the answer's edge.
  always_ff @(posedge clk) begin
    if (!answer_rst_n) begin
      correction <= '0;
    end else if (last_product && channel == 3'd7) begin
      correction <= {partial_sum[16:1], phase_store[127:16]};
    end
  end

endmodule
