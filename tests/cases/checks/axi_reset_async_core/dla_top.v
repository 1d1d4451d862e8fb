// The block enable of the core is taken straight from the AXI write request, a flop reset asynchronously by axi_aresetn.
module dla_top (clk,
    axi_clk,
    tck,
    rst_n,
    axi_aresetn,
    test_mode,
    scan_en,
    d,
    q);
 input clk;
 input axi_clk;
 input tck;
 input rst_n;
 input axi_aresetn;
 input test_mode;
 input scan_en;
 input d;
 output q;

 wire core_root_clk;
 wire core_clk;
 wire core_clk_buffered;
 wire axi_root_clk;
 wire test_mode_buffered;
 wire tie_high;
 wire \u_clock_control.u_core_reset.stage_1 ;
 wire core_rst_n;
 wire \u_clock_control.u_axi_reset.stage_1 ;
 wire axi_rst_n;
 wire axi_rst_n_buffered;
 wire write_request;
 wire block_enable;
 wire block_enable_next;
 wire enable_next;
 wire block_enable_core;
 wire channel_enable_core;

 sg13g2_tiehi tie (.L_HI(tie_high));
 sg13g2_buf_2 test_mode_buffer (.A(test_mode),
    .X(test_mode_buffered));

 sg13g2_mux2_2 \u_clock_control.u_core_mux.u_cell  (.A0(clk),
    .A1(tck),
    .S(test_mode_buffered),
    .X(core_root_clk));
 sg13g2_mux2_2 \u_clock_control.u_axi_mux.u_cell  (.A0(axi_clk),
    .A1(tck),
    .S(test_mode_buffered),
    .X(axi_root_clk));
 sg13g2_dfrbpq_1 \u_clock_control.u_core_reset.stage_1$_DFF_PN0_  (.CLK(core_root_clk),
    .D(tie_high),
    .RESET_B(rst_n),
    .Q(\u_clock_control.u_core_reset.stage_1 ));
 sg13g2_dfrbpq_1 \u_clock_control.u_core_reset.rst_out_n$_DFF_PN0_  (.CLK(core_root_clk),
    .D(\u_clock_control.u_core_reset.stage_1 ),
    .RESET_B(rst_n),
    .Q(core_rst_n));
 sg13g2_dfrbpq_1 \u_clock_control.u_axi_reset.stage_1$_DFF_PN0_  (.CLK(axi_root_clk),
    .D(tie_high),
    .RESET_B(axi_aresetn),
    .Q(\u_clock_control.u_axi_reset.stage_1 ));
 sg13g2_dfrbpq_1 \u_clock_control.u_axi_reset.rst_out_n$_DFF_PN0_  (.CLK(axi_root_clk),
    .D(\u_clock_control.u_axi_reset.stage_1 ),
    .RESET_B(axi_aresetn),
    .Q(axi_rst_n));
 sg13g2_buf_4 axi_reset_buffer (.A(axi_rst_n),
    .X(axi_rst_n_buffered));

 sg13g2_sdfrbpq_1 \u_axi_slave.write_request$_DFF_PN0_  (.CLK(axi_root_clk),
    .D(d),
    .RESET_B(axi_rst_n_buffered),
    .SCD(d),
    .SCE(scan_en),
    .Q(write_request));
 sg13g2_and2_1 block_enable_reset (.A(axi_rst_n_buffered),
    .B(d),
    .X(block_enable_next));
 sg13g2_sdfrbpq_1 \u_register_file.block_enable$_DFF_PP0_  (.CLK(axi_root_clk),
    .D(block_enable_next),
    .RESET_B(tie_high),
    .SCD(write_request),
    .SCE(scan_en),
    .Q(block_enable));

 sg13g2_slgcp_1 \u_clock_control.u_root_gate.u_cell  (.CLK(core_root_clk),
    .GATE(block_enable_core),
    .SCE(scan_en),
    .GCLK(core_clk));
 sg13g2_buf_8 core_clock_buffer (.A(core_clk),
    .X(core_clk_buffered));
 sg13g2_nand2_1 enable_select (.A(write_request),
    .B(block_enable),
    .Y(enable_next));
 sg13g2_sdfrbpq_1 \u_core_config.block_enable_core$_DFF_PN0_  (.CLK(core_root_clk),
    .D(enable_next),
    .RESET_B(core_rst_n),
    .SCD(block_enable),
    .SCE(scan_en),
    .Q(block_enable_core));
 sg13g2_sdfrbpq_1 \u_core_config.channel_enable_core$_DFF_PN0_  (.CLK(core_clk_buffered),
    .D(block_enable),
    .RESET_B(core_rst_n),
    .SCD(block_enable_core),
    .SCE(scan_en),
    .Q(channel_enable_core));

 dla_pair u_pair0 (.clk(core_clk_buffered),
    .rst_n(core_rst_n),
    .enable(channel_enable_core),
    .d(d),
    .q(q));
endmodule
