// Single-port 256x48 SRAM with BIST port, behaving as the kit's model, with the bench's planted faults.
module RM_IHPSG13_1P_256x48_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [7:0]  A_ADDR,
  input  [47:0] A_DIN,
  input         A_DLY,
  output [47:0] A_DOUT,
  input  [47:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [47:0] A_BIST_DIN,
  input  [47:0] A_BIST_BM
);

  reg [47:0] memory [0:255];
  reg [47:0] data;

  // PORT SELECTION
  // BIST_EN hands the port, its clock included, to the BIST inputs.
  wire        clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire        enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire        write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire        read = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [7:0]  address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [47:0] wdata = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [47:0] bit_mask = A_BIST_EN ? A_BIST_BM : A_BM;

  // PLANTED FAULT
  // Port B faults name no port here and are ignored.
  logic [7:0]  cell_address;
  logic [47:0] cell_mask;
  logic [47:0] cell_value;
  logic [47:0] a_mask;
  logic [47:0] a_value;
  logic [47:0] b_mask;
  logic [47:0] b_value;
  logic [7:0]  aggressor_address;
  logic [7:0]  victim_address;
  logic [47:0] couple_a_mask;
  logic [47:0] couple_b_mask;
  int          run_cycle;

  sram_fault #(
    .DATA_BITS (48)
  ) u_fault (
    .clk               (clock),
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

  function automatic [47:0] as_read(input [47:0] word, input [7:0] word_address);
    reg [47:0] result;
    result = word;
    if (word_address == cell_address)
      result = (result & ~cell_mask) | (cell_value & cell_mask);
    return (result & ~a_mask) | (a_value & a_mask);
  endfunction

  wire [47:0] written = (memory[address] & ~bit_mask) | (wdata & bit_mask);
  wire        couples = address == aggressor_address && |(memory[address] & ~written & couple_a_mask);

  // A write with REN also set returns the written word.
  always @(posedge clock) begin
    if (enable && write) begin
      memory[address] <= written;
      if (couples) begin
        memory[victim_address] <= memory[victim_address] | couple_a_mask;
        $display("NOTE sram_fault: %m BIST cycle %0d, port A write of 0 to word %0d sets word %0d bit %0d, which held %b",
                 run_cycle, address, victim_address, $clog2(couple_a_mask),
                 |(memory[victim_address] & couple_a_mask));
      end
      if (read)
        data <= as_read(written, address);
    end else if (enable && read) begin
      data <= as_read(memory[address], address);
    end
  end

  // VICTIM READS
  // Every BIST read of a coupling fault's victim is noted, so that the log
  // shows which march element first sees the fault.
  int victim_reads;

  always @(posedge clock) begin
    if (!A_BIST_EN) begin
      victim_reads <= 0;
    end else if (|couple_a_mask && enable && read && !write && address == victim_address) begin
      victim_reads <= victim_reads + 1;
      $display("NOTE sram_fault: %m BIST cycle %0d, port A read %0d of word %0d, bit %0d reads %b", run_cycle,
               victim_reads + 1, address, $clog2(couple_a_mask), |(memory[address] & couple_a_mask));
    end
  end

  assign A_DOUT = data;

endmodule
