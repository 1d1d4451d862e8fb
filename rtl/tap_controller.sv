// IEEE 1149.1 test access port with the memory BIST data registers.
module tap_controller (
  input  logic       tck,
  input  logic       trst_n,
  input  logic       tms,
  input  logic       tdi,
  output logic       tdo,            // changes on the falling edge of tck
  output logic       run_request,    // MBIST_CTRL bit, tck domain level
  input  logic       core_done,      // core domain; synchronize with sync_cell here (the only synchronized status bit besides refused)
  input  logic       core_refused,   // core domain level; synchronize with sync_cell here
  input  logic [7:0] fail_flags,     // core domain, stable while done is 1; read only when the synchronized done is 1
  input  logic [3:0] revision        // from the metal-programmable revision cells
);

  localparam logic [3:0] IDCODE = 4'b0001;
  localparam logic [3:0] MBIST_CTRL = 4'b1000;
  localparam logic [3:0] MBIST_STAT = 4'b1001;
  localparam logic [27:0] IDCODE_VALUE = 28'hDA1_0001;
  localparam logic [3:0] IR_CAPTURE = 4'b0101;

  typedef enum logic [3:0] {
    EXIT2_DR         = 4'h0,
    EXIT1_DR         = 4'h1,
    SHIFT_DR         = 4'h2,
    PAUSE_DR         = 4'h3,
    SELECT_IR_SCAN   = 4'h4,
    UPDATE_DR        = 4'h5,
    CAPTURE_DR       = 4'h6,
    SELECT_DR_SCAN   = 4'h7,
    EXIT2_IR         = 4'h8,
    EXIT1_IR         = 4'h9,
    SHIFT_IR         = 4'hA,
    PAUSE_IR         = 4'hB,
    RUN_TEST_IDLE    = 4'hC,
    UPDATE_IR        = 4'hD,
    CAPTURE_IR       = 4'hE,
    TEST_LOGIC_RESET = 4'hF
  } tap_state_t;

  // STATE MACHINE
  tap_state_t state;
  tap_state_t next_state;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   next_state = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      default:          next_state = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // INSTRUCTION REGISTER
  logic [3:0] ir_shift;
  logic [3:0] instruction;

  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
    end
  end

  // STATUS SYNCHRONIZERS
  logic done;
  logic refused;

  sync_cell u_done_sync (
    .clk      (tck),
    .rst_n    (trst_n),
    .data_in  (core_done),
    .data_out (done)
  );

  sync_cell u_refused_sync (
    .clk      (tck),
    .rst_n    (trst_n),
    .data_in  (core_refused),
    .data_out (refused)
  );

  // DATA REGISTERS
  // One shift register serves every data register. Its serial input sits at
  // the top bit of the selected register, and tdo is always bit 0.
  logic [31:0] dr_shift;
  logic [9:0]  status;

  // Fail flags cross without a synchronizer, because they are held while the synchronized done is 1.
  assign status = {done ? fail_flags : 8'd0, refused, done};

  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      case (instruction)
        IDCODE:     dr_shift <= {revision, IDCODE_VALUE};
        MBIST_CTRL: dr_shift <= {31'd0, run_request};
        MBIST_STAT: dr_shift <= {22'd0, status};
        default:    dr_shift <= 32'd0;
      endcase
    end else if (state == SHIFT_DR) begin
      dr_shift <= {1'b0, dr_shift[31:1]};
      case (instruction)
        IDCODE:     dr_shift[31] <= tdi;
        MBIST_STAT: dr_shift[9] <= tdi;
        default:    dr_shift[0] <= tdi;
      endcase
    end
  end

  // RUN REQUEST
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      run_request <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      run_request <= 1'b0;
    end else if (state == UPDATE_DR && instruction == MBIST_CTRL) begin
      run_request <= dr_shift[0];
    end
  end

  // TEST DATA OUT
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
