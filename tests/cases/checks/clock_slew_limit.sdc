source [file join [file dirname [info script]] .. .. .. constraints dla_top.func.sdc]

# CLOCK-PATH SLEW
# Far below what any tree gives, so that the measurement must report pins over it.
set_max_transition -clock_path 0.02 [all_clocks]
