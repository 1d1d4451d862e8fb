# SETTINGS
CHECK_ROOT ?= build/checks
CHECK_CASES := tests/cases/checks
CHECK_CPUS ?= 8-11
CHECK_THREADS ?= 4
CHECK_PYTHON ?= python3
CHECK_KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
CHECK_KIT ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_PLATFORM ?= $(FLOW_HOME)/platforms/ihp-sg13g2
CHECK_PNR_ROOT ?= $(or $(PNR_ROOT),build/pnr)

# FINAL VIEWS
# Each level's last layout stage. Once a whole sign-off run of a level has
# extracted every corner, CHECK_VIEWS_<level>=signoff (or CHECK_VIEWS=signoff
# for both) reads its netlist and parasitics from SIGNOFF_OUT_<level> instead.
# A % in a SPEF name stands for the corner: sign-off's name of it for
# sign-off's files, and slow, typ or fast for the layout's.
FINAL_dla_pair ?= $(CHECK_PNR_ROOT)/dla_pair/$(FINAL_STAGE_dla_pair)
FINAL_dla_top ?= $(CHECK_PNR_ROOT)/dla_top/$(FINAL_STAGE_dla_top)
CHECK_VIEWS ?= flow
define check_views
CHECK_VIEWS_$(1) ?= $$(CHECK_VIEWS)
ifeq ($$(CHECK_VIEWS_$(1)),signoff)
FINAL_NETLIST_$(1) ?= $$(or $$(SIGNOFF_OUT_$(1)),build/signoff/$(1))/layout/final.v
FINAL_SPEF_$(1) ?= $$(or $$(SIGNOFF_OUT_$(1)),build/signoff/$(1))/parasitics/%.spef
endif
FINAL_NETLIST_$(1) ?= $$(FINAL_$(1)).v
FINAL_SPEF_$(1) ?= $$(FINAL_$(1))_%.spef
endef
$(eval $(call check_views,dla_pair))
$(eval $(call check_views,dla_top))
FINAL_CHAINS_dla_pair ?= $(CHECK_PNR_ROOT)/dla_pair/scan_chains.txt
FINAL_CHAINS_dla_top ?= $(CHECK_PNR_ROOT)/dla_top/$(if $(filter 7_metal_eco,$(FINAL_STAGE_dla_top)),7_metal_eco.)scan_chains.txt
FINAL_GDS_dla_top ?= $(CHECK_PNR_ROOT)/dla_top/dla_top.gds
FINAL_NETLISTS = $(FINAL_NETLIST_dla_pair) $(FINAL_NETLIST_dla_top)
PARTITIONS := u_pair0 u_pair1 u_pair2 u_pair3

# The checks read the layout's files but never name them as prerequisites,
# since a prerequisite would let make rebuild the layout from here. Each check
# runs afresh, after this target has found every file it reads.
CHECK_FINAL_FILES = $(FINAL_NETLISTS) $(call check_spef,dla_pair,slow) $(call check_spef,dla_pair,fast) \
  $(call check_spef,dla_pair,typ) $(call check_spef,dla_top,slow) $(call check_spef,dla_top,fast) \
  $(call check_spef,dla_top,typ) $(FINAL_CHAINS_dla_pair) $(FINAL_CHAINS_dla_top)

.PHONY: check-final-views
check-final-views:
	@for file in $(sort $(CHECK_FINAL_FILES)); do \
	  test -s $$file || { echo "FAIL: $$file is missing; the layout must be built first"; exit 1; }; done
	@echo "final views: $(FINAL_NETLISTS)"

# LIBRARIES
# The corners by the names that sign-off gives them. The cells' Liberty is
# the flow platform's (revision 0.1.3), which the layout was built and signed
# off with. Flat timing also reads the kit's own copy, a later revision
# (0.1.4), whose files carry the same corner names. The SRAMs' Liberty is
# always the kit's, whose fast corner is at -55 C.
CHECK_CORNER_slow := slow_1p08V_125C
CHECK_CORNER_typ := typ_1p20V_25C
CHECK_CORNER_fast := fast_1p32V_m40C
CHECK_SRAM_CORNER_slow := slow_1p08V_125C
CHECK_SRAM_CORNER_typ := typ_1p20V_25C
CHECK_SRAM_CORNER_fast := fast_1p32V_m55C
CHECK_REVISIONS := platform kit
CHECK_CELLS_platform = $(CHECK_PLATFORM)/lib
CHECK_CELLS_kit = $(CHECK_KIT)/sg13g2_stdcell/lib

# $(call check_liberty,CORNER[,REVISION]), the platform's revision by default
check_liberty = $(CHECK_CELLS_$(or $(2),platform))/sg13g2_stdcell_$(CHECK_CORNER_$(1)).lib \
  $(call check_sram_liberty,$(1))
