// Delay update sequencer, which loads every shadow set and commits all eight channels on one edge.
module update_sequencer (
  input  logic        clk,
  input  logic        rst_n,

  // APPLY
  input  logic        apply_start,
  input  logic [87:0] delay,               // channel c at 11c+10:11c, {offset, phase}
  input  logic        axi_running,
  input  logic [7:0]  commit_delay,
  input  logic        reference_pulse,
  input  logic        capture_busy,
  output logic        apply_pending,
  output logic        apply_done,

  // BANK READS
  output logic        bank_read,
  output logic [7:0]  bank_address,
  input  logic        bank_data_valid,
  input  logic [95:0] bank_rdata,

  // PARTITION BROADCAST
  input  logic [7:0]  shadow_full,
  output logic [3:0]  coef_valid,
  output logic        coef_select,
  output logic [2:0]  coef_offset,
  output logic [95:0] coef_taps,
  output logic [3:0]  coef_commit          // one register per partition, all set on one edge
);

  // A shadow flag left high by an abandoned apply looks full before the new
  // load arrives, so the flags are trusted only once the last load has had
  // time to reach its partition (two cycles to the bank data register, one
  // to the broadcast, two to the partition's flag and one to all_full).
  localparam logic [2:0] SETTLE_CYCLES = 3'd5;

  // The commit reaches out_sample seven edges after it leaves (the
  // partition's input register, window register, two multiply stages, adder
  // and output register, and the top's output register), and a capture's
  // first word is the output two edges after it is accepted. The apply
  // therefore stays pending on the commit's edge and the three after it, so
  // that a capture accepted once it ends starts with the first output of
  // the new setting.
  localparam logic [2:0] LANDING_CYCLES = 3'd4;

  typedef enum logic [2:0] {
    IDLE,
    READ,
    WAIT_FULL,
    WAIT_REFERENCE,
    COUNT
  } state_t;

  state_t      state;
  logic [87:0] snapshot;                // channel c at bits 11c+10:11c
  logic [2:0]  read_channel;
  logic [2:0]  load_channel;
  logic [2:0]  settle;
  logic [7:0]  count;
  logic [2:0]  landing;                 // edges until the committed setting reaches out_sample
  logic        all_full;

  assign bank_read = state == READ;
  assign bank_address = snapshot[11 * read_channel +: 8];
  assign apply_pending = state != IDLE || landing != 3'd0;

  // SNAPSHOT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot <= {8{11'h400}};
    end else if (state == IDLE && apply_start) begin
      snapshot <= delay;
    end
  end

  // CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      read_channel <= 3'd0;
      settle <= 3'd0;
      count <= 8'd0;
      landing <= 3'd0;
      all_full <= 1'b0;
      coef_commit <= 4'd0;
    end else begin
      all_full <= &shadow_full;
      coef_commit <= 4'd0;
      if (landing != 3'd0) begin
        landing <= landing - 3'd1;
      end

      if (!axi_running) begin
        state <= IDLE;
      end else begin
        case (state)
          IDLE: begin
            if (apply_start) begin
              state <= READ;
              read_channel <= 3'd0;
            end
          end
          READ: begin
            read_channel <= read_channel + 3'd1;
            if (read_channel == 3'd7) begin
              state <= WAIT_FULL;
              settle <= SETTLE_CYCLES;
            end
          end
          WAIT_FULL: begin
            if (settle != 3'd0) begin
              settle <= settle - 3'd1;
            end else if (all_full) begin
              state <= WAIT_REFERENCE;
            end
          end
          // The pulse was sampled by the input register one edge ago, so
          // the commit leaves COMMIT_DELAY edges after that sampling edge.
          // A delay of 0 cannot be met and acts as 1.
          WAIT_REFERENCE: begin
            if (reference_pulse && !capture_busy) begin
              if (commit_delay <= 8'd1) begin
                state <= IDLE;
                coef_commit <= 4'hF;
                landing <= LANDING_CYCLES;
              end else begin
                state <= COUNT;
                count <= commit_delay - 8'd2;
              end
            end
          end
          COUNT: begin
            if (count == 8'd0) begin
              state <= IDLE;
              coef_commit <= 4'hF;
              landing <= LANDING_CYCLES;
            end else begin
              count <= count - 8'd1;
            end
          end
          default: state <= IDLE;
        endcase
      end
    end
  end

  // BROADCAST
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_channel <= 3'd0;
      coef_valid <= 4'd0;
      coef_select <= 1'b0;
      coef_offset <= 3'd0;
      coef_taps <= 96'd0;
    end else begin
      coef_valid <= 4'd0;
      if (state == IDLE && apply_start) begin
        load_channel <= 3'd0;
      end else if (bank_data_valid) begin
        load_channel <= load_channel + 3'd1;
        coef_valid[load_channel[2:1]] <= 1'b1;
        coef_select <= load_channel[0];
        coef_offset <= snapshot[11 * load_channel + 8 +: 3];
        coef_taps <= bank_rdata;
      end
    end
  end

  assign apply_done = coef_commit[0];

endmodule
