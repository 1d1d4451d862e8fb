# PHYSICAL FLOW
# Each stage reads the database of the one before and saves its own, so make
# restarts at the first stage whose script or input changed.

# The tool itself comes from tools/tools.mk, which is read first.
PNR ?= $(error PNR is not set: read tools/tools.mk before flow/flow.mk)
PNR_ROOT ?= build/pnr
PNR_THREADS ?= $(or $(TOOL_THREADS),4)
PNR_CPUS ?= 0-3
SYNTH_ROOT ?= build/synth
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

NETLIST_dla_pair ?= $(SYNTH_ROOT)/dla_pair/dla_pair.v
NETLIST_dla_top ?= $(SYNTH_ROOT)/dla_top/dla_top.v
SDC_dla_pair ?= constraints/dla_pair.flow.sdc
SDC_dla_top ?= constraints/dla_top.flow.sdc

# The flow's constraints source the level's other files.
PNR_CONSTRAINTS_dla_pair := $(SDC_dla_pair) $(wildcard constraints/dla_pair.*.sdc) constraints/electrical.sdc
PNR_CONSTRAINTS_dla_top := $(SDC_dla_top) $(wildcard constraints/dla_top.*.sdc) constraints/electrical.sdc

PNR_LIBRARY := flow/lib/flow.tcl flow/lib/spares.tcl flow/lib/fill.json
PNR_SCAN := flow/scan/scan.tcl flow/scan/swap.tcl flow/scan/stitch.tcl

# TOPMETAL2 ROWS OVER THE PARTITION
# The top's TopMetal2 straps cross each partition in rows 10 um wide every
# 25 um, the first centred 14.36 um above the partition's lower edge. The
# partition's TopMetal2 fill keeps out of these rows, and the top's power
# stage fails if a strap over a partition leaves them.
PAIR_TM2_ROWS := 14.36 25.0 10.0

# $(call pnr_run,DESIGN,SCRIPT,LOG[,MORE_VARIABLES])
define pnr_run
	@mkdir -p $(PNR_ROOT)/$(1)/logs $(PNR_ROOT)/$(1)/reports
	$(4) DESIGN_NAME=$(1) NETLIST=$(NETLIST_$(1)) SDC_FILE=$(SDC_$(1)) PAIR_TM2_ROWS="$(PAIR_TM2_ROWS)" \
	PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) PNR_ROOT=$(PNR_ROOT) \
	RESULTS_DIR=$(PNR_ROOT)/$(1) REPORTS_DIR=$(PNR_ROOT)/$(1)/reports \
	taskset -c $(PNR_CPUS) $(PNR) -exit -no_splash -threads $(PNR_THREADS) \
	  -log $(PNR_ROOT)/$(1)/logs/$(3).log $(2)
endef

# STAGES OF ONE LEVEL
# $(call pnr_level,DESIGN,VIEWS_FOR_ONE_CORNER,VIEWS_FOR_TWO_CORNERS)
define pnr_level
# A constraint that names an object missing from the netlist fails the run.
$(PNR_ROOT)/$(1)/1_floorplan.odb: flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl $(PNR_LIBRARY) $(PNR_SCAN) $(NETLIST_$(1)) $(PNR_CONSTRAINTS_$(1)) $(2)
	$$(call pnr_run,$(1),flow/$(1)/floorplan.tcl,1_floorplan)
	@if grep -E '^\[WARNING STA-[0-9]+\] .*(not found|does nothing)' $(PNR_ROOT)/$(1)/logs/1_floorplan.log; then \
	  rm -f $$@; echo "$(1): a constraint matches nothing"; exit 1; fi

$(PNR_ROOT)/$(1)/2_power.odb: $(PNR_ROOT)/$(1)/1_floorplan.odb flow/$(1)/power.tcl
	$$(call pnr_run,$(1),flow/$(1)/power.tcl,2_power)

$(PNR_ROOT)/$(1)/3_place.odb: $(PNR_ROOT)/$(1)/2_power.odb flow/$(1)/place.tcl
	$$(call pnr_run,$(1),flow/$(1)/place.tcl,3_place)

$(PNR_ROOT)/$(1)/4_clock.odb: $(PNR_ROOT)/$(1)/3_place.odb flow/$(1)/clock.tcl $(3)
	$$(call pnr_run,$(1),flow/$(1)/clock.tcl,4_clock)

$(PNR_ROOT)/$(1)/5_route.odb: $(PNR_ROOT)/$(1)/4_clock.odb flow/$(1)/route.tcl
	$$(call pnr_run,$(1),flow/$(1)/route.tcl,5_route)

$(PNR_ROOT)/$(1)/6_eco.odb: $(PNR_ROOT)/$(1)/5_route.odb flow/$(1)/eco.tcl
	$$(call pnr_run,$(1),flow/$(1)/eco.tcl,6_eco)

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
# against the partition's own insertion delay.
ABSTRACT_STAGE ?= 6_eco
PAIR_VIEWS := $(PNR_ROOT)/dla_pair/dla_pair.lef $(PNR_ROOT)/dla_pair/dla_pair_slow.lib

$(PNR_ROOT)/dla_pair/dla_pair.lef $(PNR_ROOT)/dla_pair/dla_pair_slow.lib &: $(PNR_ROOT)/dla_pair/$(ABSTRACT_STAGE).odb flow/lib/abstract.tcl
	$(call pnr_run,dla_pair,flow/lib/abstract.tcl,abstract_slow,ABSTRACT_STAGE=$(ABSTRACT_STAGE) ABSTRACT_CORNER=slow)

