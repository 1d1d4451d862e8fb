# SETTINGS
ATPG_MODEL_ROOT ?= build/atpg/model
ATPG_MODEL_CPUS ?= 0-1
ATPG_PYTHON ?= python3
ATPG_MODEL_CASES := tests/cases/atpg/model_small
ATPG_CELL_LIBERTY ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
ATPG_SRAM_LIBERTY ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_typ_1p20V_25C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib
ATPG_PAIR_NETLIST ?= $(FINAL_NETLIST_dla_pair)
ATPG_TOP_NETLIST ?= $(FINAL_NETLIST_dla_top)
ATPG_PAIR_CHAINS ?= $(FINAL_CHAINS_dla_pair)
ATPG_TOP_CHAINS ?= $(FINAL_CHAINS_dla_top)
ATPG_MODEL = taskset -c $(ATPG_MODEL_CPUS) $(ATPG_PYTHON) flow/atpg/model.py \
  $(addprefix --liberty ,$(ATPG_CELL_LIBERTY) $(ATPG_SRAM_LIBERTY))
ATPG_NETLISTS_pair = --netlist $(ATPG_PAIR_NETLIST) --chains $(ATPG_PAIR_CHAINS)
ATPG_NETLISTS_top = --netlist $(ATPG_PAIR_NETLIST) --netlist $(ATPG_TOP_NETLIST) \
  --chains $(ATPG_PAIR_CHAINS) --chains $(ATPG_TOP_CHAINS)
ATPG_NETLISTS_block = $(ATPG_NETLISTS_top)

.PHONY: atpg-models atpg-model-pair atpg-model-top atpg-model-block atpg-model-check \
  atpg-model-chain-case atpg-model-liberty-case atpg-models-frames2 atpg-model-pair-frames2 \
  atpg-model-top-frames2 atpg-model-block-frames2 atpg-frames2-check atpg-frames2-check-pair \
  atpg-frames2-check-top atpg-frames2-check-block atpg-frames2-case

# MODELS
atpg-models: atpg-model-pair atpg-model-top atpg-model-block
	sha256sum $(sort $(ATPG_PAIR_NETLIST) $(ATPG_TOP_NETLIST) $(ATPG_PAIR_CHAINS) $(ATPG_TOP_CHAINS)) \
	  > $(ATPG_MODEL_ROOT)/netlists.sha256

atpg-model-pair atpg-model-top atpg-model-block: atpg-model-%: check-final-views
	@mkdir -p $(ATPG_MODEL_ROOT)
	$(ATPG_MODEL) --level $* $(ATPG_NETLISTS_$*) \
	  --out $(ATPG_MODEL_ROOT)/$*.model --summary $(ATPG_MODEL_ROOT)/$*.json

# TWO-PULSE MODELS
ATPG_FRAMES2_PATTERNS ?= 64
ATPG_SIMULATE = taskset -c $(ATPG_MODEL_CPUS) $(ATPG_PYTHON) flow/atpg/simulate.py

atpg-models-frames2: atpg-model-pair-frames2 atpg-model-top-frames2 atpg-model-block-frames2

atpg-model-pair-frames2 atpg-model-top-frames2 atpg-model-block-frames2: atpg-model-%-frames2: check-final-views
	@mkdir -p $(ATPG_MODEL_ROOT)
	$(ATPG_MODEL) --level $* $(ATPG_NETLISTS_$*) --frames 2 \
	  --out $(ATPG_MODEL_ROOT)/$*.frames2.model --summary $(ATPG_MODEL_ROOT)/$*.frames2.json

# The two-frame file must give the strobes of two passes over the one-frame file.
atpg-frames2-check: atpg-frames2-check-pair atpg-frames2-check-top atpg-frames2-check-block

atpg-frames2-check-pair atpg-frames2-check-top atpg-frames2-check-block: atpg-frames2-check-%: \
  atpg-model-% atpg-model-%-frames2
	$(ATPG_SIMULATE) --model $(ATPG_MODEL_ROOT)/$*.model --random $(ATPG_FRAMES2_PATTERNS) --pulses 2 --seed 1 \
	  --compare-model $(ATPG_MODEL_ROOT)/$*.frames2.model --out $(ATPG_MODEL_ROOT)/$*.frames2.random.patterns

