module atpg_small (clk,
    rst_n,
    scan_en,
    a,
    b,
    scan_in,
    scan_out,
    y);
 input clk;
 input rst_n;
 input scan_en;
 input a;
 input b;
 input [1:0] scan_in;
 output [1:0] scan_out;
 output y;

 wire clock_root;
 wire gated_clock;
 wire scan_in_buffered;
 wire q0;
 wire q2;
 wire q2_held;
 wire n1;
 wire d0;
 wire d1;
 wire d2;
 wire one;

 sg13g2_buf_1 u_clock_buffer (.A(clk),
    .X(clock_root));
 sg13g2_slgcp_1 u_gate (.GATE(a),
    .SCE(scan_en),
    .CLK(clock_root),
    .GCLK(gated_clock));
 sg13g2_buf_1 u_scan_buffer (.A(scan_in[0]),
    .X(scan_in_buffered));
 sg13g2_sdfrbpq_1 r0 (.CLK(clock_root),
    .D(d0),
    .RESET_B(rst_n),
    .SCD(scan_in_buffered),
    .SCE(scan_en),
    .Q(q0));
 sg13g2_sdfrbpq_1 r1 (.CLK(clock_root),
    .D(d1),
    .RESET_B(rst_n),
    .SCD(q0),
    .SCE(scan_en),
    .Q(scan_out[0]));
 sg13g2_sdfrbpq_1 \r2[0]  (.CLK(gated_clock),
    .D(d2),
    .RESET_B(rst_n),
    .SCD(scan_in[1]),
    .SCE(scan_en),
    .Q(q2));
 sg13g2_dllrq_1 lockup (.D(q2),
    .GATE_N(clock_root),
    .RESET_B(rst_n),
    .Q(q2_held));
 sg13g2_sdfrbpq_1 r3 (.CLK(gated_clock),
    .D(n1),
    .RESET_B(rst_n),
    .SCD(q2_held),
    .SCE(scan_en),
    .Q(scan_out[1]));
 sg13g2_nand2_1 u_nand (.A(a),
    .B(q0),
    .Y(n1));
 sg13g2_xor2_1 u_xor (.A(n1),
    .B(q2),
    .X(d1));
 sg13g2_tiehi u_tie (.L_HI(one));
 sg13g2_a22oi_1 u_aoi (.A1(scan_out[0]),
    .A2(b),
    .B1(scan_out[1]),
    .B2(one),
    .Y(y));
 sg13g2_inv_1 u_inv (.A(y),
    .Y(d0));
 sg13g2_nor2_1 u_nor (.A(b),
    .B(q0),
    .Y(d2));
 sg13g2_antennanp u_diode (.A(a));
endmodule
