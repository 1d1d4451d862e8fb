# PHYSICAL FLOW
# Each stage reads the database of the one before and saves its own. Every
# result depends on the content of what it reads and on the settings that
# change it (CONTENT STAMPS below), so make restarts at the first stage whose
# script, input or setting changed, and a touched file rebuilds nothing.

# The tool itself comes from tools/tools.mk, which is read first.
PNR ?= $(error PNR is not set: read tools/tools.mk before flow/flow.mk)
PNR_ROOT ?= build/pnr
PNR_THREADS ?= $(or $(TOOL_THREADS),4)
PNR_CPUS ?= 0-3
SYNTH_ROOT ?= build/synth
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

NETLIST_dla_pair ?= $(SYNTH_ROOT)/dla_pair/dla_pair.v
NETLIST_NEW_dla_top ?= $(SYNTH_ROOT)/dla_top/dla_top.v

# The top is laid out from release 1.9's netlist, the base of a later
# metal-only change (METAL-ONLY ECO OF THE TOP below). Synthesis of the
# current RTL gives the same netlist, which the patch of that change checks.
NETLIST_dla_top ?= flow/dla_top/release_1.9.v
SDC_dla_pair ?= constraints/dla_pair.flow.sdc
SDC_dla_top ?= constraints/dla_top.flow.sdc

# SPEED GRADE
# Both levels are laid out once, at the faster of the two speed grades that
# they are signed off at (constraints/grade.sdc).
FLOW_GRADE ?= 150

# The flow's constraints source the level's other files, the grades and
# the sign-off helper.
SDC_HELPER := /opt/signoff/sdc.tcl
PNR_CONSTRAINTS_dla_pair := $(sort $(SDC_dla_pair) $(wildcard constraints/dla_pair.*.sdc) constraints/electrical.sdc \
  constraints/grade.sdc) $(SDC_HELPER)
PNR_CONSTRAINTS_dla_top := $(sort $(SDC_dla_top) $(wildcard constraints/dla_top.*.sdc) constraints/electrical.sdc \
  constraints/grade.sdc) $(SDC_HELPER)

# CONTENT STAMPS
# A result depends on its stamp alone, a file that holds the values of the
# settings that change the result and the hash of every file that it reads.
# The stamp's rule runs on every call, after the files it hashes are made,
# and rewrites the stamp only when that text changes. The stamp of
# build/pnr/dla_pair/6_eco.odb is build/pnr/dla_pair/stamps/6_eco.odb.stamp.
stamp_of = $(dir $(1))stamps/$(notdir $(1)).stamp

# $(call stamp_write,VARIABLES), the recipe of a stamp whose prerequisites
# are the files that it hashes
define stamp_write
@mkdir -p $(@D)
@{ $(foreach name,$(1),printf '%s\n' '$(name)=$($(name))';) sha256sum $(filter-out FORCE,$^); } > $@.part
@if cmp -s $@.part $@; then rm $@.part; else mv $@.part $@; echo "$@: inputs changed"; fi
endef

# $(call content_stamp,RESULT,FILES,VARIABLES)
define content_stamp
$(call stamp_of,$(1)): $(2) FORCE
	$$(call stamp_write,$(3))
endef

.PHONY: FORCE
FORCE:

# LAYOUT INPUTS
# Kit files are hashed at all three corners, whatever corners a session
# reads. The top's stages read the partition's LEF and the models of their
# session's corners (block_views).
MACRO_dla_pair := RM_IHPSG13_2P_256x16_c2_bm_bist
MACRO_dla_top := RM_IHPSG13_1P_256x48_c2_bm_bist
BLOCKS_dla_top := dla_pair

pnr_kit = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef/$(MACRO_$(1)).lef \
  $(foreach suffix,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,$(PLATFORM_DIR)/lib/sg13g2_stdcell_$(suffix).lib) \
  $(foreach suffix,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C,$(SRAM_DIR)/lib/$(MACRO_$(1))_$(suffix).lib) \
  $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/rcx_patterns.rules

block_views = $(foreach block,$(BLOCKS_$(1)),$(PNR_ROOT)/$(block)/$(block).lef \
  $(foreach corner,$(2),$(PNR_ROOT)/$(block)/$(block)_$(corner).lib))

