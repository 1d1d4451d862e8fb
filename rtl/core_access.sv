// Core side of the AXI accesses to commands, coefficient bank, capture buffer and corrections.
module core_access (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         answer_rst_n,      // the core reset from one register, for the flops read by the AXI side

  // REQUEST FROM THE AXI SIDE
  input  logic         core_request,
  input  logic         request_apply,
  input  logic         request_capture,
  input  logic         request_correlate,
  input  logic         request_add,
  input  logic         request_bank_write,
  input  logic         request_bank_read,
  input  logic         request_bank_valid,
  input  logic         request_capture_read,
  input  logic         request_capture_data,
  input  logic [2:0]   request_index,
  input  logic [87:0]  delay,             // core copy of the DELAY registers

  // ANSWER TO THE AXI SIDE
  output logic         acknowledge,
  output logic         error,
  output logic         apply_refused,
  output logic [95:0]  response,
  output logic         access_busy,

  // CORE STATE
  input  logic         apply_pending,
  input  logic         capture_busy,
  input  logic         correlate_busy,
  input  logic         capture_failed,
  input  logic         bist_active,
  input  logic         bist_finished,
  input  logic [127:0] correction,
  input  logic         correction_valid,
  output logic         bank_valid,

  // COMMANDS
  output logic         apply_start,
  output logic         capture_start,
  output logic         correlate_start,
  output logic         read_request,
  input  logic         read_done,
  input  logic [191:0] read_data,

  // COEFFICIENT BANK PORT
  output logic         bank_write,
  output logic         bank_read,
  input  logic         bank_taken,
  input  logic         bank_done,
  input  logic [95:0]  bank_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    BANK_WRITE,
    BANK_READ,
    CAPTURE_READ
  } state_t;

  state_t state;
  logic   capture_held;                  // the buffer holds a capture, not BIST patterns
  logic   start;
  logic   refuse;
  logic   bank_request;

  assign start = core_request && !acknowledge && state == IDLE;
  assign bank_request = request_bank_write || request_bank_read || request_bank_valid;
  assign access_busy = state != IDLE || acknowledge;

  // REFUSALS
  always_comb begin
    refuse = 1'b0;
    if (request_apply && (apply_pending || bist_active || !bank_valid)) begin
      refuse = 1'b1;
    end
    if (request_capture && (capture_busy || correlate_busy || apply_pending || bist_active)) begin
      refuse = 1'b1;
    end
    if (request_correlate && (capture_busy || correlate_busy || capture_failed || !capture_held || bist_active)) begin
      refuse = 1'b1;
    end
    if (request_add && !correction_valid) begin
      refuse = 1'b1;
    end
    if (bank_request && bist_active) begin
      refuse = 1'b1;
    end
    if (request_bank_write && apply_pending) begin
      refuse = 1'b1;
    end
    if (request_capture_read && (capture_busy || correlate_busy || bist_active)) begin
      refuse = 1'b1;
    end
  end

  // SATURATED SUMS FOR ADD_CORRECTIONS
  logic signed [17:0] total [8];
  logic [87:0]        sum;
  logic               saturated;

  always_comb begin
    saturated = 1'b0;
    for (int c = 0; c < 8; c++) begin
      total[c] = $signed({7'd0, delay[11 * c +: 11]}) + $signed({{2{correction[16 * c + 15]}}, correction[16 * c +: 16]});
      if (total[c] < 0) begin
        sum[11 * c +: 11] = 11'h000;
        saturated = 1'b1;
      end else if (total[c] > 18'sd2047) begin
        sum[11 * c +: 11] = 11'h7FF;
        saturated = 1'b1;
      end else begin
        sum[11 * c +: 11] = total[c][10:0];
      end
    end
  end

  // The sums are registered before they reach the response, and an add is
  // answered one cycle after its request starts. The DELAY values come from
  // their core copy, so no path from the AXI clock reaches the adders.
  logic [87:0] sum_register;
  logic        saturated_register;
  logic        add_ready;

  // The sums are carried by the answer, so they take the core reset on the
  // answer's edge.
  always_ff @(posedge clk) begin
    if (!answer_rst_n) begin
      sum_register <= 88'd0;
      saturated_register <= 1'b0;
    end else begin
      sum_register <= sum;
      saturated_register <= saturated;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      add_ready <= 1'b0;
    end else begin
      add_ready <= core_request && request_add && !acknowledge;
    end
  end

  // REGISTER READS
  // The capture buffer holds the word of its last host read, so
  // CAPTURE_DATA is read from there.
  logic [31:0] read_word;
  logic [2:0]  pair_index;

  assign pair_index = {request_index[1:0], 1'b0};

  always_comb begin
    if (!request_capture_data) begin
      read_word = {correction_valid, 15'd0, correction[16 * request_index +: 16]};
    end else begin
      read_word = {4'd0, read_data[24 * pair_index + 24 +: 12], 4'd0, read_data[24 * pair_index +: 12]};
    end
  end

  // SEQUENCE
  logic finish;

  always_comb begin
    finish = 1'b0;
    case (state)
      IDLE:         finish = start && (refuse || !(request_bank_write || request_bank_read || request_capture_read || (request_add && !add_ready)));
      BANK_WRITE:   finish = core_request && bank_taken && !request_bank_read;
      BANK_READ:    finish = core_request && bank_done;
      CAPTURE_READ: finish = core_request && read_done;
      default:      finish = 1'b0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      bank_write <= 1'b0;
      bank_read <= 1'b0;
      apply_start <= 1'b0;
      capture_start <= 1'b0;
      correlate_start <= 1'b0;
      read_request <= 1'b0;
      capture_held <= 1'b0;
    end else begin
      apply_start <= start && !refuse && request_apply;
      capture_start <= start && !refuse && request_capture;
      correlate_start <= start && !refuse && request_correlate;
      read_request <= start && !refuse && request_capture_read;

      if (bist_finished) begin
        capture_held <= 1'b0;
      end else if (start && !refuse && request_capture) begin
        capture_held <= 1'b1;
      end

      // An access dropped by the AXI side (AXI reset) is abandoned.
      if (!core_request) begin
        state <= IDLE;
        bank_write <= 1'b0;
        bank_read <= 1'b0;
      end else begin
        case (state)
          IDLE: begin
            if (start && !refuse) begin
              if (request_bank_write) begin
                state <= BANK_WRITE;
                bank_write <= 1'b1;
              end else if (request_bank_read) begin
                state <= BANK_READ;
                bank_read <= 1'b1;
              end else if (request_capture_read) begin
                state <= CAPTURE_READ;
              end
            end
          end
          BANK_WRITE: begin
            if (bank_taken) begin
              bank_write <= 1'b0;
              if (request_bank_read) begin
                state <= BANK_READ;
                bank_read <= 1'b1;
              end else begin
                state <= IDLE;
              end
            end
          end
          BANK_READ: begin
            if (bank_taken) begin
              bank_read <= 1'b0;
            end
            if (bank_done) begin
              state <= IDLE;
            end
          end
          CAPTURE_READ: begin
            if (read_done) begin
              state <= IDLE;
            end
          end
          default: state <= IDLE;
        endcase
      end
    end
  end

  // BANK VALID
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_valid <= 1'b0;
    end else if (bist_finished) begin
      bank_valid <= 1'b0;
    end else if (finish && !(state == IDLE && refuse) && request_bank_valid) begin
      bank_valid <= 1'b1;
    end
  end

  // ANSWER
  // Read by the AXI side, so reset on a clock edge, all on the same one
  // (answer_rst_n). The response follows its source until the acknowledge
  // rises and is then held, which keeps the refusal logic out of its load
  // enable.
  always_ff @(posedge clk) begin
    if (!answer_rst_n) begin
      acknowledge <= 1'b0;
      error <= 1'b0;
      apply_refused <= 1'b0;
    end else if (!core_request) begin
      acknowledge <= 1'b0;
      error <= 1'b0;
      apply_refused <= 1'b0;
    end else if (finish) begin
      acknowledge <= 1'b1;
      error <= state == IDLE && refuse;
      apply_refused <= state == IDLE && request_apply && apply_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (!answer_rst_n) begin
      response <= 96'd0;
    end else if (!acknowledge) begin
      if (state == BANK_READ) begin
        response <= bank_rdata;
      end else if (request_add) begin
        response <= {7'd0, saturated_register, sum_register};
      end else begin
        response <= {64'd0, read_word};
      end
    end
  end

endmodule
