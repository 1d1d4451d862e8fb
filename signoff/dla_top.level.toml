# The top level as laid out: the layout's files, the kit's decks, the
# memories, the test ports and crossings and the supply taps, which hold at
# every speed grade. signoff/dla_top.toml and signoff/dla_top_150.toml add
# the grade's limits, modes, partition run and port budgets.
# The partition's views; an early run before they exist points this at an
# empty folder and judges the top without the partition's arcs.
[vars]
pair_views = "build/pnr/dla_pair"
layout = "build/pnr/dla_top"

[files]
synth = "build/synth/dla_top/dla_top.v"
def = "$layout/6_eco.def"
gds = "$layout/dla_top.gds"

# The kit's main and extra rules (a --release run leaves the extra ones
# out above 10,000 cells), its density rules on the filled layout, and its
# antenna deck as delivered.
[decks]
density = true
own = ["$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc"]

# KIT TIE CELLS
# The command's own models of the kit cells in the RTL leave out the two tie
# cells of the revision bits, which have no inputs, so the bench's models of
# them stand in, in RTL and netlists alike.
[sim]
models = ["tb/models/sg13g2_tiehi.v", "tb/models/sg13g2_tielo.v"]

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"
model = ["tb/models/sram_fault.sv", "tb/models/RM_IHPSG13_2P_256x16_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
model = ["tb/models/sram_fault.sv", "tb/models/RM_IHPSG13_1P_256x48_c2_bm_bist.sv"]

# PORT BUDGETS
# The budgets that doc/constraints.rst chooses for the ports that the
# specification leaves open, where they hold at every speed grade.
[[timing.port]]
name = ["tms", "tdi"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["tdo"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# A kit buffer drives every input and 20 fF loads every output.
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lock-up latches where a scan chain passes between the axi_clk and core branches"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after the first global placement, and scan_en is low outside shift"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_aresetn"]
modes = ["func", "bist"]
reason = "outside resets, each released through reset_sync in its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "axi_aresetn"]
modes = ["shift"]
reason = "in scan shift the tester holds rst_n and axi_aresetn inactive; the reset synchronizers are left off the chains and keep their released state while they are clocked by tck"

[[crossing]]
scheme = "other"
from = ["rst_n", "axi_aresetn"]
modes = ["capture"]
reason = "in scan capture the tester holds rst_n and axi_aresetn inactive as in shift; the reset synchronizers, off the chains, stay released while tck captures"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 resets the TAP asynchronously; trst_n is released with tms high, so the controller stays in Test-Logic-Reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.run_request"]
reason = "MBIST_CTRL run request, taken into the core by u_mbist_controller.u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist_controller.done", "u_mbist_controller.refused"]
reason = "BIST done and refused levels, taken into the TAP by u_tap.u_done_sync and u_tap.u_refused_sync"

[[crossing]]
scheme = "qualified"
from = ["u_mbist_controller.fail_flags"]
reason = "the fail flags settle before done rises and hold while it is high; the TAP selects them only with its synchronized done"

# SUPPLY FEED POINTS
# The five TopMetal2 taps of each rail, three on the north edge at 1/6, 1/2
# and 5/6 of the width and two on the south edge at 1/4 and 3/4, as the flow
# reports them in build/pnr/dla_top/reports/feed_points.rpt.
[power]
sources.VDD = [["TopMetal2", 527.36, 1423.60], ["TopMetal2", 1582.08, 1423.60], ["TopMetal2", 2636.80, 1423.60], ["TopMetal2", 791.04, 12.80], ["TopMetal2", 2373.12, 12.80]]
sources.VSS = [["TopMetal2", 527.36, 1408.60], ["TopMetal2", 1582.08, 1408.60], ["TopMetal2", 2636.80, 1408.60], ["TopMetal2", 791.04, 27.80], ["TopMetal2", 2373.12, 27.80]]
