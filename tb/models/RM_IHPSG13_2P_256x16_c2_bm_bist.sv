// Two-port 256x16 SRAM with BIST port, behaving as the kit's model, with the bench's planted faults.
module RM_IHPSG13_2P_256x16_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [7:0]  A_ADDR,
  input  [15:0] A_DIN,
  input         A_DLY,
  output [15:0] A_DOUT,
  input  [15:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [15:0] A_BIST_DIN,
  input  [15:0] A_BIST_BM,
  input         B_CLK,
  input         B_MEN,
  input         B_WEN,
  input         B_REN,
  input  [7:0]  B_ADDR,
  input  [15:0] B_DIN,
  input         B_DLY,
  output [15:0] B_DOUT,
  input  [15:0] B_BM,
  input         B_BIST_CLK,
  input         B_BIST_EN,
  input         B_BIST_MEN,
  input         B_BIST_WEN,
  input         B_BIST_REN,
  input  [7:0]  B_BIST_ADDR,
  input  [15:0] B_BIST_DIN,
  input  [15:0] B_BIST_BM
);

  reg [15:0] memory [0:255];
  reg [15:0] a_data;
  reg [15:0] b_data;

  // PORT SELECTION
  // BIST_EN hands each port, its clock included, to the BIST inputs.
  wire        a_clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire        a_enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire        a_write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire        a_read = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [7:0]  a_address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [15:0] a_wdata = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [15:0] a_bit_mask = A_BIST_EN ? A_BIST_BM : A_BM;

  wire        b_clock = B_BIST_EN ? B_BIST_CLK : B_CLK;
  wire        b_enable = B_BIST_EN ? B_BIST_MEN : B_MEN;
  wire        b_write = B_BIST_EN ? B_BIST_WEN : B_WEN;
  wire        b_read = B_BIST_EN ? B_BIST_REN : B_REN;
  wire [7:0]  b_address = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  wire [15:0] b_wdata = B_BIST_EN ? B_BIST_DIN : B_DIN;
  wire [15:0] b_bit_mask = B_BIST_EN ? B_BIST_BM : B_BM;

  // PLANTED FAULT
  logic [7:0]  cell_address;
  logic [15:0] cell_mask;
  logic [15:0] cell_value;
  logic [15:0] a_mask;
  logic [15:0] a_value;
  logic [15:0] b_mask;
  logic [15:0] b_value;
  logic [7:0]  aggressor_address;
  logic [7:0]  victim_address;
  logic [15:0] couple_a_mask;
  logic [15:0] couple_b_mask;
  int          run_cycle;

  sram_fault #(
    .DATA_BITS (16)
  ) u_fault (
    .clk               (a_clock),
    .bist_enable       (A_BIST_EN),
    .cell_address      (cell_address),
    .cell_mask         (cell_mask),
    .cell_value        (cell_value),
    .a_mask            (a_mask),
    .a_value           (a_value),
    .b_mask            (b_mask),
    .b_value           (b_value),
    .aggressor_address (aggressor_address),
    .victim_address    (victim_address),
    .couple_a_mask     (couple_a_mask),
    .couple_b_mask     (couple_b_mask),
    .run_cycle         (run_cycle)
  );

  function automatic [15:0] as_read(input [15:0] data, input [7:0] address, input [15:0] port_mask,
                                    input [15:0] port_value);
    reg [15:0] result;
    result = data;
    if (address == cell_address)
      result = (result & ~cell_mask) | (cell_value & cell_mask);
    return (result & ~port_mask) | (port_value & port_mask);
  endfunction

  wire [15:0] a_written = (memory[a_address] & ~a_bit_mask) | (a_wdata & a_bit_mask);
  wire [15:0] b_written = (memory[b_address] & ~b_bit_mask) | (b_wdata & b_bit_mask);
  wire        a_couples = a_address == aggressor_address && |(memory[a_address] & ~a_written & couple_a_mask);
  wire        b_couples = b_address == aggressor_address && |(memory[b_address] & ~b_written & couple_b_mask);

  // A write with REN also set returns the written word.
  always @(posedge a_clock) begin
    if (a_enable && a_write) begin
      memory[a_address] <= a_written;
      if (a_couples) begin
        memory[victim_address] <= memory[victim_address] | couple_a_mask;
        $display("NOTE sram_fault: %m BIST cycle %0d, port A write of 0 to word %0d sets word %0d bit %0d, which held %b",
                 run_cycle, a_address, victim_address, $clog2(couple_a_mask),
                 |(memory[victim_address] & couple_a_mask));
      end
      if (a_read)
        a_data <= as_read(a_written, a_address, a_mask, a_value);
    end else if (a_enable && a_read) begin
      a_data <= as_read(memory[a_address], a_address, a_mask, a_value);
    end
  end

  always @(posedge b_clock) begin
    if (b_enable && b_write) begin
      memory[b_address] <= b_written;
      if (b_couples) begin
        memory[victim_address] <= memory[victim_address] | couple_b_mask;
        $display("NOTE sram_fault: %m BIST cycle %0d, port B write of 0 to word %0d sets word %0d bit %0d, which held %b",
                 run_cycle, b_address, victim_address, $clog2(couple_b_mask),
                 |(memory[victim_address] & couple_b_mask));
      end
      if (b_read)
        b_data <= as_read(b_written, b_address, b_mask, b_value);
    end else if (b_enable && b_read) begin
      b_data <= as_read(memory[b_address], b_address, b_mask, b_value);
    end
  end

  // VICTIM READS
  // Every BIST read of a coupling fault's victim is noted, so that the log
  // shows which march element first sees the fault.
  wire [15:0] victim_bit = couple_a_mask | couple_b_mask;
  int         a_victim_reads;
  int         b_victim_reads;

  always @(posedge a_clock) begin
    if (!A_BIST_EN) begin
      a_victim_reads <= 0;
    end else if (|victim_bit && a_enable && a_read && !a_write && a_address == victim_address) begin
      a_victim_reads <= a_victim_reads + 1;
      $display("NOTE sram_fault: %m BIST cycle %0d, port A read %0d of word %0d, bit %0d reads %b", run_cycle,
               a_victim_reads + 1, a_address, $clog2(victim_bit), |(memory[a_address] & victim_bit));
    end
  end

  always @(posedge b_clock) begin
    if (!B_BIST_EN) begin
      b_victim_reads <= 0;
    end else if (|victim_bit && b_enable && b_read && !b_write && b_address == victim_address) begin
      b_victim_reads <= b_victim_reads + 1;
      $display("NOTE sram_fault: %m BIST cycle %0d, port B read %0d of word %0d, bit %0d reads %b", run_cycle,
               b_victim_reads + 1, b_address, $clog2(victim_bit), |(memory[b_address] & victim_bit));
    end
  end

  assign A_DOUT = a_data;
  assign B_DOUT = b_data;

endmodule
