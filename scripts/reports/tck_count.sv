// Counts the rising edges of tck from the start of a run to its end.
module tck_count (
  input logic tck
);

  int cycles = 0;

  always @(posedge tck)
    cycles++;

  final
    $display("FIGURE tck_cycles %0d", cycles);

endmodule