check_sram_liberty = $(CHECK_KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_$(CHECK_SRAM_CORNER_$(1)).lib \
  $(CHECK_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_$(CHECK_SRAM_CORNER_$(1)).lib
CHECK_SRAM_LEFS = $(CHECK_KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_256x16_c2_bm_bist.lef \
  $(CHECK_KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef
CHECK_LEFS = $(CHECK_PLATFORM)/lef/sg13g2_tech.lef $(CHECK_PLATFORM)/lef/sg13g2_stdcell.lef $(CHECK_SRAM_LEFS)

# NETLIST SIMULATION
# The kit's cell models and SRAM models. The behavioural SRAM cores are kept
# apart so that a copy with a planted fault can stand in for one of them.
CHECK_SRAM_MODELS := $(CHECK_KIT)/sg13g2_sram/verilog
CHECK_CORE_2P := $(CHECK_SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
CHECK_CORE_1P := $(CHECK_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
CHECK_CELL_MODELS = $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(CHECK_SRAM_MODELS)/RM_IHPSG13_2P_256x16_c2_bm_bist.v $(CHECK_SRAM_MODELS)/RM_IHPSG13_1P_256x48_c2_bm_bist.v
CHECK_MODELS = $(CHECK_CELL_MODELS) $(CHECK_CORE_2P) $(CHECK_CORE_1P)
CHECK_BENCH := rtl/dla_pkg.sv $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

# SPEED GRADES
# The layout is signed off at both grades, so each check that depends on the
# clock runs at both: flat timing and power, and fill timing through each
# grade's sign-off configuration. constraints/grade.sdc reads DLA_GRADE.
CHECK_GRADES := 133 150
CHECK_PERIOD_NS_133 := 7.5
CHECK_PERIOD_NS_150 := 6.666
CHECK_CONFIG_GRADE_dla_pair := 133
CHECK_CONFIG_GRADE_dla_top := 133
CHECK_CONFIG_GRADE_dla_pair_150 := 150
CHECK_CONFIG_GRADE_dla_top_150 := 150
CHECK_CONFIG_LEVEL_dla_pair := dla_pair
CHECK_CONFIG_LEVEL_dla_top := dla_top
CHECK_CONFIG_LEVEL_dla_pair_150 := dla_pair
CHECK_CONFIG_LEVEL_dla_top_150 := dla_top

# LIMITS
# The targets of the README that the checks below measure, each given here
# once. Slack in ns, with the fill's bound on sign-off slack by speed grade.
LIMIT_SETUP_NS := 0
LIMIT_HOLD_NS := 0.05
LIMIT_FILL_SETUP_NS_133 := 0.25
LIMIT_FILL_SETUP_NS_150 := 0.10
LIMIT_FILL_HOLD_NS_133 := 0.05
LIMIT_FILL_HOLD_NS_150 := 0.05
LIMIT_HOLD_CELLS_dla_pair := 300
LIMIT_HOLD_CELLS_dla_top := 1000
LIMIT_IDLE_PERCENT := 15
LIMIT_PARTIAL_PERCENT := 40
LIMIT_SPARE_PERCENT := 1 2
LIMIT_SPARE_RADIUS_UM := 150
LIMIT_GATED_PERCENT := 90

# A target's stem GRADE/NAME
stem_grade = $(patsubst %/,%,$(dir $*))
stem_name = $(notdir $*)

# $(call check_case,NAME,COMMAND,EXPECTED LINE)
# Passes only when COMMAND fails with the expected line in its output. A
# comma in the line is written $(check_comma).
check_comma := ,
define check_case
	@mkdir -p $(CHECK_ROOT)/cases
	@if $(2) > $(CHECK_ROOT)/cases/$(1).log 2>&1; then \
	  tail -n 20 $(CHECK_ROOT)/cases/$(1).log; echo "$(1): the check passed its bad input"; exit 1; fi
	@grep -F -e '$(3)' $(CHECK_ROOT)/cases/$(1).log || { \
	  tail -n 20 $(CHECK_ROOT)/cases/$(1).log; echo "$(1): the check failed for another reason"; exit 1; }
	@echo "$(1): the check turns its bad input down, as it must"
endef

# TARGETS
# Every check has a case target that runs it on its bad input in
# tests/cases/checks. Simulation and layout runs keep to the checks' own CPUs.
CHECK_TARGETS := check-gated-flops check-power check-scan check-xprop check-bist check-flat-timing \
  check-tm2 check-clock-slew check-sram-idle check-axi-reset check-core-reset check-fill-timing check-spares \
  check-hold-cells check-atpg
CHECK_CASE_TARGETS := $(addsuffix -case,$(CHECK_TARGETS)) check-flat-timing-revision-case check-fill-timing-gds-case \
  check-fill-timing-mode-case \
  check-spares-far-case check-flat-timing-thin-hold-case check-fill-timing-thin-bound-case check-power-idle-over-case \
  check-spares-limits-case check-gated-flops-thin-case
$(CHECK_TARGETS) $(CHECK_CASE_TARGETS): TOOL_CPUS = $(CHECK_CPUS)

.PHONY: own-checks own-check-cases $(CHECK_TARGETS) $(CHECK_CASE_TARGETS)
own-checks: $(CHECK_TARGETS) own-check-cases
own-check-cases: $(CHECK_CASE_TARGETS) dla_top-metal-eco-check check-bench-clock-case check-bench-capture-case

# GATED FLOPS
# Traced across the hierarchy, from each partition's clock pin into the top.
GATED_FLOPS := $(CHECK_PYTHON) scripts/checks/gated_flops.py --top dla_top --limit $(LIMIT_GATED_PERCENT) \
  $(addprefix --liberty ,$(call check_liberty,typ))

check-gated-flops: check-final-views
	$(GATED_FLOPS) $(FINAL_NETLISTS)

check-gated-flops-case:
	$(call check_case,gated_flops_low,$(GATED_FLOPS) $(wildcard $(CHECK_CASES)/gated_flops_low/*.v),FAIL: 6 of 11 flops)

# A flat top with 62 of its 69 flops behind the clock gate.
check-gated-flops-thin-case:
	$(call check_case,gated_flops_thin,$(GATED_FLOPS) $(CHECK_CASES)/gated_flops_thin/dla_top.v,FAIL: 62 of 69 flops behind clock gates (89.9%$(check_comma) least 90%))

# SPARE CELLS
# Each level's spares against the layout in which they were placed: unused
# ones tied low within the fanout limit, none moved, resized or removed,
# every cell within 150 um of a cluster, and 1 to 2% of the level's cells.
# The case moves one spare flop in a copy of the partition's final DEF, and
# the second asks for a radius that the clusters don't meet.
CHECK_SPARES := $(CHECK_ROOT)/spares
SPARES := $(CHECK_PYTHON) scripts/checks/spares.py --share $(LIMIT_SPARE_PERCENT) --radius $(LIMIT_SPARE_RADIUS_UM) \
  $(addprefix --liberty ,$(call check_liberty,typ)) $(addprefix --lef ,$(CHECK_LEFS))
check_spares = $(SPARES) --top $(1) --netlist $(FINAL_NETLIST_$(1)) \
  --placed $(CHECK_PNR_ROOT)/$(1)/3_place.def --def $(or $(2),$(FINAL_$(1)).def) $(3)

check-spares: check-final-views
	@mkdir -p $(CHECK_SPARES)
	$(call check_spares,dla_pair) > $(CHECK_SPARES)/dla_pair.log || { cat $(CHECK_SPARES)/dla_pair.log; exit 1; }
	$(call check_spares,dla_top) > $(CHECK_SPARES)/dla_top.log || { cat $(CHECK_SPARES)/dla_top.log; exit 1; }
	@cat $(CHECK_SPARES)/dla_pair.log $(CHECK_SPARES)/dla_top.log

check-spares-case: check-final-views
	@mkdir -p $(CHECK_SPARES)
	sed -E 's/^( *- spare_00_sdfrbpq_1_0 sg13g2_sdfrbpq_1 .*FIXED \( )([0-9]+) /\1480 /' $(FINAL_dla_pair).def \
	  > $(CHECK_SPARES)/moved.def
	$(call check_case,spares_moved,$(call check_spares,dla_pair,$(CHECK_SPARES)/moved.def),spare_00_sdfrbpq_1_0: moved)

check-spares-far-case: check-final-views
	$(call check_case,spares_far,$(call check_spares,dla_pair,,--radius 50),from the nearest cluster$(check_comma) most 50)

# A level of one cluster of three spares, with 303 or 149 other cells, or
# with one cell 150.1 um from the cluster.
spares_limits = $(SPARES) --top dla_pair --netlist $(CHECK_CASES)/spares_limits/dla_pair.v \
  --placed $(CHECK_CASES)/spares_limits/placed.def --def $(CHECK_CASES)/spares_limits/$(1).def

check-spares-limits-case:
	$(call check_case,spares_few,$(call spares_limits,few),fault: 3 spares of 303 cells (0.99%)$(check_comma) outside 1 to 2%)
	$(call check_case,spares_many,$(call spares_limits,many),fault: 3 spares of 149 cells (2.01%)$(check_comma) outside 1 to 2%)
	$(call check_case,spares_beyond,$(call spares_limits,far),fault: u_logic_far: 150.1 um from the nearest cluster$(check_comma) most 150)

# POWER
# Each workload runs on the final netlists with a full dump, at each speed
# grade's period. Its activity inside the window that the run prints is then
# read with the extracted parasitics at the typical corner, under the
# grade's clocks. A failed run still gives its figures, but fails the check.
# The files of a grade lie in a folder of its own.
CHECK_POWER := $(CHECK_ROOT)/power
CHECK_WINDOW_idle := window_start_ns window_end_ns
CHECK_WINDOW_partial := window_start_ns window_end_ns
CHECK_WINDOW_sustained := peak_start_ns peak_end_ns
check_spef = $(subst %,$(if $(filter signoff,$(CHECK_VIEWS_$(1))),$(CHECK_CORNER_$(2)),$(2)),$(FINAL_SPEF_$(1)))

# $(call check_layout_env,CORNER,SDC,REPORT[,REVISION])
check_layout_env = CHECK_LEFS="$(CHECK_LEFS)" CHECK_LIBERTY="$(call check_liberty,$(1),$(4))" \
  CHECK_REVISION=$(or $(4),platform) CHECK_NETLISTS="$(FINAL_NETLISTS)" CHECK_TOP=dla_top CHECK_SDC=$(2) \
  CHECK_PARTITIONS="$(PARTITIONS)" CHECK_SPEF_TOP=$(call check_spef,dla_top,$(1)) \
  CHECK_SPEF_PARTITION=$(call check_spef,dla_pair,$(1)) CHECK_REPORT=$(3)
check_layout_run = taskset -c $(CHECK_CPUS) $(PNR) -exit -no_splash -threads $(CHECK_THREADS)

$(CHECK_POWER)/%.log: check-final-views $(CHECK_BENCH)
	@mkdir -p $(@D)
	$(call sim_run,dla_tb,1,-vcd $(CHECK_POWER)/$*.vcd $(CHECK_MODELS) $(FINAL_NETLISTS) $(CHECK_BENCH) \
	  +test=$(stem_name) +period_ns=$(CHECK_PERIOD_NS_$(stem_grade))) > $@.run 2>&1 || true
	mv $@.run $@
	@grep -E 'FIGURE|BENCH' $@

$(CHECK_POWER)/%.saif: $(CHECK_POWER)/%.log scripts/checks/activity.py
	$(CHECK_PYTHON) scripts/checks/activity.py $(CHECK_POWER)/$*.vcd $@ --scope dla_tb.dut --log $< \
	  --begin $(word 1,$(CHECK_WINDOW_$(stem_name))) --end $(word 2,$(CHECK_WINDOW_$(stem_name)))

$(CHECK_POWER)/%.rpt: $(CHECK_POWER)/%.saif scripts/checks/power.tcl
	$(call check_layout_env,typ,constraints/dla_top.func.sdc,$@) CHECK_SAIF=$< CHECK_SCOPE=dla_tb/dut \
	  DLA_GRADE=$(stem_grade) $(check_layout_run) scripts/checks/power.tcl > $@.log 2>&1 || { tail -n 20 $@.log; exit 1; }
	mv $@.log $@

# The dumps and activity stay for a look once the check has run.
CHECK_WORKLOADS := idle partial sustained
.SECONDARY: $(foreach grade,$(CHECK_GRADES),$(foreach run,$(CHECK_WORKLOADS),$(CHECK_POWER)/$(grade)/$(run).log \
  $(CHECK_POWER)/$(grade)/$(run).saif))

POWER_RATIOS = $(CHECK_PYTHON) scripts/checks/power_ratios.py --idle-limit $(LIMIT_IDLE_PERCENT) \
  --partial-limit $(LIMIT_PARTIAL_PERCENT)
check_power_reports = $(foreach grade,$(CHECK_GRADES),$(addprefix $(CHECK_POWER)/$(grade)/,$(addsuffix .rpt,$(CHECK_WORKLOADS))))

# $(call power_ratios,GRADE)
power_ratios = $(POWER_RATIOS) --full $(CHECK_POWER)/$(1)/sustained.log $(CHECK_POWER)/$(1)/sustained.rpt \
  --idle $(CHECK_POWER)/$(1)/idle.log $(CHECK_POWER)/$(1)/idle.rpt \
  --partial $(CHECK_POWER)/$(1)/partial.log $(CHECK_POWER)/$(1)/partial.rpt

check-power: $(check_power_reports)
	@status=0; $(foreach grade,$(CHECK_GRADES),echo "speed grade $(grade)"; $(call power_ratios,$(grade)) || status=1;) \
	exit $$status

# The sustained run's activity offered as idle, against the idle run as full
# load, so that the idle share is far over its limit.
check-power-case: $(addprefix $(CHECK_POWER)/150/,idle.rpt partial.rpt sustained.rpt)
	$(call check_case,power_swapped,$(POWER_RATIOS) --full $(CHECK_POWER)/150/idle.log $(CHECK_POWER)/150/idle.rpt \
	  --idle $(CHECK_POWER)/150/sustained.log $(CHECK_POWER)/150/sustained.rpt \
	  --partial $(CHECK_POWER)/150/partial.log $(CHECK_POWER)/150/partial.rpt,FAIL: idle power is)

# Reports whose idle power is 15.1% of full load.
check-power-idle-over-case:
	$(call check_case,power_idle_over,$(POWER_RATIOS) $(foreach run,full idle partial,\
	  --$(run) $(CHECK_CASES)/power_idle_over/bench.log $(CHECK_CASES)/power_idle_over/$(run).rpt),FAIL: idle power is 15.1% of full load$(check_comma) over 15%)

# SRAM ENABLES WHEN IDLE
# Read from the idle run's activity, over the window of the idle power.
SRAM_IDLE := $(CHECK_PYTHON) scripts/checks/sram_idle.py --top dla_top --scope dla_tb/dut --macros 12 \
  --begin $(word 1,$(CHECK_WINDOW_idle)) --end $(word 2,$(CHECK_WINDOW_idle))

check-sram-idle: $(foreach grade,$(CHECK_GRADES),$(CHECK_POWER)/$(grade)/idle.saif)
	@status=0; $(foreach grade,$(CHECK_GRADES),echo "speed grade $(grade)"; \
	  $(SRAM_IDLE) --log $(CHECK_POWER)/$(grade)/idle.log $(CHECK_POWER)/$(grade)/idle.saif $(FINAL_NETLISTS) || status=1;) \
	exit $$status

# One enable of a lane buffer in u_pair2 toggles inside the window.
check-sram-idle-case:
	$(call check_case,sram_idle_toggle,$(SRAM_IDLE) --log $(CHECK_CASES)/sram_idle_toggle/idle.log \
	  $(CHECK_CASES)/sram_idle_toggle/idle.saif $(wildcard $(CHECK_CASES)/sram_idle_toggle/*.v),u_pair2/g_channel[1].u_channel.u_lane_buffer.u_macro B_MEN: high)

# AXI RESET STRUCTURE
AXI_RESET := $(CHECK_PYTHON) scripts/checks/axi_reset.py --top dla_top $(addprefix --liberty ,$(call check_liberty,typ))

check-axi-reset: check-final-views
	$(AXI_RESET) $(FINAL_NETLISTS)

check-axi-reset-case:
	$(call check_case,axi_reset_async_core,$(AXI_RESET) $(wildcard $(CHECK_CASES)/axi_reset_async_core/*.v),FAIL: clk-domain pin u_core_config.block_enable_core)

# CORE RESET OF THE ANSWER FLOPS
CORE_RESET := $(CHECK_PYTHON) scripts/checks/core_reset.py --top dla_top $(addprefix --liberty ,$(call check_liberty,typ))

check-core-reset: check-final-views
	$(CORE_RESET) $(FINAL_NETLISTS)

# Release 1.7's top netlist, whose answer flops take core_rst_n itself. The
# partition's RTL has not changed since, so its synthesis of today stands in
# for release 1.7's.
check-core-reset-case: $(SYNTH_ROOT)/dla_pair/dla_pair.v
	$(call check_case,core_reset_release_1_7,$(CORE_RESET) flow/dla_top/release_1.7.v $(SYNTH_ROOT)/dla_pair/dla_pair.v,FAIL: u_core_access.acknowledge$$_SDFFE_PP0P_: data cone holds u_clock_control.u_core_reset.rst_out_n$$_DFF_PN0_/Q)

# SCAN SHIFT
CHECK_SCAN = $(call sim_run,scan_flush_tb,1,-I scripts/checks $(CHECK_MODELS) $(FINAL_NETLISTS) scripts/checks/scan_flush_tb.sv \
  +pair_chains=$(FINAL_CHAINS_dla_pair) +top_chains=$(FINAL_CHAINS_dla_top))

check-scan: check-final-views
	@mkdir -p $(CHECK_ROOT)/scan
	$(CHECK_SCAN) > $(CHECK_ROOT)/scan/flush.log 2>&1 || { tail -n 30 $(CHECK_ROOT)/scan/flush.log; exit 1; }
	@grep -E '^chain|FIGURE|SCAN' $(CHECK_ROOT)/scan/flush.log
	@grep -q '^SCAN PASS' $(CHECK_ROOT)/scan/flush.log

check-scan-case:
	$(call check_case,scan_short_chain,$(call sim_run,scan_flush_tb,1,-I scripts/checks \
	  $(CHECK_CASES)/scan_short_chain/dla_top.v scripts/checks/scan_flush_tb.sv \
	  +pair_chains=$(CHECK_CASES)/scan_short_chain/pair_chains.txt \
	  +top_chains=$(CHECK_CASES)/scan_short_chain/top_chains.txt),chain  7:    3 flops$(check_comma) pattern out after    2 shifts)

# FOUR-STATE SIMULATION AFTER RESET
check-xprop: check-final-views
	@mkdir -p $(CHECK_ROOT)/xprop
	$(call sim_run,xprop_tb,1,-I scripts/checks $(CHECK_MODELS) $(FINAL_NETLISTS) scripts/checks/xprop_tb.sv) \
	  > $(CHECK_ROOT)/xprop/xprop.log 2>&1 || { tail -n 30 $(CHECK_ROOT)/xprop/xprop.log; exit 1; }
	@grep -E 'FIGURE|XPROP' $(CHECK_ROOT)/xprop/xprop.log
	@grep -q '^XPROP PASS' $(CHECK_ROOT)/xprop/xprop.log

check-xprop-case:
	$(call check_case,xprop_unreset_irq,$(call sim_run,xprop_tb,1,-I scripts/checks \
	  $(CHECK_CASES)/xprop_unreset_irq/dla_top.v scripts/checks/xprop_tb.sv),unknown after reset: irq)

# MEMORY BIST
# The clean run must pass. The case plants faults in copies of the kit's
# models made under the build folder, and the run must name exactly the four
# macros that hold them. A stuck cell in a lane buffer of u_pair2 and in
# capture macro B is found early in the march. A coupling fault in a lane
# buffer of u_pair0 (port B writes only) and in coefficient macro 0 sets
# word 255 when word 254 is written from 1 to 0, which only the last
# element's reads see.
CHECK_BIST := $(CHECK_ROOT)/bist
check_bist = $(call sim_run,bist_tb,1,-I scripts/checks $(CHECK_CELL_MODELS) $(1) $(FINAL_NETLISTS) \
  tb/tap_driver.sv scripts/checks/bist_tb.sv)

check-bist: check-final-views
	@mkdir -p $(CHECK_BIST)
	$(call check_bist,$(CHECK_CORE_2P) $(CHECK_CORE_1P)) > $(CHECK_BIST)/clean.log 2>&1 \
	  || { tail -n 30 $(CHECK_BIST)/clean.log; exit 1; }
	@grep -E 'MBIST_STAT|FIGURE|BIST' $(CHECK_BIST)/clean.log
	@grep -q '^BIST PASS' $(CHECK_BIST)/clean.log

$(CHECK_BIST)/planted/%: $(CHECK_SRAM_MODELS)/% $(CHECK_CASES)/plant_sram_fault.py
	$(CHECK_PYTHON) $(CHECK_CASES)/plant_sram_fault.py $< $@ $(CHECK_PLANT_$*)

CHECK_PLANT_$(notdir $(CHECK_CORE_2P)) := --instance u_pair2 --instance 'g_channel[1]' --address 17 --bit 5 \
  --couple-instance u_pair0 --couple-instance 'g_channel[0]' --aggressor 254 --victim 255 --couple-bit 7 --couple-port B
CHECK_PLANT_$(notdir $(CHECK_CORE_1P)) := --instance u_buffer --instance 'g_macro[1]' --address 200 --bit 40 \
  --couple-instance u_coefficient_bank --couple-instance 'g_macro[0]' --aggressor 254 --victim 255 --couple-bit 47
CHECK_PLANTED := $(CHECK_BIST)/planted/$(notdir $(CHECK_CORE_2P)) $(CHECK_BIST)/planted/$(notdir $(CHECK_CORE_1P))

check-bist-case: check-final-views $(CHECK_PLANTED)
	$(call check_case,bist_planted,$(call check_bist,$(CHECK_PLANTED)),compare failed in u_pair0 lane buffers$(check_comma) u_pair2 lane buffers$(check_comma) coefficient macro 0$(check_comma) capture macro B)
	@test "$$(grep -c '^planted fault' $(CHECK_ROOT)/cases/bist_planted.log)" = 4 || \
	  { echo "bist_planted: the faults were not planted in exactly four macros"; exit 1; }
	@grep '^fault trace' $(CHECK_ROOT)/cases/bist_planted.log

# FLAT TIMING
# One session a speed grade, cell library revision, mode and corner, on the
# top's netlist with the partitions' linked in and each level's parasitics.
# A log is named GRADE/MODE.CORNER.REVISION.log.
CHECK_MODES := func shift capture bist
CHECK_TIMING_CORNERS := slow typ fast
CHECK_TIMING := $(CHECK_ROOT)/timing
check_grade_timing_logs = $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_TIMING_CORNERS),\
  $(CHECK_TIMING)/$(1)/$(mode).$(corner).$(2).log))
check_timing_logs = $(foreach grade,$(CHECK_GRADES),$(call check_grade_timing_logs,$(grade),$(1)))
CHECK_TIMING_LOGS = $(foreach revision,$(CHECK_REVISIONS),$(call check_timing_logs,$(revision)))
CHECK_SDC_func := constraints/dla_top.func.sdc
CHECK_SDC_shift := constraints/dla_top.shift.sdc
CHECK_SDC_capture := constraints/dla_top.capture.sdc
CHECK_SDC_bist := constraints/dla_top.bist.sdc
timing_session = $(word $(1),$(subst ., ,$(stem_name)))

$(CHECK_TIMING)/%.log: check-final-views scripts/checks/flat_timing.tcl
	@mkdir -p $(@D)
	$(call check_layout_env,$(call timing_session,2),$(CHECK_SDC_$(call timing_session,1)),$(@:.log=.rpt),$(call timing_session,3)) \
	  CHECK_MODE=$(call timing_session,1) CHECK_CORNER=$(call timing_session,2) DLA_GRADE=$(stem_grade) \
	  $(check_layout_run) scripts/checks/flat_timing.tcl > $@.run 2>&1 || { tail -n 20 $@.run; exit 1; }
	mv $@.run $@

TIMING_SUMMARY := $(CHECK_PYTHON) scripts/checks/timing_summary.py
FLAT_TIMING := $(TIMING_SUMMARY) --setup-least $(LIMIT_SETUP_NS) --hold-least $(LIMIT_HOLD_NS)

check-flat-timing: $(CHECK_TIMING_LOGS)
	@status=0; $(foreach grade,$(CHECK_GRADES),echo "speed grade $(grade)"; \
	  $(FLAT_TIMING) --revisions $(CHECK_REVISIONS) --modes $(CHECK_MODES) --corners $(CHECK_TIMING_CORNERS) \
	  -- $(foreach revision,$(CHECK_REVISIONS),$(call check_grade_timing_logs,$(grade),$(revision))) || status=1;) \
	exit $$status

# The functional constraints with 5 ns of hold uncertainty on the core
# clock, which no path of this design meets.
check-flat-timing-case: check-final-views
	@mkdir -p $(CHECK_ROOT)/cases
	$(call check_layout_env,slow,$(CHECK_CASES)/flat_timing_hold.sdc,$(CHECK_ROOT)/cases/flat_timing_hold.rpt) \
	  CHECK_MODE=func CHECK_CORNER=slow $(check_layout_run) scripts/checks/flat_timing.tcl \
	  > $(CHECK_ROOT)/cases/flat_timing_hold.run.log 2>&1
	$(call check_case,flat_timing_hold,$(FLAT_TIMING) $(CHECK_ROOT)/cases/flat_timing_hold.run.log,FAIL: negative hold slack in func at slow)

# A func session at slow with the platform's cells alone, where the kit's
# are expected as well.
check-flat-timing-revision-case:
	$(call check_case,flat_timing_no_kit,$(FLAT_TIMING) --revisions platform kit --modes func --corners slow \
	  -- $(CHECK_CASES)/flat_timing_no_kit/func.slow.platform.log,FAIL: func at slow has no session with the kit cells)

# A session of the kit's cells whose hold slack is 1 ps short of the limit.
check-flat-timing-thin-hold-case:
	$(call check_case,flat_timing_thin_hold,$(FLAT_TIMING) \
	  $(CHECK_CASES)/flat_timing_thin_hold/func.fast.kit.log,FAIL: hold slack 0.049 ns in func at fast with the kit cells (0.1.4)$(check_comma) under 0.050 ns)

# HOLD-REPAIR CELLS
# Each level's hold-repair cells by the flow step that made them, from its
# final netlist, its stage databases and the ECO stage's log. The top also
# reads the partition's Liberty.
CHECK_HOLD := $(CHECK_ROOT)/hold
HOLD_CELLS := $(CHECK_PYTHON) scripts/reports/hold_cells.py \
  --liberty $(CHECK_PLATFORM)/lib/sg13g2_stdcell_$(CHECK_CORNER_slow).lib $(addprefix --liberty ,$(call check_sram_liberty,slow))
hold_cells = $(HOLD_CELLS) --level $(1) --netlist $(CHECK_PNR_ROOT)/$(1)/$(FINAL_STAGE_$(1)).v \
  $(foreach stage,4_clock 5_route 6_eco,--stage $(stage)=$(CHECK_PNR_ROOT)/$(1)/$(stage).def) \
  --eco-log $(CHECK_PNR_ROOT)/$(1)/logs/6_eco.log $(HOLD_SHIFT_$(1)) $(HOLD_MODELS_$(1))
HOLD_SHIFT_dla_top = --shift-cells $(CHECK_PNR_ROOT)/dla_top/reports/6_eco.shift_round.txt
HOLD_MODELS_dla_top = --liberty $(CHECK_PNR_ROOT)/dla_pair/dla_pair_slow.lib

check-hold-cells:
	@mkdir -p $(CHECK_HOLD)
	@status=0; $(foreach level,dla_pair dla_top,$(call hold_cells,$(level)) --most $(LIMIT_HOLD_CELLS_$(level)) \
	  --source "$(CHECK_PNR_ROOT)/$(level)" --output $(CHECK_HOLD)/$(level).rpt > $(CHECK_HOLD)/$(level).log 2>&1 \
	  || status=1; tail -n 1 $(CHECK_HOLD)/$(level).log;) exit $$status

# A string of delay cells, one more than the top may hold.
check-hold-cells-case:
	$(CHECK_PYTHON) $(CHECK_CASES)/hold_cells_over.py --level dla_top --cells 1001 \
	  --out $(CHECK_ROOT)/cases/hold_cells_over
	$(call check_case,hold_cells_over,$(HOLD_CELLS) --level dla_top --netlist $(CHECK_ROOT)/cases/hold_cells_over/dla_top.v \
	  $(foreach stage,4_clock 5_route 6_eco,--stage $(stage)=$(CHECK_ROOT)/cases/hold_cells_over/$(stage).def) \
	  --eco-log $(CHECK_ROOT)/cases/hold_cells_over/6_eco.log --most $(LIMIT_HOLD_CELLS_dla_top) --source case \
	  --output $(CHECK_ROOT)/cases/hold_cells_over.rpt,FAIL: dla_top: 1001 hold-repair cells$(check_comma) more than 1000)

# TOPMETAL2 SPACING
TM2_SPACING := $(CHECK_KLAYOUT_PYTHON) scripts/checks/tm2_spacing.py

check-tm2:
	@mkdir -p $(CHECK_ROOT)/tm2
	$(TM2_SPACING) $(FINAL_GDS_dla_top) --report $(CHECK_ROOT)/tm2/faults.txt

check-tm2-case:
	@mkdir -p $(CHECK_ROOT)/cases
	$(CHECK_KLAYOUT_PYTHON) $(CHECK_CASES)/tm2_close_lines.py $(CHECK_ROOT)/cases/tm2_close_lines.gds
	$(call check_case,tm2_close_lines,$(TM2_SPACING) $(CHECK_ROOT)/cases/tm2_close_lines.gds,4.00 um apart over    60.0 um)

# CLOCK-PATH SLEW
# Measured only where an SDC limits it, in the same sessions as flat timing.
CHECK_SLEW_SDCS ?= $(wildcard constraints/*.sdc)
check_slew_limited = grep -l -E '^[[:space:]]*set_max_transition([[:space:]].*)?[[:space:]]-clock_path' $(1)

CHECK_SLEW_LIMITED := $(shell $(call check_slew_limited,$(CHECK_SLEW_SDCS)) 2> /dev/null)

ifneq ($(CHECK_SLEW_LIMITED),)
check-clock-slew: $(call check_timing_logs,platform)
	$(TIMING_SUMMARY) --clock-slew $(call check_timing_logs,platform)
else
check-clock-slew:
	@echo "clock-path slew: not required, because no SDC in constraints/ sets set_max_transition -clock_path."
	@echo "The specification asks for this measurement only where the constraints limit the slew on clock paths."
endif

# The functional constraints with a 20 ps limit on every clock path.
check-clock-slew-case: check-final-views
	@mkdir -p $(CHECK_ROOT)/cases
	$(call check_slew_limited,$(CHECK_CASES)/clock_slew_limit.sdc)
	$(call check_layout_env,slow,$(CHECK_CASES)/clock_slew_limit.sdc,$(CHECK_ROOT)/cases/clock_slew_limit.rpt) \
	  CHECK_MODE=func CHECK_CORNER=slow $(check_layout_run) scripts/checks/flat_timing.tcl \
	  > $(CHECK_ROOT)/cases/clock_slew_limit.run.log 2>&1
	$(call check_case,clock_slew_limit,$(TIMING_SUMMARY) --clock-slew $(CHECK_ROOT)/cases/clock_slew_limit.run.log,clock pins over 0.020 ns)

# TIMING WITH FILL
# Sign-off extracts no fill, so each level's final database is timed here in
# every mode of each of its sign-off configurations, one a speed grade, at
# slow and fast, with the flow's own extraction, with every fill and with
# none. The largest loss of slack at one endpoint is taken off sign-off's
# worst slack of the same configuration, mode, corner and check. Fill that
# only the GDS holds is read from it into the session as fill of the
# database.
CHECK_FILL := $(CHECK_ROOT)/fill_timing
FILL_GDS_dla_pair = $(CHECK_PNR_ROOT)/dla_pair/dla_pair.gds
FILL_GDS_dla_top = $(FINAL_GDS_dla_top)
FILL_LAYERS_dla_pair := 134/22
FILL_LAYERS_dla_top := 1/22 5/22
FILL_ON_dla_pair := TopMetal2
FILL_ON_dla_top := Metal1
FILL_NOTE_dla_pair := The partition's TopMetal2 fill (GDS 134/22) is added as TopMetal2 fill.
FILL_NOTE_dla_top := The top's Activ and GatPoly fill (GDS 1/22 and 5/22) is added as Metal1 fill. \
  This is an upper bound, because a grounded plate at Metal1's height lies closer to every wire above than the real fill does.
FILL_SIGNOFF = $(or $(SIGNOFF_OUT_$(1)),build/signoff/$(1))/report.json
FILL_CONFIG = signoff/$(1).toml
FILL_CONFIGS := dla_pair dla_top dla_pair_150 dla_top_150

# Each mode's name, SDC file and speed grade, as the configuration's
# [[mode]] entries give them. A mode of several SDC files, or without the
# grade among its variables, stops the check.
fill_modes = $(shell $(CHECK_PYTHON) -c 'import sys, tomllib; print(" ".join(m["name"] + " " + m["sdc"][0] \
  + " " + m["vars"]["DLA_GRADE"] for m in tomllib.load(open(sys.argv[1], "rb"))["mode"] \
  if len(m["sdc"]) == 1 and "DLA_GRADE" in m.get("vars", {}) or sys.exit(1)))' $(1))

# The top reads the partition's layout models, as its flow does.
FILL_VIEWS = $(foreach level,dla_pair dla_top,$(addprefix $(CHECK_PNR_ROOT)/$(level)/$(FINAL_STAGE_$(level)),.odb .def) $(FILL_GDS_$(level))) \
  $(addprefix $(CHECK_PNR_ROOT)/dla_pair/,dla_pair.lef dla_pair_slow.lib dla_pair_fast.lib)

.PHONY: check-fill-views
check-fill-views:
	@for file in $(FILL_VIEWS); do \
	  test -s $$file || { echo "FAIL: $$file is missing; the layout must be built first"; exit 1; }; done

FILL_SHAPES := $(CHECK_KLAYOUT_PYTHON) scripts/checks/fill_shapes.py

# A log is named after the configuration, whose level gives the layout.
$(CHECK_FILL)/%.log: check-fill-views scripts/checks/fill_shapes.py scripts/checks/fill_timing.tcl
	@mkdir -p $(CHECK_FILL)/$*
	$(FILL_SHAPES) $(FILL_GDS_$(CHECK_CONFIG_LEVEL_$*)) $(addprefix --layer ,$(FILL_LAYERS_$(CHECK_CONFIG_LEVEL_$*))) \
	  --out $(CHECK_FILL)/$*.shapes
	@rm -f $@.run
	set -- $(call fill_modes,$(call FILL_CONFIG,$*)); \
	test $$# -gt 0 || { echo "FAIL: $(call FILL_CONFIG,$*) gives no mode"; exit 1; }; \
	while [ $$# -gt 2 ]; do \
	  CHECK_LEVEL=$(CHECK_CONFIG_LEVEL_$*) CHECK_STAGE=$(FINAL_STAGE_$(CHECK_CONFIG_LEVEL_$*)) CHECK_MODE=$$1 CHECK_SDC=$$2 \
	    DLA_GRADE=$$3 CHECK_SHAPES=$(CHECK_FILL)/$*.shapes CHECK_FILL_LAYER=$(FILL_ON_$(CHECK_CONFIG_LEVEL_$*)) \
	    CHECK_OUT=$(CHECK_FILL)/$* PLATFORM_DIR=$(CHECK_PLATFORM) SRAM_DIR=$(CHECK_KIT)/sg13g2_sram \
	    PNR_ROOT=$(CHECK_PNR_ROOT) RESULTS_DIR=$(CHECK_PNR_ROOT)/$(CHECK_CONFIG_LEVEL_$*) \
	    $(check_layout_run) scripts/checks/fill_timing.tcl >> $@.run 2>&1 || { tail -n 20 $@.run; exit 1; }; \
	  shift 3; \
	done
	mv $@.run $@

# $(call fill_timing,CONFIGURATION,SIGNOFF REPORT,REPORT[,LOG])
fill_level = $(CHECK_CONFIG_LEVEL_$(1))
fill_timing = $(CHECK_PYTHON) scripts/checks/fill_timing.py --level $(1) --log $(or $(4),$(CHECK_FILL)/$(1).log) \
  --signoff $(2) --config $(call FILL_CONFIG,$(1)) --setup-least $(LIMIT_FILL_SETUP_NS_$(CHECK_CONFIG_GRADE_$(1))) \
  --hold-least $(LIMIT_FILL_HOLD_NS_$(CHECK_CONFIG_GRADE_$(1))) \
  --layout $(CHECK_PNR_ROOT)/$(fill_level)/$(FINAL_STAGE_$(fill_level)).def \
  --corner slow=$(CHECK_CORNER_slow) --corner fast=$(CHECK_CORNER_fast) --note "$(FILL_NOTE_$(fill_level))" --report $(3)

check-fill-timing: $(addprefix $(CHECK_FILL)/,$(addsuffix .log,$(FILL_CONFIGS)))
	@status=0; \
	$(foreach config,$(FILL_CONFIGS),$(call fill_timing,$(config),$(call FILL_SIGNOFF,$(config)),$(CHECK_FILL)/$(config).rpt) \
	  || status=1;) \
	exit $$status

# The partition's sign-off figures with 10 ps of setup slack at slow, less
# than the fill takes.
check-fill-timing-case: $(CHECK_FILL)/dla_pair.log
	@mkdir -p $(CHECK_ROOT)/cases
	$(call check_case,fill_timing_thin_slack,$(call fill_timing,dla_pair,$(CHECK_CASES)/fill_timing_thin_slack/report.json,\
	  $(CHECK_ROOT)/cases/fill_timing_thin_slack.rpt),FAIL: dla_pair func setup at slow: sign-off slack 0.010 ns less the fill loss of)

# Sign-off figures that leave the bound 1 ps under its limit at each grade,
# against a session of two endpoints that loses 10 ps of setup with fill.
check-fill-timing-thin-bound-case:
	@mkdir -p $(CHECK_ROOT)/cases
	$(call check_case,fill_timing_thin_bound_133,$(call fill_timing,dla_pair,$(CHECK_CASES)/fill_timing_thin_bound/report_133.json,\
	  $(CHECK_ROOT)/cases/fill_timing_thin_bound_133.rpt,$(CHECK_CASES)/fill_timing_thin_bound/session.log),FAIL: dla_pair func setup at slow: sign-off slack 0.259 ns less the fill loss of 0.010 ns leaves 0.249 ns$(check_comma) under 0.250 ns)
	$(call check_case,fill_timing_thin_bound_150,$(call fill_timing,dla_pair_150,$(CHECK_CASES)/fill_timing_thin_bound/report_150.json,\
	  $(CHECK_ROOT)/cases/fill_timing_thin_bound_150.rpt,$(CHECK_CASES)/fill_timing_thin_bound/session.log),FAIL: dla_pair_150 func setup at slow: sign-off slack 0.109 ns less the fill loss of 0.010 ns leaves 0.099 ns$(check_comma) under 0.100 ns)

# The partition's session log without the shift mode at fast.
check-fill-timing-mode-case: $(CHECK_FILL)/dla_pair.log
	@mkdir -p $(CHECK_ROOT)/cases
	grep -v -E '^FILL TIMING \S+ shift fast ' $(CHECK_FILL)/dla_pair.log > $(CHECK_ROOT)/cases/fill_timing_no_shift_fast.session
	$(call check_case,fill_timing_no_shift_fast,$(call fill_timing,dla_pair,$(CHECK_CASES)/fill_timing_thin_slack/report.json,\
	  $(CHECK_ROOT)/cases/fill_timing_no_shift_fast.rpt,$(CHECK_ROOT)/cases/fill_timing_no_shift_fast.session),fill is not timed in mode shift at fast)

# The partition's GDS without its TopMetal2 fill.
check-fill-timing-gds-case: check-fill-views
	@mkdir -p $(CHECK_ROOT)/cases
	$(CHECK_KLAYOUT_PYTHON) $(CHECK_CASES)/strip_layer.py $(FILL_GDS_dla_pair) $(CHECK_ROOT)/cases/fill_timing_no_tm2.gds 134/22
	$(call check_case,fill_timing_no_tm2,$(FILL_SHAPES) $(CHECK_ROOT)/cases/fill_timing_no_tm2.gds --layer 134/22 \
	  --out $(CHECK_ROOT)/cases/fill_timing_no_tm2.shapes,has no fill on 134/22 in dla_pair)

# HAND-OFF VIEWS
# Each level's hand-off views, timed as a macro in a wrapper netlist in one
# session a corner, and its netlist read with each corner's SPEF in another.
# make handoff runs the check and its two cases, which are copies of the
# partition's hand-off with one pin of its LEF renamed or with one net left
# out of its slow SPEF.
CHECK_HANDOFF_ROOT ?= $(or $(HANDOFF_ROOT),build/handoff)
CHECK_HANDOFF_CASE := $(CHECK_ROOT)/cases/handoff_pin_renamed

# The macros in a level's netlist: the kit's SRAMs, and in the top the
# partition as its own hand-off gives it.
check_handoff_macros = $(addprefix --macro-lef ,$(CHECK_SRAM_LEFS)) \
  $(foreach corner,slow typ fast,$(addprefix --macro-liberty $(corner)=,$(call check_sram_liberty,$(corner)))) \
  $(if $(filter dla_top,$(1)),--macro-lef $(CHECK_HANDOFF_ROOT)/dla_pair/dla_pair.lef \
    $(foreach corner,slow typ fast,--macro-liberty $(corner)=$(CHECK_HANDOFF_ROOT)/dla_pair/dla_pair_$(corner).lib))

# $(call check_handoff,LEVEL,VIEWS,OUTPUT,TIMED PORTS)
check_handoff = $(CHECK_PYTHON) scripts/handoff/check_views.py --level $(1) --views $(2) --out $(3) --modes "$(HANDOFF_MODES)" \
  --tool "taskset -c $(CHECK_CPUS) $(PNR) -exit -no_splash -threads $(CHECK_THREADS)" \
  --tech-lef $(CHECK_PLATFORM)/lef/sg13g2_tech.lef --cell-lef $(CHECK_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(foreach corner,slow typ fast,--cell-liberty $(corner)=$(CHECK_PLATFORM)/lib/sg13g2_stdcell_$(CHECK_CORNER_$(corner)).lib) \
  $(call check_handoff_macros,$(1)) --timed "$(4)"

.PHONY: check-handoff-case check-handoff-spef-case
check-handoff-case:
	rm -rf $(CHECK_HANDOFF_CASE)
	mkdir -p $(CHECK_HANDOFF_CASE)
	ln -s $(abspath $(CHECK_HANDOFF_ROOT)/dla_pair)/* $(CHECK_HANDOFF_CASE)/
	rm $(CHECK_HANDOFF_CASE)/dla_pair.lef
	sed -f tests/cases/handoff/pin_renamed.sed $(CHECK_HANDOFF_ROOT)/dla_pair/dla_pair.lef > $(CHECK_HANDOFF_CASE)/dla_pair.lef
	$(call check_case,handoff_pin_renamed,$(call check_handoff,dla_pair,$(CHECK_HANDOFF_CASE),$(CHECK_HANDOFF_CASE)/check,link_*),FAIL: dla_pair slow: link_valid[1] is in the Liberty but not in the LEF)

CHECK_HANDOFF_SPEF_CASE := $(CHECK_ROOT)/cases/handoff_net_dropped

check-handoff-spef-case:
	rm -rf $(CHECK_HANDOFF_SPEF_CASE)
	mkdir -p $(CHECK_HANDOFF_SPEF_CASE)
	ln -s $(abspath $(CHECK_HANDOFF_ROOT)/dla_pair)/* $(CHECK_HANDOFF_SPEF_CASE)/
	rm $(CHECK_HANDOFF_SPEF_CASE)/dla_pair_slow.spef
	awk -f tests/cases/handoff/net_dropped.awk $(CHECK_HANDOFF_ROOT)/dla_pair/dla_pair_slow.spef \
	  > $(CHECK_HANDOFF_SPEF_CASE)/dla_pair_slow.spef
	$(call check_case,handoff_net_dropped,$(call check_handoff,dla_pair,$(CHECK_HANDOFF_SPEF_CASE),$(CHECK_HANDOFF_SPEF_CASE)/check,link_*),FAIL: dla_pair slow: dla_pair_slow.spef leaves 1 unannotated and 0 partially annotated drivers)
