include = ["signoff/dla_pair_150.limits.toml", "signoff/dla_pair.level.toml"]

# The design file with the grade's clock periods, which the bench and the
# power workload take (scripts/grade_design.py writes it from the level's own).
design = "designs/dla_pair_150.json"

# The partition at the 150 MHz speed grade. The SDC takes every figure that
# follows the core clock from the grade that DLA_GRADE names
# (constraints/grade.sdc).

# MODES
[[mode]]
name = "func"
sdc = ["constraints/dla_pair.func.sdc"]
vars = { DLA_GRADE = "150" }

[[mode]]
name = "shift"
sdc = ["constraints/dla_pair.shift.sdc"]
vars = { DLA_GRADE = "150" }

[[mode]]
name = "capture"
sdc = ["constraints/dla_pair.capture.sdc"]
vars = { DLA_GRADE = "150" }

[[mode]]
name = "bist"
sdc = ["constraints/dla_pair.bist.sdc"]
vars = { DLA_GRADE = "150" }

# PORT BUDGETS OF THE GRADE
# The links: the top's budget plus 0.2 ns for its port buffer and the short
# wire to the north pins.
[[timing.port]]
name = ["link_*"]
modes = ["func", "bist"]
input_ns = [0.0, 3.23]
