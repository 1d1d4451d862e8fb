# SPEED GRADES
# One layout of each level is signed off at two speed grades: 133, the
# specification's 133.33 MHz core clock, and 150, a 150 MHz core clock. The
# environment variable DLA_GRADE names the grade; a session that leaves it
# unset is timed at 133. Every figure below that follows the core clock comes
# from the grade's row. The 150 MHz row scales each period, setup uncertainty
# and port budget of the 133.33 MHz row by 133.33/150 and rounds it to the
# tighter 10 ps, as the specification's section on the speed grade gives
# them. Hold uncertainty, the scan and TAP clock and its budgets, derates,
# drivers and loads are the same at both grades.
#
#   clk_period clk_setup   core clock period and setup uncertainty
#   axi_period axi_setup   AXI clock (clk divided by two)
#   link_input             link inputs, external delay
#   ref_input              reference pulse, external delay
#   axi_input axi_output   AXI4-Lite ports and irq, external delay each way
#   out_output             aligned outputs, external delay
#   scan_port              scan ports outside shift, each way
#   pair_link_input        the partition's links: the top's budget plus
#                          0.2 ns for its port buffer and the short wire
#   pair_reset             the partition's reset, which with the 3.1 ns
#                          that the top may take to bring it stays inside
#                          the core period (7.1 of 7.5 ns)
set dla_grades {
  133 {clk_period 7.5   clk_setup 0.225 axi_period 15.0   axi_setup 0.45
       link_input 3.4  ref_input 3.75 axi_input 6.0  axi_output 6.0  out_output 4.9
       scan_port 2.0  pair_link_input 3.6  pair_reset 4.0}
  150 {clk_period 6.666 clk_setup 0.2   axi_period 13.332 axi_setup 0.4
       link_input 3.03 ref_input 3.34 axi_input 5.34 axi_output 5.34 out_output 4.36
       scan_port 1.78 pair_link_input 3.23 pair_reset 3.56}
}
set dla_grade [expr {[info exists ::env(DLA_GRADE)] ? $::env(DLA_GRADE) : 133}]
if {![dict exists $dla_grades $dla_grade]} {
  error "DLA_GRADE is '$dla_grade': the speed grades are [dict keys $dla_grades]"
}
set grade [dict get $dla_grades $dla_grade]
