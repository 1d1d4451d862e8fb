# Kerguelen-DLA top level (dla_top) at the 150 MHz speed grade: the same
# block as dla_top, timed and powered at a 150 MHz core clock and a 75 MHz
# AXI4-Lite clock. Each period, setup uncertainty and port budget of the
# specification is scaled by 133.33/150 and rounded to the tighter 10 ps;
# the 25 MHz asynchronous scan and TAP clock, the 50 ps hold uncertainty,
# 5% OCV, the IR share, the routing layers, the size, the throughput and the
# outline are those of dla_top. IHP SG13G2.

kind = "block"
kit = "ihp-sg13g2"

# The top's own logic is estimated at about 12,000 cells. The value is set at
# twice that estimate; the size check allows 1.5 times the value.
cells = 24000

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
# between the levels: 1.2% at the top, 0.4% inside each partition.
ir_drop_pct = 1.2
derate_percent = 5

# CLOCKS
# Core clock at 150 MHz (6.666 ns, 3% setup uncertainty rounded up to 0.2 ns).
[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 6.666
uncertainty_ns = [0.05, 0.2]

# AXI4-Lite clock, divided by two from the core clock by the chip's clock
# divider and received on its own port, synchronous to the core clock.
[[timing.clock]]
name = "axi_clk"
modes = ["func", "bist"]
period_ns = 13.332
uncertainty_ns = [0.05, 0.4]

# Scan and TAP clock, asynchronous to the core clock, as in dla_top. In scan
# shift and scan capture the test clock muxes put it on the core and AXI
# roots as well.
[[timing.clock]]
name = "tck"
modes = ["func", "shift", "capture", "bist"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.2]

# PORT BUDGETS, each 133.33/150 of dla_top's, rounded up to 10 ps.
# Link samples, valids and frame markers on the north edge (3.4 ns at 133.33 MHz).
[[timing.port]]
name = "link_*"
modes = ["func", "bist"]
input_ns = [0.0, 3.03]

# Reference pulse on the west edge (3.75 ns).
[[timing.port]]
name = "ref_pulse"
modes = ["func", "bist"]
input_ns = [0.0, 3.34]

# AXI4-Lite on the west edge, each way against the divided clock (6 ns).
[[timing.port]]
name = "s_axi_*"
modes = ["func", "bist"]
input_ns = [0.0, 5.34]
output_ns = [0.0, 5.34]

# Aligned samples and valids on the south edge (4.9 ns, 65% of the period).
[[timing.port]]
name = "out_*"
modes = ["func", "bist"]
output_ns = [0.0, 4.36]

# Signals on Metal1 to TopMetal1; TopMetal2 carries power only.
[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# Power and IR are measured at peak, at 150 MHz: every channel streaming
# during capture, correlation and a coefficient update.
[power]
workload = "test=sustained"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"

# Throughput: one aligned sample per channel every cycle, eight channels.
[[goal]]
figure = "bench_samples_per_cycle"
min = 8.0

# The outline of dla_top: 3,164.16 x 1,436.40 um (4,544,999 um2).
[[goal]]
figure = "die_area_um2"
max = 4545100