# OWN CHECKS
atpg-model-check:
	taskset -c $(ATPG_MODEL_CPUS) $(ATPG_PYTHON) $(ATPG_MODEL_CASES)/check_model.py \
	  --liberty $(ATPG_CELL_LIBERTY) --build $(ATPG_MODEL_ROOT)/cases/small

ATPG_SMALL = --level small --top atpg_small --netlist $(ATPG_MODEL_CASES)/atpg_small.v --pulse clk --const rst_n=1 \
  --out $(ATPG_MODEL_ROOT)/cases/bad.model --summary $(ATPG_MODEL_ROOT)/cases/bad.json

# $(call atpg_model_case,NAME,COMMAND,EXPECTED LINE)
define atpg_model_case
	@mkdir -p $(ATPG_MODEL_ROOT)/cases
	@if $(2) > $(ATPG_MODEL_ROOT)/cases/$(1).log 2>&1; then \
	  cat $(ATPG_MODEL_ROOT)/cases/$(1).log; echo "$(1): the model builder took its bad input"; exit 1; fi
	@grep -F -e '$(3)' $(ATPG_MODEL_ROOT)/cases/$(1).log || { \
	  cat $(ATPG_MODEL_ROOT)/cases/$(1).log; echo "$(1): the model builder failed for another reason"; exit 1; }
	@echo "$(1): the model builder turns its bad input down, as it must"
endef

atpg-model-chain-case:
	$(call atpg_model_case,chain_swapped,$(ATPG_MODEL) $(ATPG_SMALL) \
	  --chains $(ATPG_MODEL_CASES)/chains_swapped.txt,ERROR: chain 0 position 0: netlist has r0)

# The xor's function line is dropped from a copy of the cell Liberty.
atpg-model-liberty-case:
	@mkdir -p $(ATPG_MODEL_ROOT)/cases
	awk '/cell *\(sg13g2_xor2_1\)/ { inside = 1 } inside && /function/ { inside = 0; next } { print }' \
	  $(ATPG_CELL_LIBERTY) > $(ATPG_MODEL_ROOT)/cases/no_xor_function.lib
	$(call atpg_model_case,liberty_no_function,taskset -c $(ATPG_MODEL_CPUS) $(ATPG_PYTHON) flow/atpg/model.py \
	  --liberty $(ATPG_MODEL_ROOT)/cases/no_xor_function.lib $(ATPG_SMALL) --chains $(ATPG_MODEL_CASES)/chains.txt,ERROR: u_xor: cell sg13g2_xor2_1 cannot be modelled: sg13g2_xor2_1: output X has no function)

# The two-frame copy claims that r0 keeps its load through both pulses.
atpg-frames2-case:
	@mkdir -p $(ATPG_MODEL_ROOT)/cases
	$(ATPG_MODEL) $(ATPG_SMALL) --chains $(ATPG_MODEL_CASES)/chains.txt
	$(ATPG_MODEL) $(ATPG_SMALL) --chains $(ATPG_MODEL_CASES)/chains.txt --frames 2 \
	  --out $(ATPG_MODEL_ROOT)/cases/bad.frames2.model --summary $(ATPG_MODEL_ROOT)/cases/bad.frames2.json
	awk '$$1 == "cell" && $$2 == 0 && $$3 == 0 { $$5 = $$4 } { print }' $(ATPG_MODEL_ROOT)/cases/bad.frames2.model \
	  > $(ATPG_MODEL_ROOT)/cases/held.frames2.model
	@if $(ATPG_SIMULATE) --model $(ATPG_MODEL_ROOT)/cases/bad.model --random 32 --pulses 2 --seed 3 \
	  --compare-model $(ATPG_MODEL_ROOT)/cases/held.frames2.model > $(ATPG_MODEL_ROOT)/cases/held_frames2.log 2>&1; then \
	  cat $(ATPG_MODEL_ROOT)/cases/held_frames2.log; echo "atpg-frames2-case: the comparison took a wrong model"; exit 1; fi
	@grep -F -e 'FAIL: ' -e 'strobes differ' $(ATPG_MODEL_ROOT)/cases/held_frames2.log || { \
	  cat $(ATPG_MODEL_ROOT)/cases/held_frames2.log; echo "atpg-frames2-case: the comparison failed for another reason"; exit 1; }
	@echo "atpg-frames2-case: the comparison turns the wrong two-frame model down, as it must"
