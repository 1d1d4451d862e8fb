// One bit of the block revision, chosen in metal between two tie cells.
module revision_cell #(
  parameter bit VALUE = 1'b0
) (
  output logic value
);

  logic high;
  logic low;

  sg13g2_tiehi u_cell_high (.L_HI(high));
  sg13g2_tielo u_cell_low (.L_LO(low));

  assign value = VALUE ? high : low;

endmodule
