module dla_pair (a,
    y);
 input a;
 output y;

 wire spare_00_tie_0;

 sg13g2_inv_1 u_logic (.A(a),
    .Y(y));
 sg13g2_tielo spare_00_tielo_0 (.L_LO(spare_00_tie_0));
 sg13g2_inv_1 spare_00_inv_1_0 (.A(spare_00_tie_0));
 sg13g2_inv_1 spare_00_inv_1_1 (.A(spare_00_tie_0));
endmodule
