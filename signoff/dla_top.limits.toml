# Kerguelen-DLA top level (dla_top): four dla_pair partitions, capture buffer,
# tone correlator and phase extractor, coefficient bank, update sequencer,
# AXI4-Lite registers, memory BIST and the TAP. IHP SG13G2.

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
[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.225]

# AXI4-Lite clock, divided by two from the core clock by the chip's clock
# divider and received on its own port, synchronous to the core clock.
[[timing.clock]]
name = "axi_clk"
modes = ["func", "bist"]
period_ns = 15.0
uncertainty_ns = [0.05, 0.45]

# Scan and TAP clock, asynchronous to the core clock. In scan shift and scan
# capture the test clock muxes put it on the core and AXI roots as well.
[[timing.clock]]
name = "tck"
modes = ["func", "shift", "capture", "bist"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.225]

# PORT BUDGETS
# Link samples, valids and frame markers on the north edge.
[[timing.port]]
name = "link_*"
modes = ["func", "bist"]
input_ns = [0.0, 3.4]

# Reference pulse on the west edge.
[[timing.port]]
name = "ref_pulse"
modes = ["func", "bist"]
input_ns = [0.0, 3.75]

# AXI4-Lite on the west edge, 6 ns each way against the divided clock.
[[timing.port]]
name = "s_axi_*"
modes = ["func", "bist"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

# Aligned samples and valids on the south edge: 65% of the period.
[[timing.port]]
name = "out_*"
modes = ["func", "bist"]
output_ns = [0.0, 4.9]

# Signals on Metal1 to TopMetal1; TopMetal2 carries power only.
[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# Power and IR are measured at peak: every channel streaming during
# capture, correlation and a coefficient update.
[power]
workload = "test=sustained"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"

# Throughput: one aligned sample per channel every cycle, eight channels.
[[goal]]
figure = "bench_samples_per_cycle"
min = 8.0

# Outline at RTL freeze: four partitions of 758.40 um with three 20.16 um
# channels and the ring margins give a die width of 3,164.16 um, and 2.2:1
# gives a height of 1,436.40 um in whole rows (4,544,999 um2).
[[goal]]
figure = "die_area_um2"
max = 4545100
