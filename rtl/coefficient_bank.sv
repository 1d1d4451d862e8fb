// Coefficient bank of 256 phases of eight taps in two macros, read by the sequencer and the AXI side.
module coefficient_bank (
  input  logic        clk,
  input  logic        rst_n,

  // SEQUENCER PORT (first priority)
  input  logic        sequencer_read,
  input  logic [7:0]  sequencer_address,
  output logic        sequencer_data_valid,

  // AXI ACCESS PORT
  input  logic        access_write,
  input  logic        access_read,
  input  logic [7:0]  access_address,
  input  logic [95:0] access_wdata,
  output logic        access_taken,
  output logic        access_done,

  output logic [95:0] rdata,               // tap k at 12k+11:12k

  // MEMORY BIST
  input  logic        bist_run,
  output logic [1:0]  bist_done,
  output logic [1:0]  bist_fail
);

  // PORT SELECT
  logic       enable;
  logic       write;
  logic       read;
  logic [7:0] address;

  assign access_taken = (access_write || access_read) && !sequencer_read;
  assign enable = sequencer_read || access_write || access_read;
  assign write = access_write && !sequencer_read;
  assign read = sequencer_read || access_read;
  assign address = sequencer_read ? sequencer_address : access_address;

  // MACROS AND THEIR ENGINES
  // Macro 0 holds taps 0 to 3 and macro 1 taps 4 to 7 of the same phase.
  logic [95:0] macro_rdata;

  for (genvar m = 0; m < 2; m++) begin : g_macro
    logic        bist_enable;
    logic        bist_mem_enable;
    logic        bist_write;
    logic        bist_read;
    logic [7:0]  bist_address;
    logic [47:0] bist_wdata;

    sram_1p_256x48 u_sram (
      .clk             (clk),
      .enable          (enable),
      .write           (write),
      .read            (read),
      .address         (address),
      .wdata           (access_wdata[48 * m +: 48]),
      .rdata           (macro_rdata[48 * m +: 48]),
      .bist_enable     (bist_enable),
      .bist_mem_enable (bist_mem_enable),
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
      .a_enable    (bist_mem_enable),
      .a_write     (bist_write),
      .a_read      (bist_read),
      .a_address   (bist_address),
      .a_wdata     (bist_wdata),
      .a_rdata     (macro_rdata[48 * m +: 48]),
      .b_enable    (),
      .b_write     (),
      .b_read      (),
      .b_address   (),
      .b_wdata     (),
      .b_rdata     (48'd0)
    );
    /* verilator lint_on PINCONNECTEMPTY */
  end

  // READ DATA REGISTER
  // The macro output arrives late in the cycle, so it is registered beside
  // the macro before the sequencer or the AXI side uses it.
  logic sequencer_issued;
  logic access_issued;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sequencer_issued <= 1'b0;
      access_issued <= 1'b0;
      sequencer_data_valid <= 1'b0;
      access_done <= 1'b0;
    end else begin
      sequencer_issued <= sequencer_read;
      access_issued <= access_read && access_taken;
      sequencer_data_valid <= sequencer_issued;
      access_done <= access_issued;
    end
  end

  always_ff @(posedge clk) begin
    if (sequencer_issued || access_issued) begin
      rdata <= macro_rdata;
    end
  end

endmodule
