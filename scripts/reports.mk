# SETTINGS
REPORT_ROOT ?= build/reports
REPORT_CPUS ?= 12-14
REPORT_THREADS ?= 3
REPORT_PYTHON ?= python3
REPORT_KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

# SPEED GRADE
# The power and IR reports are written for one grade a make call. The
# 133.33 MHz grade's go to runs/power.rst and runs/ir.rst, the 150 MHz
# grade's to files named with _150.
REPORT_GRADE ?= 133
REPORT_SUFFIX = $(if $(filter 150,$(REPORT_GRADE)),_150)
REPORT_SIGNOFF_dla_pair ?= $(SIGNOFF_ROOT)/dla_pair$(REPORT_SUFFIX)
REPORT_SIGNOFF_dla_top ?= $(SIGNOFF_ROOT)/dla_top$(REPORT_SUFFIX)

# The reports reuse the checks' simulations and router sessions, which then
# run on the reports' own CPUs.
REPORT_TARGETS := power-reports ir-report test-reports
.PHONY: reports $(REPORT_TARGETS)
$(REPORT_TARGETS): TOOL_CPUS = $(REPORT_CPUS)
$(REPORT_TARGETS): TOOL_THREADS = $(REPORT_THREADS)
$(REPORT_TARGETS): CHECK_CPUS = $(REPORT_CPUS)
$(REPORT_TARGETS): CHECK_THREADS = $(REPORT_THREADS)

reports: test-reports
	$(MAKE) power-reports ir-report REPORT_GRADE=133
	$(MAKE) power-reports ir-report REPORT_GRADE=150

# POWER
# The check's activity of each workload, read again in a session that also
# splits the power by level. The ratios come from the check's own script;
# a ratio over its limit is written into the tables, not raised as an error.
REPORT_POWER := $(REPORT_ROOT)/power/$(REPORT_GRADE)
REPORT_CHECK_POWER := $(CHECK_POWER)/$(REPORT_GRADE)
REPORT_WORKLOADS := idle partial sustained
REPORT_POWER_FILES := $(addprefix $(REPORT_POWER)/,$(addsuffix .rpt,$(REPORT_WORKLOADS)))

$(REPORT_POWER)/%.rpt: $(REPORT_CHECK_POWER)/%.saif scripts/reports/power_levels.tcl scripts/checks/power.tcl
	@mkdir -p $(@D)
	$(call check_layout_env,typ,constraints/dla_top.func.sdc,$@) CHECK_SAIF=$< CHECK_SCOPE=dla_tb/dut \
	  DLA_GRADE=$(REPORT_GRADE) $(check_layout_run) scripts/reports/power_levels.tcl > $@.log 2>&1 || { tail -n 20 $@.log; exit 1; }
	mv $@.log $@

$(REPORT_POWER)/ratios.log: $(REPORT_POWER_FILES) scripts/checks/power_ratios.py
	$(POWER_RATIOS) --full $(REPORT_CHECK_POWER)/sustained.log $(REPORT_POWER)/sustained.rpt \
	  --idle $(REPORT_CHECK_POWER)/idle.log $(REPORT_POWER)/idle.rpt \
	  --partial $(REPORT_CHECK_POWER)/partial.log $(REPORT_POWER)/partial.rpt > $@.run 2>&1 || true
	mv $@.run $@

report_views = --view "$(FINAL_NETLIST_dla_pair)" --view "$(FINAL_NETLIST_dla_top)" \
  --view "$(call check_spef,dla_pair,typ)" --view "$(call check_spef,dla_top,typ)"

power-reports: $(REPORT_POWER)/ratios.log scripts/reports/power_tables.py scripts/reports/provenance.py
	$(REPORT_PYTHON) scripts/reports/power_tables.py --ratios $< $(report_views) \
	  $(foreach run,$(REPORT_WORKLOADS),--run $(run) $(REPORT_CHECK_POWER)/$(run).log $(REPORT_POWER)/$(run).rpt $(CHECK_WINDOW_$(run))) \
	  --idle-limit $(LIMIT_IDLE_PERCENT) --partial-limit $(LIMIT_PARTIAL_PERCENT) --output runs/power$(REPORT_SUFFIX).rst

# PEAK IR DROP
# Read from the last whole sign-off run of each level, which must have been
# made on the layout that is in the build folder now. The partitions'
# in-context power comes from the sustained report above.
IR_PICTURE = doc/images/dla_top_ir$(REPORT_SUFFIX).png

