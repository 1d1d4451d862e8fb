# The partition as laid out: the layout's files, the kit's decks, the
# memories, the port budgets that hold at every speed grade, scan and the
# reset crossing. signoff/dla_pair.toml and signoff/dla_pair_150.toml add the
# grade's limits, modes and link budget.
[files]
synth = "build/synth/dla_pair/dla_pair.v"
def = "build/pnr/dla_pair/6_eco.def"
gds = "build/pnr/dla_pair/dla_pair.gds"

# The kit's main and extra rules (a --release run leaves the extra ones
# out above 10,000 cells), its density rules on the filled layout, and its
# antenna deck as delivered.
[decks]
density = true
own = ["$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"
model = ["tb/models/sram_fault.sv", "tb/models/RM_IHPSG13_2P_256x16_c2_bm_bist.sv"]

# The top's macro, for the bench that tests the partition in place.
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
model = ["tb/models/sram_fault.sv", "tb/models/RM_IHPSG13_1P_256x48_c2_bm_bist.sv"]

# PORT BUDGETS
# Derived from the top's budgets and the floorplan in doc/constraints.rst.
# The budgets of paths to and from top registers stand for the top's wires
# and repeaters, which take the same time at either grade.
[[timing.port]]
name = ["link_*"]
modes = ["shift", "capture"]
input_ns = [0.0, 10.2]

[[timing.port]]
name = ["ref_pulse", "cfg_*", "coef_*", "bist_run"]
input_ns = [0.15, 3.1]

[[timing.port]]
name = ["out_*"]
output_ns = [0.0, 2.2]

[[timing.port]]
name = ["sts_*", "bist_done", "bist_fail"]
output_ns = [0.0, 2.8]

[[timing.port]]
name = ["scan_in*"]
modes = ["func", "bist"]
input_ns = [0.0, 4.3]

[[timing.port]]
name = ["scan_out*"]
modes = ["func", "bist"]
output_ns = [0.0, 4.3]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift", "capture"]
input_ns = [0.0, 12.3]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift", "capture"]
output_ns = [0.0, 12.3]

# In capture scan_en is data from the tester through the top's tree, with
# the chains' budget.
[[timing.port]]
name = ["scan_en"]
modes = ["capture"]
input_ns = [0.0, 12.3]

# A kit buffer drives every input and 20 fF loads every output.
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after the first global placement, and scan_en is low outside shift"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "the top's core reset is taken again by the partition's own reset synchronizer, since the partition clock runs behind the root gate"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in scan shift the tester holds rst_n inactive; the partition reset synchronizer is left off the chains and keeps its released state while it is clocked by tck"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["capture"]
reason = "in scan capture the tester holds rst_n inactive as in shift; the partition reset synchronizer, off the chains, stays released while tck captures"
