// Twenty three-flop scan chains, of which chain 7 skips its middle flop.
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

  assign s_axi_awready = 1'b0;
  assign s_axi_wready = 1'b0;
  assign s_axi_bresp = 2'b00;
  assign s_axi_bvalid = 1'b0;
  assign s_axi_arready = 1'b0;
  assign s_axi_rdata = 32'h0;
  assign s_axi_rresp = 2'b00;
  assign s_axi_rvalid = 1'b0;
  assign irq = 1'b0;
  assign out_sample = 96'h0;
  assign out_valid = 8'h0;
  assign tdo = 1'b0;

  genvar chain;
  generate
    for (chain = 0; chain < 20; chain = chain + 1) begin : g_chain
      reg [2:0] flops;
      always @(posedge tck)
        if (scan_en) begin
          flops[0] <= scan_in[chain];
          flops[1] <= (chain == 7) ? scan_in[chain] : flops[0];
          flops[2] <= flops[1];
        end
      assign scan_out[chain] = flops[2];
    end
  endgenerate

endmodule
