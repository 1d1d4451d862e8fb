include tools/tools.mk

SYNTH_ROOT := build/synth
SIGNOFF_ROOT := build/signoff
SDC_dla_pair := constraints/dla_pair.flow.sdc
SDC_dla_top := constraints/dla_top.flow.sdc
include flow/flow.mk
include scripts/checks.mk
include scripts/reports.mk
include flow/atpg/atpg.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref

# SOURCES
# The design files give the RTL of each level, in reading order.
design_files = $(shell python3 -c 'import functools, json, sys; print(" ".join(functools.reduce(dict.get, sys.argv[2].split("."), json.load(open(sys.argv[1])))))' $(1) $(2))
PAIR_RTL := $(call design_files,designs/dla_pair.json,files)
TOP_RTL := $(call design_files,design.json,files)
PAIR_SDC := $(wildcard constraints/dla_pair.*.sdc) constraints/electrical.sdc constraints/grade.sdc $(SDC_HELPER)
TOP_SDC := $(wildcard constraints/dla_top.*.sdc) constraints/electrical.sdc constraints/grade.sdc $(SDC_HELPER)

.PHONY: all model synth synth-pair synth-top bench check check-pair check-top equiv-pair early early-pair early-top ci

all: synth

# SYNTHESIS
# The partition is built on its own; the top keeps dla_pair as a black box
# with the ports of its RTL. A constraint that the synthesis can't apply
# fails the run. Each level depends on the content of its RTL, constraints,
# script and the kit's slow views, on the tool's version and on the grade
# (CONTENT STAMPS in flow/flow.mk).
synth: synth-pair synth-top
synth-pair: $(SYNTH_ROOT)/dla_pair/dla_pair.v
synth-top: $(SYNTH_ROOT)/dla_top/dla_top.v

SYNTH_KIT := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_slow_1p08V_125C.lib \
  $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

$(eval $(call content_stamp,$(SYNTH_ROOT)/dla_pair/dla_pair.v,$(PAIR_RTL) $(PAIR_SDC) $(SYNTH_SCRIPT) $(SYNTH_KIT),SYNTH_VERSION FLOW_GRADE))
$(eval $(call content_stamp,$(SYNTH_ROOT)/dla_top/dla_top.v,$(TOP_RTL) $(TOP_SDC) $(SYNTH_SCRIPT) $(SYNTH_KIT),SYNTH_VERSION FLOW_GRADE))

$(SYNTH_ROOT)/dla_pair/dla_pair.v: $(call stamp_of,$(SYNTH_ROOT)/dla_pair/dla_pair.v)
	@mkdir -p $(@D)
	DLA_GRADE=$(FLOW_GRADE) $(call synth_run,dla_pair,$(@D),constraints/dla_pair.func.sdc,,$(PAIR_RTL),$(@D)/synth.log)
	cat $(@D)/counts.rpt

$(SYNTH_ROOT)/dla_top/dla_top.v: $(call stamp_of,$(SYNTH_ROOT)/dla_top/dla_top.v)
	@mkdir -p $(@D)
	DLA_GRADE=$(FLOW_GRADE) $(call synth_run,dla_top,$(@D),constraints/dla_top.func.sdc,dla_pair,$(TOP_RTL),$(@D)/synth.log)
	cat $(@D)/counts.rpt

# DESIGN FILES OF THE 150 MHZ GRADE
# Each level's design file with the grade's clock periods from its locked
# limits, which sign-off's bench and power workload take. Generated and
# committed, since sign-off reads them.
design_150.json: design.json signoff/dla_top_150.limits.toml scripts/grade_design.py
	python3 scripts/grade_design.py $< signoff/dla_top_150.limits.toml $@

designs/dla_pair_150.json: designs/dla_pair.json signoff/dla_pair_150.limits.toml scripts/grade_design.py
	python3 scripts/grade_design.py $< signoff/dla_pair_150.limits.toml $@

