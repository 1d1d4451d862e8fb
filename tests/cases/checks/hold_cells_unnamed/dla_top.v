module dla_top (a, y);
  input a;
  output y;
  wire held;
  sg13g2_buf_1 hold12 (.A(a), .X(held));
  sg13g2_buf_1 mystery_cell (.A(held), .X(y));
endmodule
