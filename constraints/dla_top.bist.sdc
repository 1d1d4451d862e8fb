# The March engines run at speed on the functional clocks with both test
# controls low, so memory BIST is timed with the functional constraints.
source [file join [file dirname [info script]] dla_top.func.sdc]
