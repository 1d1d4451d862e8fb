module dla_pair (clk,
    rst_n,
    enable,
    d,
    q);
 input clk;
 input rst_n;
 input enable;
 input d;
 output q;

 wire channel_clk;

 sg13g2_slgcp_1 channel_gate (.CLK(clk),
    .GATE(enable),
    .SCE(1'b0),
    .GCLK(channel_clk));
 sg13g2_dfrbpq_1 sample (.CLK(channel_clk),
    .D(d),
    .RESET_B(rst_n),
    .Q(q));
endmodule
