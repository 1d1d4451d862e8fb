module dla_top (clk,
    enable,
    d,
    q);
 input clk;
 input enable;
 input d;
 output q;

 wire core_clk;
 wire reset_b;
 wire [68:0] state;

 sg13g2_tiehi reset_tie (.L_HI(reset_b));
 sg13g2_slgcp_1 core_gate (.CLK(clk),
    .GATE(enable),
    .SCE(1'b0),
    .GCLK(core_clk));
 sg13g2_dfrbpq_1 gated_0 (.CLK(core_clk),
    .D(d),
    .RESET_B(reset_b),
    .Q(state[0]));
 sg13g2_dfrbpq_1 gated_1 (.CLK(core_clk),
    .D(state[0]),
    .RESET_B(reset_b),
    .Q(state[1]));
 sg13g2_dfrbpq_1 gated_2 (.CLK(core_clk),
    .D(state[1]),
    .RESET_B(reset_b),
    .Q(state[2]));
 sg13g2_dfrbpq_1 gated_3 (.CLK(core_clk),
    .D(state[2]),
    .RESET_B(reset_b),
    .Q(state[3]));
 sg13g2_dfrbpq_1 gated_4 (.CLK(core_clk),
    .D(state[3]),
    .RESET_B(reset_b),
    .Q(state[4]));
 sg13g2_dfrbpq_1 gated_5 (.CLK(core_clk),
    .D(state[4]),
    .RESET_B(reset_b),
    .Q(state[5]));
 sg13g2_dfrbpq_1 gated_6 (.CLK(core_clk),
    .D(state[5]),
    .RESET_B(reset_b),
    .Q(state[6]));
 sg13g2_dfrbpq_1 gated_7 (.CLK(core_clk),
    .D(state[6]),
    .RESET_B(reset_b),
    .Q(state[7]));
 sg13g2_dfrbpq_1 gated_8 (.CLK(core_clk),
    .D(state[7]),
    .RESET_B(reset_b),
    .Q(state[8]));
 sg13g2_dfrbpq_1 gated_9 (.CLK(core_clk),
    .D(state[8]),
    .RESET_B(reset_b),
    .Q(state[9]));
 sg13g2_dfrbpq_1 gated_10 (.CLK(core_clk),
    .D(state[9]),
    .RESET_B(reset_b),
    .Q(state[10]));
 sg13g2_dfrbpq_1 gated_11 (.CLK(core_clk),
    .D(state[10]),
    .RESET_B(reset_b),
    .Q(state[11]));
 sg13g2_dfrbpq_1 gated_12 (.CLK(core_clk),
    .D(state[11]),
    .RESET_B(reset_b),
    .Q(state[12]));
 sg13g2_dfrbpq_1 gated_13 (.CLK(core_clk),
    .D(state[12]),
    .RESET_B(reset_b),
    .Q(state[13]));
 sg13g2_dfrbpq_1 gated_14 (.CLK(core_clk),
    .D(state[13]),
    .RESET_B(reset_b),
    .Q(state[14]));
 sg13g2_dfrbpq_1 gated_15 (.CLK(core_clk),
    .D(state[14]),
    .RESET_B(reset_b),
    .Q(state[15]));
 sg13g2_dfrbpq_1 gated_16 (.CLK(core_clk),
    .D(state[15]),
    .RESET_B(reset_b),
    .Q(state[16]));
 sg13g2_dfrbpq_1 gated_17 (.CLK(core_clk),
    .D(state[16]),
    .RESET_B(reset_b),
    .Q(state[17]));
 sg13g2_dfrbpq_1 gated_18 (.CLK(core_clk),
    .D(state[17]),
    .RESET_B(reset_b),
    .Q(state[18]));
 sg13g2_dfrbpq_1 gated_19 (.CLK(core_clk),
    .D(state[18]),
    .RESET_B(reset_b),
    .Q(state[19]));
 sg13g2_dfrbpq_1 gated_20 (.CLK(core_clk),
    .D(state[19]),
    .RESET_B(reset_b),
    .Q(state[20]));
 sg13g2_dfrbpq_1 gated_21 (.CLK(core_clk),
    .D(state[20]),
    .RESET_B(reset_b),
    .Q(state[21]));
 sg13g2_dfrbpq_1 gated_22 (.CLK(core_clk),
    .D(state[21]),
    .RESET_B(reset_b),
    .Q(state[22]));
 sg13g2_dfrbpq_1 gated_23 (.CLK(core_clk),
    .D(state[22]),
    .RESET_B(reset_b),
    .Q(state[23]));
 sg13g2_dfrbpq_1 gated_24 (.CLK(core_clk),
    .D(state[23]),
    .RESET_B(reset_b),
    .Q(state[24]));
 sg13g2_dfrbpq_1 gated_25 (.CLK(core_clk),
    .D(state[24]),
    .RESET_B(reset_b),
    .Q(state[25]));
 sg13g2_dfrbpq_1 gated_26 (.CLK(core_clk),
    .D(state[25]),
    .RESET_B(reset_b),
    .Q(state[26]));
 sg13g2_dfrbpq_1 gated_27 (.CLK(core_clk),
    .D(state[26]),
    .RESET_B(reset_b),
    .Q(state[27]));
 sg13g2_dfrbpq_1 gated_28 (.CLK(core_clk),
    .D(state[27]),
    .RESET_B(reset_b),
    .Q(state[28]));
 sg13g2_dfrbpq_1 gated_29 (.CLK(core_clk),
    .D(state[28]),
    .RESET_B(reset_b),
    .Q(state[29]));
 sg13g2_dfrbpq_1 gated_30 (.CLK(core_clk),
    .D(state[29]),
    .RESET_B(reset_b),
    .Q(state[30]));
 sg13g2_dfrbpq_1 gated_31 (.CLK(core_clk),
    .D(state[30]),
    .RESET_B(reset_b),
    .Q(state[31]));
 sg13g2_dfrbpq_1 gated_32 (.CLK(core_clk),
    .D(state[31]),
    .RESET_B(reset_b),
    .Q(state[32]));
 sg13g2_dfrbpq_1 gated_33 (.CLK(core_clk),
    .D(state[32]),
    .RESET_B(reset_b),
    .Q(state[33]));
 sg13g2_dfrbpq_1 gated_34 (.CLK(core_clk),
    .D(state[33]),
    .RESET_B(reset_b),
    .Q(state[34]));
 sg13g2_dfrbpq_1 gated_35 (.CLK(core_clk),
    .D(state[34]),
    .RESET_B(reset_b),
    .Q(state[35]));
 sg13g2_dfrbpq_1 gated_36 (.CLK(core_clk),
    .D(state[35]),
    .RESET_B(reset_b),
    .Q(state[36]));
 sg13g2_dfrbpq_1 gated_37 (.CLK(core_clk),
    .D(state[36]),
    .RESET_B(reset_b),
    .Q(state[37]));
 sg13g2_dfrbpq_1 gated_38 (.CLK(core_clk),
    .D(state[37]),
    .RESET_B(reset_b),
    .Q(state[38]));
 sg13g2_dfrbpq_1 gated_39 (.CLK(core_clk),
    .D(state[38]),
    .RESET_B(reset_b),
    .Q(state[39]));
 sg13g2_dfrbpq_1 gated_40 (.CLK(core_clk),
    .D(state[39]),
    .RESET_B(reset_b),
    .Q(state[40]));
 sg13g2_dfrbpq_1 gated_41 (.CLK(core_clk),
    .D(state[40]),
    .RESET_B(reset_b),
    .Q(state[41]));
 sg13g2_dfrbpq_1 gated_42 (.CLK(core_clk),
    .D(state[41]),
    .RESET_B(reset_b),
    .Q(state[42]));
 sg13g2_dfrbpq_1 gated_43 (.CLK(core_clk),
    .D(state[42]),
    .RESET_B(reset_b),
    .Q(state[43]));
 sg13g2_dfrbpq_1 gated_44 (.CLK(core_clk),
    .D(state[43]),
    .RESET_B(reset_b),
    .Q(state[44]));
 sg13g2_dfrbpq_1 gated_45 (.CLK(core_clk),
    .D(state[44]),
    .RESET_B(reset_b),
    .Q(state[45]));
 sg13g2_dfrbpq_1 gated_46 (.CLK(core_clk),
    .D(state[45]),
    .RESET_B(reset_b),
    .Q(state[46]));
 sg13g2_dfrbpq_1 gated_47 (.CLK(core_clk),
    .D(state[46]),
    .RESET_B(reset_b),
    .Q(state[47]));
 sg13g2_dfrbpq_1 gated_48 (.CLK(core_clk),
    .D(state[47]),
    .RESET_B(reset_b),
    .Q(state[48]));
 sg13g2_dfrbpq_1 gated_49 (.CLK(core_clk),
    .D(state[48]),
    .RESET_B(reset_b),
    .Q(state[49]));
 sg13g2_dfrbpq_1 gated_50 (.CLK(core_clk),
    .D(state[49]),
    .RESET_B(reset_b),
    .Q(state[50]));
 sg13g2_dfrbpq_1 gated_51 (.CLK(core_clk),
    .D(state[50]),
    .RESET_B(reset_b),
    .Q(state[51]));
 sg13g2_dfrbpq_1 gated_52 (.CLK(core_clk),
    .D(state[51]),
    .RESET_B(reset_b),
    .Q(state[52]));
 sg13g2_dfrbpq_1 gated_53 (.CLK(core_clk),
    .D(state[52]),
    .RESET_B(reset_b),
    .Q(state[53]));
 sg13g2_dfrbpq_1 gated_54 (.CLK(core_clk),
    .D(state[53]),
    .RESET_B(reset_b),
    .Q(state[54]));
 sg13g2_dfrbpq_1 gated_55 (.CLK(core_clk),
    .D(state[54]),
    .RESET_B(reset_b),
    .Q(state[55]));
 sg13g2_dfrbpq_1 gated_56 (.CLK(core_clk),
    .D(state[55]),
    .RESET_B(reset_b),
    .Q(state[56]));
 sg13g2_dfrbpq_1 gated_57 (.CLK(core_clk),
    .D(state[56]),
    .RESET_B(reset_b),
    .Q(state[57]));
 sg13g2_dfrbpq_1 gated_58 (.CLK(core_clk),
    .D(state[57]),
    .RESET_B(reset_b),
    .Q(state[58]));
 sg13g2_dfrbpq_1 gated_59 (.CLK(core_clk),
    .D(state[58]),
    .RESET_B(reset_b),
    .Q(state[59]));
 sg13g2_dfrbpq_1 gated_60 (.CLK(core_clk),
    .D(state[59]),
    .RESET_B(reset_b),
    .Q(state[60]));
 sg13g2_dfrbpq_1 gated_61 (.CLK(core_clk),
    .D(state[60]),
    .RESET_B(reset_b),
    .Q(state[61]));
 sg13g2_dfrbpq_1 free_0 (.CLK(clk),
    .D(state[61]),
    .RESET_B(reset_b),
    .Q(state[62]));
 sg13g2_dfrbpq_1 free_1 (.CLK(clk),
    .D(state[62]),
    .RESET_B(reset_b),
    .Q(state[63]));
 sg13g2_dfrbpq_1 free_2 (.CLK(clk),
    .D(state[63]),
    .RESET_B(reset_b),
    .Q(state[64]));
 sg13g2_dfrbpq_1 free_3 (.CLK(clk),
    .D(state[64]),
    .RESET_B(reset_b),
    .Q(state[65]));
 sg13g2_dfrbpq_1 free_4 (.CLK(clk),
    .D(state[65]),
    .RESET_B(reset_b),
    .Q(state[66]));
 sg13g2_dfrbpq_1 free_5 (.CLK(clk),
    .D(state[66]),
    .RESET_B(reset_b),
    .Q(state[67]));
 sg13g2_dfrbpq_1 free_6 (.CLK(clk),
    .D(state[67]),
    .RESET_B(reset_b),
    .Q(state[68]));
 assign q = state[68];
endmodule
