module dla_pair (clk,
    read_enable,
    write_enable);
 input clk;
 input [1:0] read_enable;
 input [1:0] write_enable;

 RM_IHPSG13_2P_256x16_c2_bm_bist \g_channel[0].u_channel.u_lane_buffer.u_macro  (.A_CLK(clk),
    .A_MEN(write_enable[0]),
    .B_CLK(clk),
    .B_MEN(read_enable[0]));
 RM_IHPSG13_2P_256x16_c2_bm_bist \g_channel[1].u_channel.u_lane_buffer.u_macro  (.A_CLK(clk),
    .A_MEN(write_enable[1]),
    .B_CLK(clk),
    .B_MEN(read_enable[1]));
endmodule
