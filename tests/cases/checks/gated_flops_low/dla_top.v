module dla_top (clk,
    tck,
    test_mode,
    enable,
    d,
    q);
 input clk;
 input tck;
 input test_mode;
 input enable;
 input d;
 output [1:0] q;

 wire root_clk;
 wire core_clk;
 wire core_clk_buffered;
 wire [5:0] state;
 wire lockup_q;
 wire reset_b;

 sg13g2_tiehi reset_tie (.L_HI(reset_b));
 sg13g2_mux2_2 core_mux (.A0(clk),
    .A1(tck),
    .S(test_mode),
    .X(root_clk));
 sg13g2_slgcp_1 root_gate (.CLK(root_clk),
    .GATE(enable),
    .SCE(1'b0),
    .GCLK(core_clk));
 sg13g2_buf_4 clock_buffer (.A(core_clk),
    .X(core_clk_buffered));
 sg13g2_dfrbpq_1 gated_0 (.CLK(core_clk_buffered),
    .D(d),
    .RESET_B(reset_b),
    .Q(state[0]));
 sg13g2_dfrbpq_1 gated_1 (.CLK(core_clk_buffered),
    .D(state[0]),
    .RESET_B(reset_b),
    .Q(state[1]));
 sg13g2_dfrbpq_1 free_0 (.CLK(root_clk),
    .D(state[1]),
    .RESET_B(reset_b),
    .Q(state[2]));
 sg13g2_dfrbpq_1 free_1 (.CLK(root_clk),
    .D(state[2]),
    .RESET_B(reset_b),
    .Q(state[3]));
 sg13g2_dfrbpq_1 tap_0 (.CLK(tck),
    .D(state[3]),
    .RESET_B(reset_b),
    .Q(state[4]));
 sg13g2_dllrq_1 scan_lockup_0 (.D(state[4]),
    .GATE_N(root_clk),
    .RESET_B(reset_b),
    .Q(lockup_q));
 dla_pair u_pair0 (.clk(core_clk_buffered),
    .enable(enable),
    .d(lockup_q),
    .q(q[0]));
 dla_pair u_pair1 (.clk(core_clk),
    .enable(enable),
    .d(lockup_q),
    .q(q[1]));
endmodule
