include = ["signoff/dla_pair.limits.toml", "signoff/dla_pair.level.toml"]
design = "designs/dla_pair.json"

# The partition at the 133.33 MHz speed grade. The SDC takes every figure that
# follows the core clock from the grade that DLA_GRADE names
# (constraints/grade.sdc).

# MODES
[[mode]]
name = "func"
sdc = ["constraints/dla_pair.func.sdc"]
vars = { DLA_GRADE = "133" }

[[mode]]
name = "shift"
sdc = ["constraints/dla_pair.shift.sdc"]
vars = { DLA_GRADE = "133" }

[[mode]]
name = "capture"
sdc = ["constraints/dla_pair.capture.sdc"]
vars = { DLA_GRADE = "133" }

[[mode]]
name = "bist"
sdc = ["constraints/dla_pair.bist.sdc"]
vars = { DLA_GRADE = "133" }

# PORT BUDGETS OF THE GRADE
# The links: the top's budget plus 0.2 ns for its port buffer and the short
# wire to the north pins.
[[timing.port]]
name = ["link_*"]
modes = ["func", "bist"]
input_ns = [0.0, 3.6]
