module dla_top (clk,
    read_enable,
    write_enable,
    bank_enable);
 input clk;
 input [7:0] read_enable;
 input [7:0] write_enable;
 input [3:0] bank_enable;

 RM_IHPSG13_1P_256x48_c2_bm_bist \u_calibration.u_buffer.g_macro[0].u_sram.u_macro  (.A_CLK(clk),
    .A_MEN(bank_enable[0]));
 RM_IHPSG13_1P_256x48_c2_bm_bist \u_calibration.u_buffer.g_macro[1].u_sram.u_macro  (.A_CLK(clk),
    .A_MEN(bank_enable[1]));
 RM_IHPSG13_1P_256x48_c2_bm_bist \u_coefficient_bank.g_macro[0].u_sram.u_macro  (.A_CLK(clk),
    .A_MEN(bank_enable[2]));
 RM_IHPSG13_1P_256x48_c2_bm_bist \u_coefficient_bank.g_macro[1].u_sram.u_macro  (.A_CLK(clk),
    .A_MEN(bank_enable[3]));
 dla_pair u_pair0 (.clk(clk),
    .read_enable(read_enable[1:0]),
    .write_enable(write_enable[1:0]));
 dla_pair u_pair1 (.clk(clk),
    .read_enable(read_enable[3:2]),
    .write_enable(write_enable[3:2]));
 dla_pair u_pair2 (.clk(clk),
    .read_enable(read_enable[5:4]),
    .write_enable(write_enable[5:4]));
 dla_pair u_pair3 (.clk(clk),
    .read_enable(read_enable[7:6]),
    .write_enable(write_enable[7:6]));
endmodule