# TESTBENCH
# Every run that design.json lists, on the RTL, in the simulator. The bench's
# own models stand in for the kit cells: the two SRAM macros, which plant the
# faults of +sram_fault in BIST runs, and the two hand-placed cells.
BENCH_FILES := $(TOP_RTL) $(call design_files,design.json,bench.files)
BENCH_RUNS := $(shell python3 -c 'import json; print(" ".join(run.lstrip("+").replace(" +", ",") for run in json.load(open("design.json"))["bench"]["plusargs"]))')
BENCH_MODELS := $(wildcard tb/models/*.v tb/models/*.sv)
BENCH_ROOT := build/sim

comma := ,

# A log is named after its test alone, since a long +sram_fault list would
# make the file name too long. A run that leaves no log, or whose log reports
# a failed assertion, fails.
bench:
	@rm -rf $(BENCH_ROOT)
	@mkdir -p $(BENCH_ROOT)
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_ROOT)/$${run%%$(comma)*}.log; \
	  $(call sim_run,dla_tb,1,$(BENCH_MODELS) $(BENCH_FILES) +$${run//$(comma)/ +}) > $$log 2>&1 || true; \
	  echo "$${run%%$(comma)*}: $$(tail -1 $$log)"; \
	done
	test "$$(ls $(BENCH_ROOT)/*.log | wc -l)" = $(words $(BENCH_RUNS))
	! grep -L 'BENCH PASS' $(BENCH_ROOT)/*.log | grep .
	! grep -E '$(SIM_FAILED)' $(BENCH_ROOT)/*.log

# Release 1.6's select_test_clock changed test_mode with axi_clk high at
# 150 MHz. Put back into a copy of the bench, it must fail test=bist there.
BENCH_CLOCK_CASE := $(CHECK_ROOT)/bench_clock_case
.PHONY: check-bench-clock-case
check-bench-clock-case:
	@rm -rf $(BENCH_CLOCK_CASE)
	@mkdir -p $(BENCH_CLOCK_CASE)
	cp tb/dla_tb.sv $(BENCH_CLOCK_CASE)/dla_tb.sv
	patch -s --no-backup-if-mismatch $(BENCH_CLOCK_CASE)/dla_tb.sv tests/cases/select_test_clock_1_6.patch
	$(call check_case,bench_clock_select,$(call sim_run,dla_tb,1,$(BENCH_MODELS) \
	  $(patsubst tb/dla_tb.sv,$(BENCH_CLOCK_CASE)/dla_tb.sv,$(BENCH_FILES)) +test=bist +period_ns=6.666),BENCH FAIL \
	  test_mode changed to 1 with clk 0$(check_comma) axi_clk 1 and tck 0$(check_comma) not all low)

# An apply that stops being pending on its commit's edge lets a capture
# start before the new setting reaches out_sample. Put into a copy of the
# RTL, it must fail test=delay_update with a capture that mixes the two.
BENCH_CAPTURE_CASE := $(CHECK_ROOT)/bench_capture_case
.PHONY: check-bench-capture-case
check-bench-capture-case:
	@rm -rf $(BENCH_CAPTURE_CASE)
	@mkdir -p $(BENCH_CAPTURE_CASE)
	cp rtl/update_sequencer.sv $(BENCH_CAPTURE_CASE)/update_sequencer.sv
	patch -s --no-backup-if-mismatch $(BENCH_CAPTURE_CASE)/update_sequencer.sv tests/cases/apply_pending_at_commit.patch
	$(call check_case,bench_capture_commit,$(call sim_run,dla_tb,1,$(BENCH_MODELS) \
	  $(patsubst rtl/update_sequencer.sv,$(BENCH_CAPTURE_CASE)/update_sequencer.sv,$(BENCH_FILES)) +test=delay_update),BENCH FAIL \
	  capture_commit: COMMIT_DELAY 0$(check_comma) capture mixes two delay settings)

# SIGN-OFF OF THE SOURCES
check: check-pair check-top
check-pair:
	signoff run signoff/dla_pair.toml --only lock,design,bench -j $(TOOL_THREADS) --out $(SIGNOFF_ROOT)/dla_pair.check
check-top:
	signoff run signoff/dla_top.toml --only lock,design,bench -j $(TOOL_THREADS) --out $(SIGNOFF_ROOT)/dla_top.check

# EQUIVALENCE
# Proves a netlist of the partition equal to its RTL: by default the
# synthesized one, in CI the placed one with its scan chains. The chains
# drive scan_out, which the RTL ties low, so the reference leaves scan_out
# out and the netlist's copy keeps it as an inner wire.
EQUIV_NETLIST ?= $(SYNTH_ROOT)/dla_pair/dla_pair.v
EQUIV_DIR := $(SYNTH_ROOT)/dla_pair/equiv
PAIR_LIBERTY := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_slow_1p08V_125C.lib

equiv-pair: $(SYNTH_ROOT)/dla_pair/dla_pair.v $(EQUIV_NETLIST)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(call equiv_unscan,$(EQUIV_NETLIST),$(EQUIV_DIR)/in/netlist.v)
	cp -r $(SYNTH_ROOT)/dla_pair/hints $(EQUIV_DIR)/in/hints
	$(call equiv_reference,dla_pair,$(PAIR_LIBERTY),scan_out,$(PAIR_RTL),$(EQUIV_DIR)/in/reference.v)
	$(call equiv_run,$(EQUIV_DIR),$(EQUIV_JOB_dla_pair),$(KIT))

# EARLY SIGN-OFF
# Constraints and taps of each level before routing. The top is judged with
# the partition's timing views where all three corners exist, else without
# the partition's arcs.
EARLY_dla_pair ?= $(SYNTH_ROOT)/dla_pair/dla_pair.v
EARLY_dla_top ?= $(SYNTH_ROOT)/dla_top/dla_top.v
PAIR_VIEWS_DIR := $(PNR_ROOT)/dla_pair
PAIR_VIEWS_BUILT := $(and $(wildcard $(PAIR_VIEWS_DIR)/dla_pair_slow.lib),$(wildcard $(PAIR_VIEWS_DIR)/dla_pair_typ.lib),$(wildcard $(PAIR_VIEWS_DIR)/dla_pair_fast.lib))
EARLY_PAIR_VIEWS := $(if $(PAIR_VIEWS_BUILT),$(PAIR_VIEWS_DIR),$(SYNTH_ROOT)/dla_top)

# Each level at each speed grade: GRADE_SUFFIX=_150 takes the 150 MHz
# configurations.
GRADE_SUFFIX ?=

early: early-pair early-top
early-pair: $(EARLY_dla_pair)
	signoff run signoff/dla_pair$(GRADE_SUFFIX).toml --early $(EARLY_dla_pair) -j $(TOOL_THREADS) \
	  --out $(SIGNOFF_ROOT)/dla_pair$(GRADE_SUFFIX).early
early-top: $(EARLY_dla_top)
	signoff run signoff/dla_top$(GRADE_SUFFIX).toml -D pair_views=$(EARLY_PAIR_VIEWS) --early $(EARLY_dla_top) \
	  -j $(TOOL_THREADS) --out $(SIGNOFF_ROOT)/dla_top$(GRADE_SUFFIX).early

# CONTINUOUS INTEGRATION
# Sign-off checks of the sources in CI, one list per level.
CI_CHECKS_dla_pair ?= lock,design,bench,coverage,mutants
CI_CHECKS_dla_top ?= lock,design,bench,coverage,mutants

model:
	python3 -m pytest -q model

# Each level is checked at both speed grades.
CI_GRADE_SUFFIXES := "" _150

ci: design_150.json designs/dla_pair_150.json
	$(MAKE) model
	$(MAKE) check-bench-clock-case
	$(MAKE) check-bench-capture-case
	$(MAKE) atpg-ci
	for suffix in $(CI_GRADE_SUFFIXES); do \
	  signoff run signoff/dla_top$$suffix.toml --only $(CI_CHECKS_dla_top) -j $(TOOL_THREADS) \
	    --out $(SIGNOFF_ROOT)/dla_top$$suffix.check; \
	  signoff run signoff/dla_pair$$suffix.toml --only $(CI_CHECKS_dla_pair) -j $(TOOL_THREADS) \
	    --out $(SIGNOFF_ROOT)/dla_pair$$suffix.check; \
	done
	$(MAKE) synth
	$(MAKE) pnr-check
	$(MAKE) equiv-pair EQUIV_NETLIST=$(PNR_ROOT)/dla_pair/3_place.v
	$(MAKE) dla_pair-abstract
	for suffix in $(CI_GRADE_SUFFIXES); do \
	  $(MAKE) early-pair EARLY_dla_pair=$(PNR_ROOT)/dla_pair/3_place.def GRADE_SUFFIX=$$suffix; \
	  $(MAKE) early-top EARLY_dla_top=$(PNR_ROOT)/dla_top/3_place.def GRADE_SUFFIX=$$suffix; \
	done

# SIGN-OFF AND HAND-OFF
# Kept by physical design. signoff rebuilds both levels from an empty layout
# folder through synthesis, layout and GDS, then runs the partition's
# sign-off and the top's at each speed grade, on the same layouts, and last
# the project's own checks on the views that sign-off extracted. The top's
# levels check reads the partition's run of the same grade. The runs go one
# at a time.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= $(TOOL_THREADS)
SIGNOFF_OUT_dla_pair := $(SIGNOFF_ROOT)/dla_pair
SIGNOFF_OUT_dla_top := $(SIGNOFF_ROOT)/dla_top
SIGNOFF_OUT_dla_pair_150 := $(SIGNOFF_ROOT)/dla_pair_150
SIGNOFF_OUT_dla_top_150 := $(SIGNOFF_ROOT)/dla_top_150
HANDOFF_ROOT := build/handoff

.PHONY: signoff signoff-pair signoff-top signoff-pair-150 signoff-top-150 handoff handoff-pair handoff-top handoff-patterns \
  layout-picture

signoff:
	rm -rf $(PNR_ROOT) $(SYNTH_ROOT)/dla_pair $(SYNTH_ROOT)/dla_top
	$(MAKE) synth
	$(MAKE) pnr-gds dla_pair-abstract
	$(MAKE) signoff-pair
	$(MAKE) signoff-pair-150
	$(MAKE) signoff-top
	$(MAKE) signoff-top-150
	$(MAKE) -k own-checks CHECK_VIEWS=signoff

signoff-pair: $(PNR_ROOT)/dla_pair/dla_pair.gds
	signoff run signoff/dla_pair.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT_dla_pair)

signoff-pair-150: $(PNR_ROOT)/dla_pair/dla_pair.gds designs/dla_pair_150.json
	signoff run signoff/dla_pair_150.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT_dla_pair_150)

signoff-top: $(PNR_ROOT)/dla_top/dla_top.gds dla_pair-abstract
	signoff run signoff/dla_top.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT_dla_top)

signoff-top-150: $(PNR_ROOT)/dla_top/dla_top.gds dla_pair-abstract design_150.json
	signoff run signoff/dla_top_150.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT_dla_top_150)

# Views for chip integration, one folder a level: GDS and LEF from the final
# layout, each mode's SDC at each speed grade as write_sdc gives it from the
# final layout, with nothing sourced, the integration notes with the clocks
# and budgets of both grades, the netlist and each corner's SPEF from the level's
# sign-off run, and each corner's Liberty written from the final layout with
# that corner's SPEF. The views are then timed as a macro in a session of
# their own for each corner, the netlist is read with each SPEF, and the
# check must turn down its bad cases. The ports named here must carry arcs
# in the models.
HANDOFF_CORNERS := slow typ fast
# The modes at 133.33 MHz, then at 150 MHz.
HANDOFF_MODES := func shift capture bist func_150 shift_150 capture_150 bist_150
HANDOFF_TIMED_dla_pair := link_* ref_pulse cfg_* coef_* bist_* out_* sts_*
HANDOFF_TIMED_dla_top := link_* ref_pulse s_axi_* out_* irq tms tdi tdo
HANDOFF_CHECK_FILES := scripts/handoff/check_views.py scripts/handoff/check_views.tcl scripts/handoff/annotation.tcl

# $(call handoff_spef,LEVEL,CORNER)
handoff_spef = $(SIGNOFF_OUT_$(1))/parasitics/$(CHECK_CORNER_$(2)).spef

# The models are written apart from the layout's own, which the top's flow
# reads, and the top's are timed through the partition's hand-off model of
# the same corner.
HANDOFF_MODELS := $(HANDOFF_ROOT)/models
HANDOFF_BLOCKS_dla_top := dla_pair

define handoff_model
$(call content_stamp,$(HANDOFF_MODELS)/$(1)/$(1)_$(2).lib,$(PNR_ROOT)/$(1)/$(FINAL_STAGE_$(1)).odb flow/lib/abstract.tcl \
  $(call handoff_spef,$(1),$(2)) $(PNR_COMMON_$(1)) \
  $(foreach block,$(HANDOFF_BLOCKS_$(1)),$(PNR_ROOT)/$(block)/$(block).lef $(HANDOFF_MODELS)/$(block)/$(block)_$(2).lib),$(PNR_VALUES_$(1)))

$(HANDOFF_MODELS)/$(1)/$(1)_$(2).lib: $(call stamp_of,$(HANDOFF_MODELS)/$(1)/$(1)_$(2).lib)
	@mkdir -p $$(@D)
	$$(call pnr_run,$(1),flow/lib/abstract.tcl,handoff_$(2),ABSTRACT_STAGE=$(FINAL_STAGE_$(1)) ABSTRACT_CORNER=$(2) \
	  ABSTRACT_SPEF=$(call handoff_spef,$(1),$(2)) ABSTRACT_LIBERTY=$$@ ABSTRACT_BLOCK_VIEWS=$(HANDOFF_MODELS))
endef
$(foreach level,dla_pair dla_top,$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_model,$(level),$(corner)))))

define handoff_level
# Sign-off extracts each corner from the routed DEF and writes the netlist
# that its parasitics annotate. It leaves its own copy of that DEF, which
# must still be the layout's.
HANDOFF_SIGNOFF_$(1) := $(SIGNOFF_OUT_$(1))/layout/final.v $(SIGNOFF_OUT_$(1))/layout/final.def \
  $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_spef,$(1),$(corner)))
$$(HANDOFF_SIGNOFF_$(1)):
	@echo "FAIL: $$@ is missing: the hand-off takes the netlist and parasitics of the sign-off run (make signoff)"
	@exit 1

handoff-$(2): $(addprefix $(PNR_ROOT)/$(1)/,$(1).gds $(1).lef $(foreach mode,$(HANDOFF_MODES),$(1).$(mode).sdc)) \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_MODELS)/$(1)/$(1)_$(corner).lib) $$(HANDOFF_SIGNOFF_$(1)) $(HANDOFF_CHECK_FILES)
	@for file in $$(HANDOFF_SIGNOFF_$(1)); do \
	  test -s $$$$file || { echo "FAIL: $$$$file is empty: run the sign-off of $(1) again"; exit 1; }; done
	@grep -v '^#' $(PNR_ROOT)/$(1)/$(FINAL_STAGE_$(1)).def | cmp -s - $(SIGNOFF_OUT_$(1))/layout/final.def || { \
	  echo "FAIL: $(PNR_ROOT)/$(1)/$(FINAL_STAGE_$(1)).def is not the layout that $(SIGNOFF_OUT_$(1)) signed off: run the sign-off again"; exit 1; }
	rm -rf $(HANDOFF_ROOT)/$(1) $(HANDOFF_ROOT)/check/$(1)
	mkdir -p $(HANDOFF_ROOT)/$(1)
	cp $(addprefix $(PNR_ROOT)/$(1)/,$(1).gds $(1).lef $(foreach mode,$(HANDOFF_MODES),$(1).$(mode).sdc)) \
	  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_MODELS)/$(1)/$(1)_$(corner).lib) $(HANDOFF_ROOT)/$(1)/
	cp $(SIGNOFF_OUT_$(1))/layout/final.v $(HANDOFF_ROOT)/$(1)/$(1).v
	cp doc/integration.rst $(HANDOFF_ROOT)/$(1)/integration.rst
	$(foreach corner,$(HANDOFF_CORNERS),cp $(call handoff_spef,$(1),$(corner)) $(HANDOFF_ROOT)/$(1)/$(1)_$(corner).spef;)
	$(call check_handoff,$(1),$(HANDOFF_ROOT)/$(1),$(HANDOFF_ROOT)/check/$(1),$(HANDOFF_TIMED_$(1)))
endef
$(eval $(call handoff_level,dla_pair,pair))
$(eval $(call handoff_level,dla_top,top))

# The top's netlist is read with the partition's hand-off views.
handoff-top: handoff-pair

# The whole block's stuck-at patterns go with the top: the pattern file,
# its fault classes and report, and the bench that replays it with the port
# wiring written for the block. They must come from the netlists that are
# handed off.
HANDOFF_ATPG_FILES := $(ATPG_ROOT)/block/patterns.txt $(ATPG_ROOT)/block/faults.txt $(ATPG_ROOT)/block/report.json \
  $(REPLAY_ROOT)/block/patterns/replay_ports.svh $(REPLAY_ROOT)/block/patterns/summary.txt
handoff-patterns: handoff-top
	@for file in $(HANDOFF_ATPG_FILES) $(ATPG_MODEL_ROOT)/netlists.sha256; do \
	  test -s $$file || { echo "FAIL: $$file is missing: run make check-atpg after make signoff"; exit 1; }; done
	@sha256sum --quiet -c $(ATPG_MODEL_ROOT)/netlists.sha256 || { \
	  echo "FAIL: the patterns were generated from other netlists than the ones signed off: run make check-atpg again"; exit 1; }
	@grep -q '^REPLAY PASS' $(REPLAY_ROOT)/block/patterns/summary.txt || { \
	  echo "FAIL: the block's patterns did not pass their replay"; exit 1; }
	mkdir -p $(HANDOFF_ROOT)/dla_top/patterns
	cp $(ATPG_ROOT)/block/patterns.txt $(HANDOFF_ROOT)/dla_top/patterns/dla_top.patterns
	cp $(ATPG_ROOT)/block/faults.txt $(HANDOFF_ROOT)/dla_top/patterns/dla_top.faults
	cp $(ATPG_ROOT)/block/report.json $(HANDOFF_ROOT)/dla_top/patterns/dla_top.atpg.json
	cp tb/atpg/replay_tb.sv $(REPLAY_ROOT)/block/patterns/replay_ports.svh $(HANDOFF_ROOT)/dla_top/patterns/

handoff: handoff-pair handoff-top handoff-patterns
	$(MAKE) check-handoff-case check-handoff-spef-case

# The routed levels without their supply straps, for the documents: each
# level whole and two crops of the top, at the link band over u_pair0 and at
# the output gap. Wires and fill cells are hidden.
LAYOUT_RENDER = LAYOUT_COMMENT="generated by make $@ (layout-picture) from $(PNR_ROOT)" \
  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash scripts/render_layout.tcl
LAYOUT_LEFS_dla_top := $(PNR_VIEW_LEFS) $(PNR_ROOT)/dla_pair/dla_pair.lef
LAYOUT_LABELS_dla_top := {u_coefficient_bank.g_macro\[0\].u_sram.u_macro} {coefficient macro 0} \
  {u_coefficient_bank.g_macro\[1\].u_sram.u_macro} {coefficient macro 1} \
  {u_calibration.u_buffer.g_macro\[0\].u_sram.u_macro} {capture macro A} \
  {u_calibration.u_buffer.g_macro\[1\].u_sram.u_macro} {capture macro B}
LAYOUT_LABELS_dla_pair := {g_channel\[0\].u_channel.u_lane_buffer.u_macro} {lane buffer, channel 0} \
  {g_channel\[1\].u_channel.u_lane_buffer.u_macro} {lane buffer, channel 1}

doc/images/dla_top.png: $(PNR_ROOT)/dla_top/$(TOP_FINAL).odb scripts/render_layout.tcl
	LAYOUT_DEF=$(PNR_ROOT)/dla_top/$(TOP_FINAL).def LAYOUT_IMAGE=$@ LAYOUT_WIDTH=1600 LAYOUT_VIEW=placement \
	LAYOUT_LABELS='$(LAYOUT_LABELS_dla_top)' LAYOUT_LEFS="$(LAYOUT_LEFS_dla_top)" $(LAYOUT_RENDER)

doc/images/dla_top_band.png: $(PNR_ROOT)/dla_top/$(TOP_FINAL).odb scripts/render_layout.tcl
	LAYOUT_DEF=$(PNR_ROOT)/dla_top/$(TOP_FINAL).def LAYOUT_IMAGE=$@ LAYOUT_WIDTH=1200 LAYOUT_VIEW=placement \
	LAYOUT_AREA="440 1366.4 560 1436.4" LAYOUT_LEFS="$(LAYOUT_LEFS_dla_top)" $(LAYOUT_RENDER)

doc/images/dla_top_output_gap.png: $(PNR_ROOT)/dla_top/$(TOP_FINAL).odb scripts/render_layout.tcl
	LAYOUT_DEF=$(PNR_ROOT)/dla_top/$(TOP_FINAL).def LAYOUT_IMAGE=$@ LAYOUT_WIDTH=1000 LAYOUT_VIEW=placement \
	LAYOUT_AREA="2160 0 2520 360" LAYOUT_LEFS="$(LAYOUT_LEFS_dla_top)" $(LAYOUT_RENDER)

doc/images/dla_pair.png: $(PNR_ROOT)/dla_pair/6_eco.odb scripts/render_layout.tcl
	LAYOUT_DEF=$(PNR_ROOT)/dla_pair/6_eco.def LAYOUT_IMAGE=$@ LAYOUT_WIDTH=800 LAYOUT_VIEW=placement \
	LAYOUT_LABELS='$(LAYOUT_LABELS_dla_pair)' LAYOUT_LEFS="$(PNR_VIEW_LEFS)" $(LAYOUT_RENDER)

# The spare clusters of each level, with the 150 um that each one covers.
# The level's final stage is found from the stem, in a second expansion.
.SECONDEXPANSION:
doc/images/spares_%.svg: $(PNR_ROOT)/%/$$(FINAL_STAGE_$$*).odb scripts/reports/spare_map.py
	python3 scripts/reports/spare_map.py --def $(PNR_ROOT)/$*/$(FINAL_STAGE_$*).def $(addprefix --lef ,$(PNR_VIEW_LEFS)) \
	  $(if $(filter dla_top,$*),--lef $(PNR_ROOT)/dla_pair/dla_pair.lef --width 1600,--width 600) \
	  --source "$(PNR_ROOT)/$*/$(FINAL_STAGE_$*).def by make layout-picture" $@

layout-picture: doc/images/dla_top.png doc/images/dla_top_band.png doc/images/dla_top_output_gap.png \
  doc/images/dla_pair.png doc/images/spares_dla_top.svg doc/images/spares_dla_pair.svg
