# The March engines run at speed on the functional clock with both test
# controls low, so memory BIST is timed with the functional constraints.
source [file join [file dirname [info script]] dla_pair.func.sdc]
