# DRIVERS AND LOADS
# Every input, clocks included, is driven by a mid-size kit buffer standing for
# the last repeater of the neighbouring logic. Every output sees about 100 um
# of wire (0.173 fF/um) and the input of the next repeater, 20 fF in all.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
