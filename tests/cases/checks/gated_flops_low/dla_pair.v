module dla_pair (clk,
    enable,
    d,
    q);
 input clk;
 input enable;
 input d;
 output q;

 wire channel_clk;
 wire channel_clk_n;
 wire channel_clk_p;
 wire [1:0] state;
 wire reset_b;

 sg13g2_tiehi reset_tie (.L_HI(reset_b));
 sg13g2_slgcp_1 channel_gate (.CLK(clk),
    .GATE(enable),
    .SCE(1'b0),
    .GCLK(channel_clk));
 sg13g2_inv_2 clock_inverter (.A(channel_clk),
    .Y(channel_clk_n));
 sg13g2_inv_2 clock_restore (.A(channel_clk_n),
    .Y(channel_clk_p));
 sg13g2_dfrbpq_1 gated_0 (.CLK(channel_clk_p),
    .D(d),
    .RESET_B(reset_b),
    .Q(state[0]));
 sg13g2_dfrbpq_1 on_pin_0 (.CLK(clk),
    .D(state[0]),
    .RESET_B(reset_b),
    .Q(state[1]));
 sg13g2_nand2_1 logic_clock (.A(clk),
    .B(enable),
    .Y(logic_clk));
 sg13g2_dfrbpq_1 behind_logic_0 (.CLK(logic_clk),
    .D(state[1]),
    .RESET_B(reset_b),
    .Q(q));
endmodule