# The hooks are hashed as a folder, so that a new hook point runs the
# stages again.
PNR_HOOK_FILES := $(wildcard $(PNR_HOOKS)/*.tcl)

# What every session of a level reads: the flow's procedures, the level's
# settings and constraints, and the kit. The stages read the hooks as well.
PNR_COMMON_dla_pair := flow/lib/flow.tcl flow/lib/fill.json flow/dla_pair/setup.tcl $(PNR_CONSTRAINTS_dla_pair) \
  $(call pnr_kit,dla_pair)
PNR_COMMON_dla_top := flow/lib/flow.tcl flow/lib/fill.json flow/dla_top/setup.tcl $(PNR_CONSTRAINTS_dla_top) \
  $(call pnr_kit,dla_top)

# Settings that every session of a level runs with. The thread count is
# kept, since the router's results are not shown to be the same at every
# count.
PNR_VALUES_dla_pair := PNR_VERSION PNR_THREADS FLOW_GRADE SDC_dla_pair
PNR_VALUES_dla_top := PNR_VERSION PNR_THREADS FLOW_GRADE SDC_dla_top

# TOPMETAL2 ROWS OVER THE PARTITION
# The top's TopMetal2 straps cross each partition in rows 10 um wide every
# 25 um, the first centred 14.36 um above the partition's lower edge. The
# partition's TopMetal2 fill keeps out of these rows, and the top's power
# stage fails if a strap over a partition leaves them.
PAIR_TM2_ROWS := 14.36 25.0 10.0
POWER_VALUES_dla_top := PAIR_TM2_ROWS

# $(call pnr_run,DESIGN,SCRIPT,LOG[,MORE_VARIABLES])
# The variables given last win over the ones before them.
define pnr_run
	@mkdir -p $(PNR_ROOT)/$(1)/logs $(PNR_ROOT)/$(1)/reports
	DLA_GRADE=$(FLOW_GRADE) DESIGN_NAME=$(1) NETLIST=$(NETLIST_$(1)) SDC_FILE=$(SDC_$(1)) PAIR_TM2_ROWS="$(PAIR_TM2_ROWS)" \
	PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) PNR_ROOT=$(PNR_ROOT) \
	RESULTS_DIR=$(PNR_ROOT)/$(1) REPORTS_DIR=$(PNR_ROOT)/$(1)/reports $(4) \
	taskset -c $(PNR_CPUS) $(PNR) -exit -no_splash -threads $(PNR_THREADS) \
	  -log $(PNR_ROOT)/$(1)/logs/$(3).log $(2)
endef

# STAGES OF ONE LEVEL
# $(call pnr_level,DESIGN)
# The top's placement reads the partition's slow model, its clock tree and
# routing the fast one as well, and its ECO all three.
define pnr_level
$(call content_stamp,$(PNR_ROOT)/$(1)/1_floorplan.odb,flow/$(1)/floorplan.tcl flow/scan/scan.tcl flow/scan/swap.tcl \
  $(NETLIST_$(1)) $(PNR_COMMON_$(1)) $(PNR_HOOK_FILES) $(call block_views,$(1),slow),$(PNR_VALUES_$(1)))

# A constraint that names an object missing from the netlist fails the run.
$(PNR_ROOT)/$(1)/1_floorplan.odb: $(call stamp_of,$(PNR_ROOT)/$(1)/1_floorplan.odb)
	$$(call pnr_run,$(1),flow/$(1)/floorplan.tcl,1_floorplan)
	@if grep -E '^\[WARNING STA-[0-9]+\] .*(not found|does nothing)' $(PNR_ROOT)/$(1)/logs/1_floorplan.log; then \
	  rm -f $$@; echo "$(1): a constraint matches nothing"; exit 1; fi

$(call content_stamp,$(PNR_ROOT)/$(1)/2_power.odb,$(PNR_ROOT)/$(1)/1_floorplan.odb flow/$(1)/power.tcl \
  $(PNR_COMMON_$(1)) $(PNR_HOOK_FILES) $(call block_views,$(1),slow),$(PNR_VALUES_$(1)) $(POWER_VALUES_$(1)))

$(PNR_ROOT)/$(1)/2_power.odb: $(call stamp_of,$(PNR_ROOT)/$(1)/2_power.odb)
	$$(call pnr_run,$(1),flow/$(1)/power.tcl,2_power)

$(call content_stamp,$(PNR_ROOT)/$(1)/3_place.odb,$(PNR_ROOT)/$(1)/2_power.odb flow/$(1)/place.tcl flow/lib/spares.tcl \
  flow/scan/scan.tcl flow/scan/stitch.tcl $(PNR_COMMON_$(1)) $(PNR_HOOK_FILES) $(call block_views,$(1),slow),$(PNR_VALUES_$(1)))

$(PNR_ROOT)/$(1)/3_place.odb: $(call stamp_of,$(PNR_ROOT)/$(1)/3_place.odb)
	$$(call pnr_run,$(1),flow/$(1)/place.tcl,3_place)

$(call content_stamp,$(PNR_ROOT)/$(1)/4_clock.odb,$(PNR_ROOT)/$(1)/3_place.odb flow/$(1)/clock.tcl \
  $(PNR_COMMON_$(1)) $(PNR_HOOK_FILES) $(call block_views,$(1),slow fast),$(PNR_VALUES_$(1)))

$(PNR_ROOT)/$(1)/4_clock.odb: $(call stamp_of,$(PNR_ROOT)/$(1)/4_clock.odb)
	$$(call pnr_run,$(1),flow/$(1)/clock.tcl,4_clock)

$(call content_stamp,$(PNR_ROOT)/$(1)/5_route.odb,$(PNR_ROOT)/$(1)/4_clock.odb flow/$(1)/route.tcl \
  $(PNR_COMMON_$(1)) $(PNR_HOOK_FILES) $(call block_views,$(1),slow fast),$(PNR_VALUES_$(1)))

$(PNR_ROOT)/$(1)/5_route.odb: $(call stamp_of,$(PNR_ROOT)/$(1)/5_route.odb)
	$$(call pnr_run,$(1),flow/$(1)/route.tcl,5_route)

$(call content_stamp,$(PNR_ROOT)/$(1)/6_eco.odb,$(PNR_ROOT)/$(1)/5_route.odb flow/$(1)/eco.tcl \
  $(PNR_COMMON_$(1)) $(PNR_HOOK_FILES) $(call block_views,$(1),slow typ fast),$(PNR_VALUES_$(1)))

$(PNR_ROOT)/$(1)/6_eco.odb: $(call stamp_of,$(PNR_ROOT)/$(1)/6_eco.odb)
	$$(call pnr_run,$(1),flow/$(1)/eco.tcl,6_eco)

# Files that a stage writes beside its database, for the results that read
# them.
$(foreach stage,1_floorplan 2_power 3_place 4_clock 5_route 6_eco,$(PNR_ROOT)/$(1)/$(stage).def): \
  $(PNR_ROOT)/$(1)/%.def: $(PNR_ROOT)/$(1)/%.odb ;
$(PNR_ROOT)/$(1)/3_place.v $(PNR_ROOT)/$(1)/scan_chains.txt: $(PNR_ROOT)/$(1)/3_place.odb ;
$(PNR_ROOT)/$(1)/5_route.spef $(PNR_ROOT)/$(1)/5_route_slow.spef $(PNR_ROOT)/$(1)/5_route_fast.spef: \
  $(PNR_ROOT)/$(1)/5_route.odb ;
$(PNR_ROOT)/$(1)/6_eco.v $(PNR_ROOT)/$(1)/6_eco.spef $(PNR_ROOT)/$(1)/6_eco_slow.spef $(PNR_ROOT)/$(1)/6_eco_fast.spef: \
  $(PNR_ROOT)/$(1)/6_eco.odb ;

.PHONY: $(1)-floorplan $(1)-power $(1)-place $(1)-clock $(1)-route $(1)-eco
$(1)-floorplan: $(PNR_ROOT)/$(1)/1_floorplan.odb
$(1)-power: $(PNR_ROOT)/$(1)/2_power.odb
$(1)-place: $(PNR_ROOT)/$(1)/3_place.odb
$(1)-clock: $(PNR_ROOT)/$(1)/4_clock.odb
$(1)-route: $(PNR_ROOT)/$(1)/5_route.odb
$(1)-eco: $(PNR_ROOT)/$(1)/6_eco.odb
endef

# PARTITION VIEWS FOR THE TOP
# The top places the partition from its abstract and timing model, written
# from the partition's final database, so that the top's tree is balanced
# against the partition's own insertion delay. Make names the SPEF file that
# each view reads (ABSTRACT_SPEF): its corner's own, and for the typical
# corner, whose scale is 1, the nominal extraction. A view must not find its
# file by name, since a typical extraction kept from an earlier layout would
# give the top another typical model and another ECO.
ABSTRACT_STAGE ?= 6_eco
PAIR_VIEWS := $(PNR_ROOT)/dla_pair/dla_pair.lef $(PNR_ROOT)/dla_pair/dla_pair_slow.lib

# $(call abstract_spef,DESIGN,STAGE,CORNER), nothing before routing
abstract_spef = $(if $(filter 5_route 6_eco 7_metal_eco,$(2)),$(PNR_ROOT)/$(1)/$(2)$(if $(filter typ,$(3)),,_$(3)).spef)

# $(call abstract_view,DESIGN,STAGE,CORNER,VIEWS)
# The slow session writes the LEF as well.
define abstract_view
$(call content_stamp,$(firstword $(4)),$(PNR_ROOT)/$(1)/$(2).odb $(call abstract_spef,$(1),$(2),$(3)) flow/lib/abstract.tcl \
  $(PNR_COMMON_$(1)) $(call block_views,$(1),$(3)),PNR_VERSION PNR_THREADS FLOW_GRADE SDC_$(1))

$(4) &: $(call stamp_of,$(firstword $(4)))
	$$(call pnr_run,$(1),flow/lib/abstract.tcl,abstract_$(3),ABSTRACT_STAGE=$(2) ABSTRACT_CORNER=$(3) \
	  ABSTRACT_SPEF=$(call abstract_spef,$(1),$(2),$(3)))
endef

$(eval $(call abstract_view,dla_pair,$(ABSTRACT_STAGE),slow,$(PAIR_VIEWS)))
$(eval $(call abstract_view,dla_pair,$(ABSTRACT_STAGE),typ,$(PNR_ROOT)/dla_pair/dla_pair_typ.lib))
$(eval $(call abstract_view,dla_pair,$(ABSTRACT_STAGE),fast,$(PNR_ROOT)/dla_pair/dla_pair_fast.lib))

$(eval $(call pnr_level,dla_pair))
$(eval $(call pnr_level,dla_top))

# GDS
# The routed DEF with the kit's cell and SRAM layouts, and at the top the
# partition's own GDS, merged by KLayout. The partition's GDS gains its
# TopMetal2 fill, and the top's the kit's Activ and GatPoly fill.
KLAYOUT ?= klayout
KLAYOUT_VERSION := $(shell $(KLAYOUT) -v)
KIT_CELL_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
PNR_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
GDS_LEFS_dla_pair := $(PNR_LEFS) $(SRAM_DIR)/lef/$(MACRO_dla_pair).lef
GDS_LEFS_dla_top := $(PNR_LEFS) $(SRAM_DIR)/lef/$(MACRO_dla_top).lef $(PNR_ROOT)/dla_pair/dla_pair.lef
GDS_CELLS_dla_pair := $(KIT_CELL_GDS) $(SRAM_DIR)/gds/$(MACRO_dla_pair).gds
GDS_CELLS_dla_top := $(KIT_CELL_GDS) $(SRAM_DIR)/gds/$(MACRO_dla_top).gds $(PNR_ROOT)/dla_pair/dla_pair.gds

# The kit's filler, which activ_fill.py runs at the top, with the macro and
# technology that it loads.
KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech
KIT_FILLER := $(KIT_KLAYOUT)/scripts/filler.py $(KIT_KLAYOUT)/macros/sg13g2_filler_ActGatP.lym $(KIT_KLAYOUT)/sg13g2.lyt
GDS_SCRIPTS_dla_pair := flow/lib/stream.py
GDS_SCRIPTS_dla_top := flow/lib/stream.py flow/lib/activ_fill.py $(KIT_FILLER)
GDS_VALUES_dla_pair := KLAYOUT_VERSION PAIR_TM2_ROWS
GDS_VALUES_dla_top := KLAYOUT_VERSION

# The top's final layout is its base, 6_eco. A metal-only change of a
# released base ends at 7_metal_eco instead (METAL-ONLY ECO OF THE TOP
# below), and the base's own GDS is then streamed as well, to compare it with
# the release by its hash.
TOP_FINAL ?= 6_eco
FINAL_STAGE_dla_pair := 6_eco
FINAL_STAGE_dla_top := $(TOP_FINAL)
GDS_STAGE_dla_pair := 6_eco
GDS_STAGE_dla_top := $(TOP_FINAL)
GDS_STAGE_dla_top_base := 6_eco
GDS_LEFS_dla_top_base := $(GDS_LEFS_dla_top)
GDS_CELLS_dla_top_base := $(GDS_CELLS_dla_top)

# $(call gds_stream,GDS,LEVEL)
define gds_stream
$(call content_stamp,$(PNR_ROOT)/$(2)/$(1).gds,$(PNR_ROOT)/$(2)/$(GDS_STAGE_$(1)).def $(PLATFORM_DIR)/sg13g2.map \
  $(GDS_LEFS_$(1)) $(GDS_CELLS_$(1)) $(GDS_SCRIPTS_$(2)),$(GDS_VALUES_$(2)))

$(PNR_ROOT)/$(2)/$(1).gds: $(call stamp_of,$(PNR_ROOT)/$(2)/$(1).gds)
endef

$(eval $(call gds_stream,dla_pair,dla_pair))
$(eval $(call gds_stream,dla_top,dla_top))
$(eval $(call gds_stream,dla_top_base,dla_top))

$(PNR_ROOT)/dla_pair/dla_pair.gds $(PNR_ROOT)/dla_top/dla_top.gds $(PNR_ROOT)/dla_top/dla_top_base.gds:
	QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -r flow/lib/stream.py \
	  -rd def_file=$(@D)/$(GDS_STAGE_$(basename $(@F))).def -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	  $(if $(filter dla_pair.gds,$(@F)),-rd tm2_rows="$(PAIR_TM2_ROWS)") \
	  -rd lef_files="$(GDS_LEFS_$(basename $(@F)))" -rd gds_files="$(GDS_CELLS_$(basename $(@F)))" \
	  -rd out_file=$@ > $(@D)/logs/$(basename $(@F)).gds.log 2>&1 || { tail $(@D)/logs/$(basename $(@F)).gds.log; rm -f $@; exit 1; }
	$(if $(filter dla_top%,$(@F)),$(KLAYOUT) -zz -r flow/lib/activ_fill.py -rd gds_file=$@ \
	  -rd work_dir=$(@D)/activ_fill$(if $(filter dla_top.gds,$(@F)),_final) >> $(@D)/logs/$(basename $(@F)).gds.log 2>&1 \
	  || { tail $(@D)/logs/$(basename $(@F)).gds.log; rm -f $@; exit 1; })
	tail -3 $(@D)/logs/$(basename $(@F)).gds.log

# TOP VIEWS
# The top's own abstract and timing models, for chip integration. Each
# corner's model is timed through the partitions' model of the same corner,
# so that their port arcs carry on to the top's ports.
$(eval $(call abstract_view,dla_top,$(TOP_FINAL),slow,$(PNR_ROOT)/dla_top/dla_top.lef $(PNR_ROOT)/dla_top/dla_top_slow.lib))
$(eval $(call abstract_view,dla_top,$(TOP_FINAL),typ,$(PNR_ROOT)/dla_top/dla_top_typ.lib))
$(eval $(call abstract_view,dla_top,$(TOP_FINAL),fast,$(PNR_ROOT)/dla_top/dla_top_fast.lib))

# TYPICAL PARASITICS
# The last stage writes its nominal extraction and the slow and fast
# corners' files. The typical corner's file is scaled from the nominal one
# by the flow's own factor, as the stage would write it.
# $(call typical_spef,NOMINAL_SPEF)
define typical_spef
$(call content_stamp,$(1:.spef=_typ.spef),$(1) flow/lib/flow.tcl,)

$(1:.spef=_typ.spef): $(call stamp_of,$(1:.spef=_typ.spef))
	echo 'source flow/lib/flow.tcl; flow_scale_spef $(1) $$@.part [dict get $$$$rc_corner_scale typ]' | tclsh
	mv $$@.part $$@
endef

$(foreach spef,dla_pair/5_route dla_pair/6_eco dla_top/5_route dla_top/6_eco dla_top/7_metal_eco, \
  $(eval $(call typical_spef,$(PNR_ROOT)/$(spef).spef)))

# MODE CONSTRAINTS
# Each mode's SDC as the final layout resolves it, one session a mode and
# speed grade. A file is named after its mode at 133.33 MHz, and after its
# mode and grade at 150 MHz (func_150).
PNR_MODES := func shift capture bist func_150 shift_150 capture_150 bist_150
handoff_mode = $(firstword $(subst _, ,$(1)))
handoff_grade = $(or $(word 2,$(subst _, ,$(1))),133)
handoff_sdc_variables = HANDOFF_MODE=$(call handoff_mode,$(1)) HANDOFF_NAME=$(1) DLA_GRADE=$(call handoff_grade,$(1))

# $(call mode_sdc,DESIGN,STAGE,MODE)
define mode_sdc
$(call content_stamp,$(PNR_ROOT)/$(1)/$(1).$(3).sdc,$(PNR_ROOT)/$(1)/$(2).odb $(PNR_ROOT)/$(1)/$(2)_slow.spef flow/lib/modes.tcl \
  $(PNR_COMMON_$(1)) $(call block_views,$(1),slow),$(PNR_VALUES_$(1)))

$(PNR_ROOT)/$(1)/$(1).$(3).sdc: $(call stamp_of,$(PNR_ROOT)/$(1)/$(1).$(3).sdc)
	$$(call pnr_run,$(1),flow/lib/modes.tcl,sdc_$(3),$(call handoff_sdc_variables,$(3)) ABSTRACT_STAGE=$(2))
endef

$(foreach mode,$(PNR_MODES),$(eval $(call mode_sdc,dla_pair,6_eco,$(mode))))
$(foreach mode,$(PNR_MODES),$(eval $(call mode_sdc,dla_top,$(TOP_FINAL),$(mode))))

.PHONY: dla_pair-gds dla_top-gds pnr-gds
dla_pair-gds: $(PNR_ROOT)/dla_pair/dla_pair.gds
dla_top-gds: $(PNR_ROOT)/dla_top/dla_top.gds
pnr-gds: dla_pair-gds dla_top-gds

.PHONY: pnr-place pnr-check pnr-picture dla_pair-abstract
dla_pair-abstract: $(PAIR_VIEWS) $(PNR_ROOT)/dla_pair/dla_pair_typ.lib $(PNR_ROOT)/dla_pair/dla_pair_fast.lib
pnr-place: dla_pair-place dla_top-place

# CHECKS AND PICTURES
# The floorplan check must also turn down the bad floorplan kept as a case.
PNR_VIEW_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(SRAM_DIR)/lef/RM_IHPSG13_2P_256x16_c2_bm_bist.lef $(SRAM_DIR)/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef
PNR_CHECK := PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) python3 scripts/check_floorplan.py
OPENROAD ?= openroad

pnr-check: $(PNR_ROOT)/dla_pair/3_place.odb $(PNR_ROOT)/dla_top/3_place.odb
	$(PNR_CHECK) dla_pair $(PNR_ROOT)/dla_pair
	$(PNR_CHECK) dla_top $(PNR_ROOT)/dla_top --lef $(PNR_ROOT)/dla_pair/dla_pair.lef
	@if $(PNR_CHECK) dla_pair tests/cases/floorplan_bad > /dev/null; then \
	  echo "the floorplan check passed tests/cases/floorplan_bad"; exit 1; fi
	@echo "tests/cases/floorplan_bad fails the floorplan check, as it must"

$(PNR_ROOT)/dla_top/layout.png: PNR_PICTURE_LEFS = $(PNR_ROOT)/dla_pair/dla_pair.lef
$(PNR_ROOT)/%/layout.png: $(PNR_ROOT)/%/3_place.odb scripts/render_layout.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(PNR_ROOT)/$*/3_place.def LAYOUT_IMAGE=$@ LAYOUT_WIDTH=1600 \
	LAYOUT_LEFS="$(PNR_VIEW_LEFS) $(PNR_PICTURE_LEFS)" $(OPENROAD) -exit -no_splash scripts/render_layout.tcl

pnr-picture: $(PNR_ROOT)/dla_pair/layout.png $(PNR_ROOT)/dla_top/layout.png

# METAL-ONLY ECO OF THE TOP
# Release 1.7 is the base of the next metal-only change. The top's stages up
# to 6_eco build it from its committed netlist, and the DEF and GDS of both
# levels must equal the release's by their hashes. The new RTL's netlist is
# then mapped onto the base's spare cells as a patch (a Tcl file of
# eco_disconnect and eco_connect calls, with the scan chains after it), the
# patch session writes the patched DEF, the touched nets' stubs to pins that
# left them are cut, the touched nets are routed with every other net held,
# and their wiring is spliced into the start DEF. The last session fills the
# changed metal layers again, checks, extracts and times. Wiring above
# METAL_ECO_TOP_LAYER is never changed. For release 1.7 itself the patch is
# empty, and the stage runs as a check of the path (dla_top-metal-eco-check).
METAL_ECO_START ?= $(PNR_ROOT)/dla_top/6_eco
METAL_ECO_PATCH ?= $(PNR_ROOT)/dla_top/eco_edits.tcl
METAL_ECO_TOP_LAYER ?= Metal4
METAL_ECO_DIR ?= $(PNR_ROOT)/dla_top/metal_eco
METAL_ECO_TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
METAL_ECO_VARIABLES := METAL_ECO_START=$(METAL_ECO_START) METAL_ECO_PATCH=$(METAL_ECO_PATCH) \
  METAL_ECO_TOP_LAYER=$(METAL_ECO_TOP_LAYER) METAL_ECO_DIR=$(METAL_ECO_DIR)
BASE_HASHES ?= flow/dla_top/release_1.9.sha256
ECO_LIBERTY := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib

# The files that the base's hashes list.
BASE_FILES := $(addprefix $(PNR_ROOT)/,dla_pair/6_eco.def dla_pair/dla_pair.gds dla_top/6_eco.def dla_top/dla_top_base.gds)

$(eval $(call content_stamp,$(PNR_ROOT)/base.ok,$(BASE_HASHES) $(BASE_FILES),))

$(PNR_ROOT)/base.ok: $(call stamp_of,$(PNR_ROOT)/base.ok)
	cd $(PNR_ROOT) && sha256sum -c $(CURDIR)/$(BASE_HASHES) | tee $(@F).part
	mv $@.part $@

ECO_PATCH_FILES := $(PNR_ROOT)/base.ok $(NETLIST_NEW_dla_top) flow/lib/eco_patch.py scripts/checks/netlist.py $(ECO_LIBERTY) \
  $(addprefix $(PNR_ROOT)/dla_top/,6_eco.v 6_eco.def scan_chains.txt)

$(eval $(call content_stamp,$(PNR_ROOT)/dla_top/eco_edits.tcl,$(ECO_PATCH_FILES),))

$(PNR_ROOT)/dla_top/eco_edits.tcl $(PNR_ROOT)/dla_top/7_metal_eco.scan_chains.txt &: $(call stamp_of,$(PNR_ROOT)/dla_top/eco_edits.tcl)
	python3 flow/lib/eco_patch.py --liberty $(ECO_LIBERTY) --base $(PNR_ROOT)/dla_top/6_eco.v \
	  --base-def $(PNR_ROOT)/dla_top/6_eco.def --chains $(PNR_ROOT)/dla_top/scan_chains.txt --new $(NETLIST_NEW_dla_top) \
	  --patch $(PNR_ROOT)/dla_top/eco_edits.tcl.part --chains-out $(PNR_ROOT)/dla_top/7_metal_eco.scan_chains.txt \
	  --report $(PNR_ROOT)/dla_top/reports/eco_patch.rpt > $(PNR_ROOT)/dla_top/logs/eco_patch.log 2>&1 \
	  || { tail $(PNR_ROOT)/dla_top/logs/eco_patch.log; exit 1; }
	mv $(PNR_ROOT)/dla_top/eco_edits.tcl.part $(PNR_ROOT)/dla_top/eco_edits.tcl
	tail -3 $(PNR_ROOT)/dla_top/reports/eco_patch.rpt

# The three sessions read the start's DEF, not its database.
METAL_ECO_FILES := $(METAL_ECO_PATCH) $(METAL_ECO_START).def flow/dla_top/metal_eco_patch.tcl flow/dla_top/metal_eco_route.tcl \
  flow/dla_top/metal_eco.tcl flow/lib/metal_eco.tcl flow/lib/metal_eco.py flow/lib/def_wiring.py scripts/checks/metal_diff.py \
  $(PNR_COMMON_dla_top) $(PNR_HOOK_FILES) $(call block_views,dla_top,slow fast)

$(eval $(call content_stamp,$(PNR_ROOT)/dla_top/7_metal_eco.odb,$(METAL_ECO_FILES),$(PNR_VALUES_dla_top) METAL_ECO_TOP_LAYER))

$(PNR_ROOT)/dla_top/7_metal_eco.odb: $(call stamp_of,$(PNR_ROOT)/dla_top/7_metal_eco.odb)
	@rm -rf $(METAL_ECO_DIR)
	$(call pnr_run,dla_top,flow/dla_top/metal_eco_patch.tcl,7_metal_eco_patch,$(METAL_ECO_VARIABLES))
	python3 flow/lib/metal_eco.py prune --patched $(METAL_ECO_DIR)/patched.def --nets $(METAL_ECO_DIR)/nets.txt \
	  --lef $(METAL_ECO_TECH_LEF) --top-layer $(METAL_ECO_TOP_LAYER) --out $(METAL_ECO_DIR)/pruned.def
	$(call pnr_run,dla_top,flow/dla_top/metal_eco_route.tcl,7_metal_eco_route,$(METAL_ECO_VARIABLES))
	python3 flow/lib/metal_eco.py splice --start $(METAL_ECO_START).def --routed $(METAL_ECO_DIR)/routed.def \
	  --nets $(METAL_ECO_DIR)/nets.txt --lef $(METAL_ECO_TECH_LEF) --out $(METAL_ECO_DIR)/spliced.def \
	  --layers $(METAL_ECO_DIR)/layers.txt --fill-rules flow/lib/fill.json --fill-out $(METAL_ECO_DIR)/fill.json
	$(call pnr_run,dla_top,flow/dla_top/metal_eco.tcl,7_metal_eco,$(METAL_ECO_VARIABLES))
	python3 scripts/checks/metal_diff.py $(METAL_ECO_START).def $(PNR_ROOT)/dla_top/7_metal_eco.def \
	  --lef $(METAL_ECO_TECH_LEF) --nets $(METAL_ECO_DIR)/nets.txt --layers $(METAL_ECO_DIR)/layers.txt \
	  > $(PNR_ROOT)/dla_top/reports/7_metal_eco.diff.rpt || { cat $(PNR_ROOT)/dla_top/reports/7_metal_eco.diff.rpt; rm -f $@; exit 1; }
	tail -1 $(PNR_ROOT)/dla_top/reports/7_metal_eco.diff.rpt

$(addprefix $(PNR_ROOT)/dla_top/7_metal_eco,.def .v .spef _slow.spef _fast.spef): $(PNR_ROOT)/dla_top/7_metal_eco.odb ;

.PHONY: dla_top-metal-eco dla_top-base
dla_top-metal-eco: $(PNR_ROOT)/dla_top/7_metal_eco.odb
dla_top-base: $(PNR_ROOT)/base.ok

# The comparison must also turn down a copy of the patched DEF in which one
# net outside the patch has moved.
METAL_ECO_DIFF = python3 scripts/checks/metal_diff.py $(METAL_ECO_START).def --lef $(METAL_ECO_TECH_LEF) \
  --nets $(METAL_ECO_DIR)/nets.txt --layers $(METAL_ECO_DIR)/layers.txt

.PHONY: dla_top-metal-eco-check
dla_top-metal-eco-check: $(PNR_ROOT)/dla_top/7_metal_eco.odb
	$(METAL_ECO_DIFF) $(PNR_ROOT)/dla_top/7_metal_eco.def | tail -1
	python3 tests/cases/checks/shift_net_wire.py $(PNR_ROOT)/dla_top/7_metal_eco.def \
	  $(METAL_ECO_DIR)/moved_net.def irq 480
	@if $(METAL_ECO_DIFF) $(METAL_ECO_DIR)/moved_net.def > $(METAL_ECO_DIR)/moved_net.rpt; then \
	  echo "the metal ECO comparison passed a DEF with a moved net outside the patch"; exit 1; fi
	@grep -E "not in the patch|FAIL" $(METAL_ECO_DIR)/moved_net.rpt
	@echo "a DEF with a moved net outside the patch fails the comparison, as it must"
