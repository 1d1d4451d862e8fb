// Answers AXI reads with the ID, but drives irq from a flop that no reset reaches.
`timescale 1ns/1ps
module dla_top (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [95:0] link_sample,
  input  wire [7:0]  link_valid,
  input  wire [7:0]  link_frame,
  input  wire        ref_pulse,
  input  wire        axi_clk,
  input  wire        axi_aresetn,
  input  wire [11:0] s_axi_awaddr,
  input  wire        s_axi_awvalid,
  output wire        s_axi_awready,
  input  wire [31:0] s_axi_wdata,
  input  wire [3:0]  s_axi_wstrb,
  input  wire        s_axi_wvalid,
  output wire        s_axi_wready,
  output wire [1:0]  s_axi_bresp,
  output wire        s_axi_bvalid,
  input  wire        s_axi_bready,
  input  wire [11:0] s_axi_araddr,
  input  wire        s_axi_arvalid,
  output wire        s_axi_arready,
  output wire [31:0] s_axi_rdata,
  output wire [1:0]  s_axi_rresp,
  output wire        s_axi_rvalid,
  input  wire        s_axi_rready,
  output wire        irq,
  output wire [95:0] out_sample,
  output wire [7:0]  out_valid,
  input  wire        tck,
  input  wire        tms,
  input  wire        tdi,
  input  wire        trst_n,
  output wire        tdo,
  input  wire        test_mode,
  input  wire        scan_en,
  input  wire [19:0] scan_in,
  output wire [19:0] scan_out
);


  reg read_valid;
  reg held_irq;

  always @(posedge axi_clk or negedge axi_aresetn)
    if (!axi_aresetn)
      read_valid <= 1'b0;
    else if (s_axi_arvalid && !read_valid)
      read_valid <= 1'b1;
    else if (s_axi_rready)
      read_valid <= 1'b0;

  always @(posedge axi_clk)
    held_irq <= held_irq;

  assign s_axi_awready = 1'b0;
  assign s_axi_wready = 1'b0;
  assign s_axi_bresp = 2'b00;
  assign s_axi_bvalid = 1'b0;
  assign s_axi_arready = axi_aresetn && !read_valid;
  assign s_axi_rdata = 32'h444C_4102;
  assign s_axi_rresp = 2'b00;
  assign s_axi_rvalid = read_valid;
  assign irq = held_irq;
  assign out_sample = 96'h0;
  assign out_valid = 8'h0;
  assign tdo = 1'b0;
  assign scan_out = 20'h0;

endmodule