ir-report: $(REPORT_POWER)/sustained.rpt scripts/reports/ir_tables.py scripts/reports/ir_map.py \
    scripts/reports/ir_common.py scripts/reports/provenance.py signoff/dla_top.level.toml
	$(REPORT_PYTHON) scripts/reports/ir_tables.py --config signoff/dla_top.level.toml \
	  --top $(REPORT_SIGNOFF_dla_top) --partition $(REPORT_SIGNOFF_dla_pair) \
	  --partition-lef $(CHECK_PNR_ROOT)/dla_pair/dla_pair.lef \
	  --feed-points $(CHECK_PNR_ROOT)/dla_top/reports/feed_points.rpt --power $(REPORT_POWER)/sustained.rpt \
	  --scale 1.25 --limit 2.0 --picture $(IR_PICTURE) --output runs/ir$(REPORT_SUFFIX).rst
	$(REPORT_KLAYOUT_PYTHON) scripts/reports/ir_map.py --top $(REPORT_SIGNOFF_dla_top) \
	  $(addprefix --lef ,$(CHECK_LEFS) $(CHECK_PNR_ROOT)/dla_pair/dla_pair.lef) --output $(IR_PICTURE)

# TEST SIMULATIONS
# The runs of check-scan and check-bist, each with a counter of tck cycles
# bound into its bench.
REPORT_TCK_COUNT := scripts/reports/tck_count.sv
test-reports: CHECK_SCAN += $(REPORT_TCK_COUNT) scripts/reports/scan_tck.sv
test-reports: check_bist += $(REPORT_TCK_COUNT) scripts/reports/bist_tck.sv

test-reports: check-scan check-bist scripts/reports/test_summary.py scripts/reports/provenance.py
	$(REPORT_PYTHON) scripts/reports/test_summary.py --scan $(CHECK_ROOT)/scan/flush.log --bist $(CHECK_BIST)/clean.log \
	  --scan-bench scripts/checks/scan_flush_tb.sv --bist-bench scripts/checks/bist_tb.sv \
	  --pair-chains $(FINAL_CHAINS_dla_pair) --top-chains $(FINAL_CHAINS_dla_top) $(addprefix --partition ,$(PARTITIONS)) \
	  --view "$(FINAL_NETLIST_dla_pair)" --view "$(FINAL_NETLIST_dla_top)" --output runs/test.rst

# HOLD-REPAIR CELLS
# Each level's hold-repair cells by the flow step that made them, counted as
# check-hold-cells counts them.
REPORT_HOLD := $(REPORT_ROOT)/hold

.PHONY: hold-report hold-report-case
hold-report:
	@mkdir -p $(REPORT_HOLD)
	$(call hold_cells,dla_pair) --source "$(CHECK_PNR_ROOT)/dla_pair, commit $$(git rev-parse --short HEAD)" \
	  --output $(REPORT_HOLD)/dla_pair.rpt --cells $(REPORT_HOLD)/dla_pair.cells > /dev/null
	$(call hold_cells,dla_top) --source "$(CHECK_PNR_ROOT)/dla_top, commit $$(git rev-parse --short HEAD)" \
	  --output $(REPORT_HOLD)/dla_top.rpt --cells $(REPORT_HOLD)/dla_top.cells > /dev/null
	head -n 12 $(REPORT_HOLD)/dla_pair.rpt $(REPORT_HOLD)/dla_top.rpt

# A netlist with an instance that no rule of the flow's names.
hold-report-case:
	$(call check_case,hold_cells_unnamed,$(HOLD_CELLS) --level dla_top \
	  --netlist $(CHECK_CASES)/hold_cells_unnamed/dla_top.v \
	  $(foreach stage,4_clock 5_route 6_eco,--stage $(stage)=$(CHECK_CASES)/hold_cells_unnamed/$(stage).def) \
	  --eco-log $(CHECK_CASES)/hold_cells_unnamed/6_eco.log --source case --output $(CHECK_ROOT)/cases/hold_cells.rpt,no rule names instance mystery_cell)

own-check-cases: hold-report-case

# SETUP PATHS BY CLASS
# Flat timing of the final views at slow in the functional mode, at each
# speed grade, with the worst path of each class of paths.
REPORT_CLASSES := $(REPORT_ROOT)/setup_classes
REPORT_GRADES := 133 150

$(REPORT_CLASSES)/%.tsv: check-final-views scripts/reports/setup_classes.tcl
	@mkdir -p $(@D)
	$(call check_layout_env,slow,constraints/dla_top.func.sdc,$@) DLA_GRADE=$* CHECK_CORNER=slow \
	  $(check_layout_run) scripts/reports/setup_classes.tcl > $@.log 2>&1 || { tail -n 20 $@.log; exit 1; }

.PHONY: setup-classes
setup-classes: $(addprefix $(REPORT_CLASSES)/,$(addsuffix .tsv,$(REPORT_GRADES))) scripts/reports/setup_classes.py
	$(REPORT_PYTHON) scripts/reports/setup_classes.py \
	  $(foreach grade,$(REPORT_GRADES),$(grade)=$(REPORT_CLASSES)/$(grade).tsv) | tee $(REPORT_CLASSES)/classes.rpt
