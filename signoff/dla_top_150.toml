include = ["signoff/dla_top_150.limits.toml", "signoff/dla_top.level.toml"]

# The design file with the grade's clock periods, which the bench and the
# power workload take (scripts/grade_design.py writes it from the level's own).
design = "design_150.json"

# The top level at the 150 MHz speed grade. The SDC takes every figure that
# follows the core clock from the grade that DLA_GRADE names
# (constraints/grade.sdc).

# The partition's views, written from its one layout. The levels check reads
# the partition's sign-off run at the same grade.
[[macro]]
name = "dla_pair"
lef = "$pair_views/dla_pair.lef"
gds = "$pair_views/dla_pair.gds"
lib = { slow = "$pair_views/dla_pair_slow.lib", typical = "$pair_views/dla_pair_typ.lib", fast = "$pair_views/dla_pair_fast.lib" }
report = "build/signoff/dla_pair_150/report.json"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/dla_top.func.sdc"]
vars = { DLA_GRADE = "150" }

[[mode]]
name = "shift"
sdc = ["constraints/dla_top.shift.sdc"]
vars = { DLA_GRADE = "150" }

[[mode]]
name = "capture"
sdc = ["constraints/dla_top.capture.sdc"]
vars = { DLA_GRADE = "150" }

[[mode]]
name = "bist"
sdc = ["constraints/dla_top.bist.sdc"]
vars = { DLA_GRADE = "150" }

# PORT BUDGETS OF THE GRADE
# irq goes to the same interrupt controller as the AXI responses and gets
# their budget; the scan ports are timed against clk outside shift with about
# a quarter of the period (doc/constraints.rst).
[[timing.port]]
name = ["irq"]
modes = ["func", "bist"]
output_ns = [0.0, 5.34]

[[timing.port]]
name = ["scan_in*"]
modes = ["func", "bist"]
input_ns = [0.0, 1.78]

[[timing.port]]
name = ["scan_out*"]
modes = ["func", "bist"]
output_ns = [0.0, 1.78]