$(PNR_ROOT)/dla_pair/dla_pair_%.lib: $(PNR_ROOT)/dla_pair/$(ABSTRACT_STAGE).odb flow/lib/abstract.tcl
	$(call pnr_run,dla_pair,flow/lib/abstract.tcl,abstract_$*,ABSTRACT_STAGE=$(ABSTRACT_STAGE) ABSTRACT_CORNER=$*)

$(eval $(call pnr_level,dla_pair,))
$(eval $(call pnr_level,dla_top,$(PAIR_VIEWS),$(PNR_ROOT)/dla_pair/dla_pair_fast.lib))

# GDS
# The routed DEF with the kit's cell and SRAM layouts, and at the top the
# partition's own GDS, merged by KLayout. The partition's GDS gains its
# TopMetal2 fill, and the top's the kit's Activ and GatPoly fill.
KLAYOUT ?= klayout
KIT_CELL_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
PNR_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
GDS_LEFS_dla_pair := $(PNR_LEFS) $(SRAM_DIR)/lef/RM_IHPSG13_2P_256x16_c2_bm_bist.lef
GDS_LEFS_dla_top := $(PNR_LEFS) $(SRAM_DIR)/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef $(PNR_ROOT)/dla_pair/dla_pair.lef
GDS_CELLS_dla_pair := $(KIT_CELL_GDS) $(SRAM_DIR)/gds/RM_IHPSG13_2P_256x16_c2_bm_bist.gds
GDS_CELLS_dla_top := $(KIT_CELL_GDS) $(SRAM_DIR)/gds/RM_IHPSG13_1P_256x48_c2_bm_bist.gds $(PNR_ROOT)/dla_pair/dla_pair.gds

$(PNR_ROOT)/dla_pair/dla_pair.gds: $(PNR_ROOT)/dla_pair/6_eco.odb flow/lib/stream.py flow/flow.mk
$(PNR_ROOT)/dla_top/dla_top.gds: $(PNR_ROOT)/dla_top/6_eco.odb flow/lib/stream.py flow/lib/activ_fill.py $(PNR_ROOT)/dla_pair/dla_pair.gds
$(PNR_ROOT)/dla_pair/dla_pair.gds $(PNR_ROOT)/dla_top/dla_top.gds:
	QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -r flow/lib/stream.py \
	  -rd def_file=$(@D)/6_eco.def -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	  $(if $(filter dla_pair.gds,$(@F)),-rd tm2_rows="$(PAIR_TM2_ROWS)") \
	  -rd lef_files="$(GDS_LEFS_$(basename $(@F)))" -rd gds_files="$(GDS_CELLS_$(basename $(@F)))" \
	  -rd out_file=$@ > $(@D)/logs/7_gds.log 2>&1 || { tail $(@D)/logs/7_gds.log; rm -f $@; exit 1; }
	$(if $(filter dla_top.gds,$(@F)),$(KLAYOUT) -zz -r flow/lib/activ_fill.py -rd gds_file=$@ \
	  -rd work_dir=$(@D)/activ_fill >> $(@D)/logs/7_gds.log 2>&1 || { tail $(@D)/logs/7_gds.log; rm -f $@; exit 1; })
	tail -3 $(@D)/logs/7_gds.log

# TOP VIEWS
# The top's own abstract and timing models, for chip integration. Each
# corner's model is timed through the partitions' model of the same corner,
# so that their port arcs carry on to the top's ports.
$(PNR_ROOT)/dla_top/dla_top.lef $(PNR_ROOT)/dla_top/dla_top_slow.lib &: $(PNR_ROOT)/dla_top/6_eco.odb flow/lib/abstract.tcl \
    $(PNR_ROOT)/dla_pair/dla_pair.lef $(PNR_ROOT)/dla_pair/dla_pair_slow.lib
	$(call pnr_run,dla_top,flow/lib/abstract.tcl,abstract_slow,ABSTRACT_STAGE=6_eco ABSTRACT_CORNER=slow)

$(PNR_ROOT)/dla_top/dla_top_%.lib: $(PNR_ROOT)/dla_top/6_eco.odb flow/lib/abstract.tcl \
    $(PNR_ROOT)/dla_pair/dla_pair.lef $(PNR_ROOT)/dla_pair/dla_pair_%.lib
	$(call pnr_run,dla_top,flow/lib/abstract.tcl,abstract_$*,ABSTRACT_STAGE=6_eco ABSTRACT_CORNER=$*)

# TYPICAL PARASITICS
# The last stage writes its nominal extraction and the slow and fast
# corners' files. The typical corner's file is scaled from the nominal one
# by the flow's own factor, as the stage would write it.
$(PNR_ROOT)/%/6_eco_typ.spef: $(PNR_ROOT)/%/6_eco.odb flow/lib/flow.tcl
	echo 'source flow/lib/flow.tcl; flow_scale_spef $(@D)/6_eco.spef $@.part [dict get $$rc_corner_scale typ]' | tclsh
	mv $@.part $@

# MODE CONSTRAINTS
# Each mode's SDC as the final layout resolves it, one session a mode.
$(PNR_ROOT)/dla_pair/dla_pair.%.sdc: $(PNR_ROOT)/dla_pair/6_eco.odb flow/lib/modes.tcl $(PNR_CONSTRAINTS_dla_pair)
	$(call pnr_run,dla_pair,flow/lib/modes.tcl,sdc_$*,HANDOFF_MODE=$*)

$(PNR_ROOT)/dla_top/dla_top.%.sdc: $(PNR_ROOT)/dla_top/6_eco.odb flow/lib/modes.tcl $(PNR_CONSTRAINTS_dla_top)
	$(call pnr_run,dla_top,flow/lib/modes.tcl,sdc_$*,HANDOFF_MODE=$*)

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
