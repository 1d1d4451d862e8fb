# Kerguelen-DLA channel-pair partition (dla_pair) at the 150 MHz speed grade:
# the same partition as dla_pair, timed and powered at a 150 MHz core clock.
# Each period and setup uncertainty of the specification is scaled by
# 133.33/150 and rounded to the tighter 10 ps; the 25 MHz asynchronous scan
# and TAP clock, the 50 ps hold uncertainty, 5% OCV, the IR share, the
# routing layers, the size and the outline are those of dla_pair. IHP SG13G2.

kind = "block"
kit = "ihp-sg13g2"

# The partition is estimated at about 17,000 cells. The value is set at twice
# that estimate; the size check allows 1.5 times the value.
cells = 34000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[limits]
# 2% per rail at 1.25 times peak power is 1.6% at peak power, shared
# between the levels: 0.4% inside the partition, 1.2% at the top.
ir_drop_pct = 0.4
derate_percent = 5

# Functional and at-speed BIST modes run on the 150 MHz core clock
# (6.666 ns, 3% setup uncertainty rounded up to 0.2 ns).
[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 6.666
uncertainty_ns = [0.05, 0.2]

# In scan shift and scan capture the partition's clock pin carries the
# 25 MHz scan clock.
[[timing.clock]]
name = "tck"
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.2]

# Signals on Metal1 to Metal5; the grid on Metal5 and TopMetal1.
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Power and IR are measured at peak, at 150 MHz: every channel streaming
# during capture, correlation and a coefficient update.
[power]
workload = "test=sustained"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"

# The outline of dla_pair: 758.40 x 1,058.40 um (802,691 um2).
[[goal]]
figure = "die_area_um2"
max = 803000
