// March C- test of one SRAM macro through its BIST port.
module mbist_engine #(
  parameter int DATA_BITS = 48,
  parameter int PORTS = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 run,          // level: rise starts a run, fall ends it
  output logic                 done,         // level, high from the end of the run until run falls
  output logic                 fail,         // level, settled before done rises, cleared at the next start
  output logic                 bist_enable,  // to the macro's *_BIST_EN
  output logic                 a_enable,     // *_BIST_MEN, *_BIST_WEN, *_BIST_REN, address, data of port A
  output logic                 a_write,
  output logic                 a_read,
  output logic [7:0]           a_address,
  output logic [DATA_BITS-1:0] a_wdata,
  input  logic [DATA_BITS-1:0] a_rdata,      // the macro's A_DOUT
  output logic                 b_enable,     // port B, used only when PORTS = 2 (held low otherwise)
  output logic                 b_write,
  output logic                 b_read,
  output logic [7:0]           b_address,
  output logic [DATA_BITS-1:0] b_wdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [DATA_BITS-1:0] b_rdata
  /* verilator lint_on UNUSEDSIGNAL */
);

  // A two-port macro gets the whole march twice, first through port A and
  // then through port B, so that each port writes and each read port is
  // compared against data it wrote itself.

  localparam int GROUP_BITS = 8;
  localparam int GROUPS = (DATA_BITS + GROUP_BITS - 1) / GROUP_BITS;
  localparam int PADDED_BITS = GROUPS * GROUP_BITS;

  typedef enum logic [2:0] {
    IDLE,
    ENTER,
    SETTLE,
    MARCH,
    DRAIN,
    FINISHED,
    LEAVE
  } state_t;

  state_t     state;
  state_t     next_state;
  logic [2:0] element;          // march element 0 to 5
  logic       second;           // second operation of the element at this address
  logic [7:0] address;
  logic       port_b;           // pass through port B
  logic       write_value;

  // OPERATION DECODE
  logic issue;
  logic op_read;
  logic op_write;
  logic op_value;               // data written, or data expected
  logic descending;
  logic element_end;
  logic address_end;
  logic last_pass;
  logic march_end;

  always_comb begin
    issue = run && (state == SETTLE || state == MARCH);
    op_read = element != 3'd0 && !second;
    op_write = element == 3'd0 || second;
    if (second) begin
      op_value = element == 3'd1 || element == 3'd3;
    end else begin
      op_value = element == 3'd2 || element == 3'd4;
    end
    descending = element == 3'd3 || element == 3'd4;
    element_end = second || element == 3'd0 || element == 3'd5;
    if (descending) begin
      address_end = address == 8'd0;
    end else begin
      address_end = address == 8'd255;
    end
    last_pass = PORTS == 1 || port_b;
    march_end = element == 3'd5 && address_end && last_pass;
  end

  // RUN SEQUENCE
  logic [4:0] last_pipe;        // [k]: the final operation issued k cycles ago

  always_comb begin
    next_state = state;
    case (state)
      IDLE:     if (run) next_state = ENTER;
      ENTER:    next_state = run ? SETTLE : IDLE;
      SETTLE:   next_state = run ? MARCH : LEAVE;
      MARCH:    if (!run) next_state = LEAVE;
                else if (march_end) next_state = DRAIN;
      DRAIN:    if (!run) next_state = LEAVE;
                else if (last_pipe[4]) next_state = FINISHED;
      FINISHED: if (!run) next_state = LEAVE;
      LEAVE:    next_state = IDLE;
      default:  next_state = IDLE;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      bist_enable <= 1'b0;
      done <= 1'b0;
    end else begin
      state <= next_state;
      bist_enable <= next_state != IDLE && next_state != ENTER;
      done <= next_state == FINISHED;
    end
  end

  // ADDRESS AND ELEMENT SEQUENCER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      element <= 3'd0;
      second <= 1'b0;
      address <= 8'd0;
    end else if (state == ENTER) begin
      element <= 3'd0;
      second <= 1'b0;
      address <= 8'd0;
    end else if (issue) begin
      if (!element_end) begin
        second <= 1'b1;
      end else begin
        second <= 1'b0;
        if (!address_end) begin
          address <= descending ? address - 8'd1 : address + 8'd1;
        end else begin
          element <= element == 3'd5 ? 3'd0 : element + 3'd1;
          address <= {8{element == 3'd2 || element == 3'd3}};
        end
      end
    end
  end

  // MACRO PORT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_enable <= 1'b0;
      a_write <= 1'b0;
      a_read <= 1'b0;
      a_address <= 8'd0;
      write_value <= 1'b0;
    end else begin
      a_enable <= issue && !port_b;
      a_write <= issue && !port_b && op_write;
      a_read <= issue && !port_b && op_read;
      if (issue) begin
        a_address <= address;
        write_value <= op_value;
      end
    end
  end

  assign a_wdata = {DATA_BITS{write_value}};

  // COMPARE PIPELINE
  // Read data leave the macro late in the cycle, so they are registered here
  // before anything else sees them. Stages after the port registers: macro
  // read, data register, mismatch per byte, fail flag.
  logic [2:0]              check_pipe;     // [k]: a read issued k + 1 cycles ago
  logic [1:0]              expect_pipe;
  logic [DATA_BITS-1:0]    compare_data;
  logic [PADDED_BITS-1:0]  difference;
  logic [GROUPS-1:0]       mismatch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_pipe <= 3'd0;
      expect_pipe <= 2'd0;
      last_pipe <= 5'd0;
    end else begin
      check_pipe <= {check_pipe[1:0], a_read || b_read};
      expect_pipe <= {expect_pipe[0], write_value};
      last_pipe <= {last_pipe[3:0], issue && march_end};
    end
  end

  assign difference = PADDED_BITS'(compare_data ^ {DATA_BITS{expect_pipe[1]}});

  always_ff @(posedge clk) begin
    for (int group = 0; group < GROUPS; group++) begin
      mismatch[group] <= |difference[group * GROUP_BITS +: GROUP_BITS];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (state == ENTER) begin
      fail <= 1'b0;
    end else if ((state == MARCH || state == DRAIN) && check_pipe[2] && |mismatch) begin
      fail <= 1'b1;
    end
  end

  // PORT B AND READ DATA REGISTERS
  if (PORTS == 2) begin : g_port_b
    logic [1:0]           port_pipe;
    logic [DATA_BITS-1:0] rdata_a_q;
    logic [DATA_BITS-1:0] rdata_b_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        port_b <= 1'b0;
      end else if (state == ENTER) begin
        port_b <= 1'b0;
      end else if (issue && element == 3'd5 && address_end) begin
        port_b <= 1'b1;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        b_enable <= 1'b0;
        b_write <= 1'b0;
        b_read <= 1'b0;
      end else begin
        b_enable <= issue && port_b;
        b_write <= issue && port_b && op_write;
        b_read <= issue && port_b && op_read;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        port_pipe <= 2'd0;
      end else begin
        port_pipe <= {port_pipe[0], b_enable};
      end
    end

    always_ff @(posedge clk) begin
      if (check_pipe[0] && !port_pipe[0]) begin
        rdata_a_q <= a_rdata;
      end
      if (check_pipe[0] && port_pipe[0]) begin
        rdata_b_q <= b_rdata;
      end
    end

    assign b_address = a_address;
    assign b_wdata = a_wdata;
    assign compare_data = port_pipe[1] ? rdata_b_q : rdata_a_q;
  end else begin : g_port_a_only
    logic [DATA_BITS-1:0] rdata_a_q;

    always_ff @(posedge clk) begin
      if (check_pipe[0]) begin
        rdata_a_q <= a_rdata;
      end
    end

    assign port_b = 1'b0;
    assign b_enable = 1'b0;
    assign b_write = 1'b0;
    assign b_read = 1'b0;
    assign b_address = 8'd0;
    assign b_wdata = '0;
    assign compare_data = rdata_a_q;
  end

endmodule
