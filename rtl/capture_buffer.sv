// Capture buffer: channels 0 to 3 in macro A, 4 to 7 in macro B, each macro with its own BIST engine.
module capture_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        answer_rst_n,    // the core reset from one register, for the flops read by the AXI side

  // REQUESTS, ONE PER CYCLE
  input  logic [7:0]  address,
  input  logic        write,           // both macros
  input  logic [95:0] wdata,
  input  logic [1:0]  sweep_read,      // macro B, macro A
  input  logic        sweep_last,
  input  logic        host_read,       // both macros

  // READ DATA
  output logic        sweep_valid,
  output logic        sweep_end,
  output logic [95:0] sweep_data,
  output logic        host_done,
  output logic [95:0] host_data,

  // MEMORY BIST
  input  logic        bist_run,
  output logic [1:0]  bist_done,       // macro B, macro A
  output logic [1:0]  bist_fail
);

  // PORT REGISTERS
  logic [1:0] memory_enable;
  logic       memory_write;
  logic [7:0] memory_address;
  logic [1:0] sweep_pending;
  logic       sweep_last_pending;
  logic       host_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_enable <= '0;
      memory_write <= 1'b0;
      memory_address <= '0;
      sweep_pending <= '0;
      sweep_last_pending <= 1'b0;
      host_pending <= 1'b0;
    end else begin
      memory_enable <= sweep_read | {2{write | host_read}};
      memory_write <= write;
      if (write || sweep_read != 2'b00 || host_read) begin
        memory_address <= address;
      end
      sweep_pending <= sweep_read;
      sweep_last_pending <= sweep_last;
      host_pending <= host_read;
    end
  end

  // READ PIPELINE
  // The macro reads on the edge after its port registers load, and its data
  // are registered one edge later.
  logic [1:0] sweep_output;
  logic       sweep_last_output;
  logic       host_output;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_output <= '0;
      sweep_last_output <= 1'b0;
      host_output <= 1'b0;
      sweep_valid <= 1'b0;
      sweep_end <= 1'b0;
      host_done <= 1'b0;
    end else begin
      sweep_output <= sweep_pending;
      sweep_last_output <= sweep_last_pending;
      host_output <= host_pending;
      sweep_valid <= sweep_output != 2'b00;
      sweep_end <= sweep_last_output;
      host_done <= host_output;
    end
  end

  // MACROS
  // Read data arrive late in the cycle, so they go straight into registers
  // beside the macro. Host reads keep their own registers, so that a
  // correlation leaves the last host read in place.
  for (genvar m = 0; m < 2; m++) begin : g_macro
    logic        bist_enable;
    logic        bist_memory_enable;
    logic        bist_write;
    logic        bist_read;
    logic [7:0]  bist_address;
    logic [47:0] bist_wdata;
    logic [47:0] rdata;
    logic [47:0] sweep_word;
    logic [47:0] host_word;

    sram_1p_256x48 u_sram (
      .clk             (clk),
      .enable          (memory_enable[m]),
      .write           (memory_write),
      .read            (sweep_pending[m] | host_pending),
      .address         (memory_address),
      .wdata           (wdata[48 * m +: 48]),
      .rdata           (rdata),
      .bist_enable     (bist_enable),
      .bist_mem_enable (bist_memory_enable),
      .bist_write      (bist_write),
      .bist_read       (bist_read),
      .bist_address    (bist_address),
      .bist_wdata      (bist_wdata)
    );

    /* verilator lint_off PINCONNECTEMPTY */
    mbist_engine #(
      .DATA_BITS (48),
      .PORTS     (1)
    ) u_mbist (
      .clk         (clk),
      .rst_n       (rst_n),
      .run         (bist_run),
      .done        (bist_done[m]),
      .fail        (bist_fail[m]),
      .bist_enable (bist_enable),
      .a_enable    (bist_memory_enable),
      .a_write     (bist_write),
      .a_read      (bist_read),
      .a_address   (bist_address),
      .a_wdata     (bist_wdata),
      .a_rdata     (rdata),
      .b_enable    (),
      .b_write     (),
      .b_read      (),
      .b_address   (),
      .b_wdata     (),
      .b_rdata     (48'd0)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sweep_word <= '0;
      end else if (sweep_output[m]) begin
        sweep_word <= rdata;
      end
    end

    // Carried by the answer to a CAPTURE_DATA read, so reset on the
    // answer's edge.
    always_ff @(posedge clk) begin
      if (!answer_rst_n) begin
        host_word <= '0;
      end else if (host_output) begin
        host_word <= rdata;
      end
    end

    assign sweep_data[48 * m +: 48] = sweep_word;
    assign host_data[48 * m +: 48] = host_word;
  end

endmodule
