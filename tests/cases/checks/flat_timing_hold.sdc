source [file join [file dirname [info script]] .. .. .. constraints dla_top.func.sdc]

# CORE CLOCK
# 5 ns of hold uncertainty is more than any path of the core clock takes, so
# every hold check of clk fails.
set_clock_uncertainty -hold 5.0 [get_clocks clk]
