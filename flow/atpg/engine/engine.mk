# SETTINGS
ATPG_ROOT ?= build/atpg/engine
ATPG_CPUS ?= 2-5
ATPG_THREADS ?= 4
ATPG_VENV ?= build/atpg/venv
ATPG_SAT_PYTHON := $(ATPG_VENV)/bin/python
ATPG_SEED ?= 1
ATPG_SAMPLE ?= 100
ATPG_SECOND_SOLVER ?= yices-sat
ATPG_MODEL_ROOT ?= build/atpg/model
ATPG_FRAMES2 ?= 1
ATPG_ENGINE_CASES := tests/cases/atpg
ATPG_LIBRARY := $(ATPG_ROOT)/libatpg.so
ATPG_SOURCES := $(wildcard flow/atpg/engine/*.cpp flow/atpg/engine/*.h)

# Runs are pinned to their own CPUs with as many threads and SAT workers.
ATPG_GENERATE = taskset -c $(ATPG_CPUS) $(ATPG_SAT_PYTHON) flow/atpg/generate.py --library $(ATPG_LIBRARY) \
  --threads $(ATPG_THREADS) --workers $(ATPG_THREADS) --second-solver $(ATPG_SECOND_SOLVER)
ATPG_COVERAGE = $(ATPG_SAT_PYTHON) flow/atpg/coverage.py

ATPG_CELL_LIBERTY ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib

.PHONY: atpg-venv atpg-engine atpg-patterns atpg-pair atpg-top atpg-block atpg-engine-check \
  atpg-engine-model-check atpg-coverage-case atpg-engine-order-case atpg-crosscheck-pair atpg-crosscheck-top \
  atpg-crosscheck-block atpg-engine-frames2-check atpg-engine-frames2-case

# ENGINE AND SOLVER
# The solver's package is pinned, since the aborted counts depend on it.
atpg-venv: $(ATPG_SAT_PYTHON)
$(ATPG_SAT_PYTHON):
	python3 -m venv $(ATPG_VENV)
	$(ATPG_VENV)/bin/pip install python-sat==1.9.dev27

atpg-engine: $(ATPG_LIBRARY)
$(ATPG_LIBRARY): $(ATPG_SOURCES) flow/atpg/engine/Makefile
	$(MAKE) -C flow/atpg/engine ENGINE_BUILD=$(abspath $(ATPG_ROOT))

# PATTERNS
# Each level reads the model that atpg-model-<level> writes. The block's
# patterns are the hand-off set; the partition's and the top's give the
# coverage of each level alone. With ATPG_FRAMES2=1 the two-frame model of
# the level adds two-pulse patterns through the SRAM write-through.
atpg-patterns: atpg-pair atpg-top atpg-block

ATPG_MODEL2 = $(if $(filter 1,$(ATPG_FRAMES2)),$(ATPG_MODEL_ROOT)/$(1).frames2.model)

atpg-pair atpg-top atpg-block: atpg-%: $(ATPG_LIBRARY) $(ATPG_SAT_PYTHON)
	@for model in $(ATPG_MODEL_ROOT)/$*.model $(call ATPG_MODEL2,$*); do \
	  test -s $$model || { echo "FAIL: $$model is missing"; exit 1; }; done
	set -o pipefail; $(ATPG_GENERATE) --model $(ATPG_MODEL_ROOT)/$*.model \
	  $(if $(call ATPG_MODEL2,$*),--model2 $(call ATPG_MODEL2,$*)) --out $(ATPG_ROOT)/$* --seed $(ATPG_SEED) \
	  --sample $(ATPG_SAMPLE) | tee $(ATPG_ROOT)/$*.log
	$(ATPG_COVERAGE) --faults $(ATPG_ROOT)/$*/faults.txt --report $(ATPG_ROOT)/$*/report.json \
	  --model $(ATPG_MODEL_ROOT)/$*.model

# OWN CHECKS
# The small case's classes and coverage were worked out by hand; it runs in
# about a second.
atpg-engine-check: $(ATPG_LIBRARY) $(ATPG_SAT_PYTHON)
	$(ATPG_GENERATE) --model $(ATPG_ENGINE_CASES)/engine_small/model.txt --out $(ATPG_ROOT)/cases/small --seed 1 \
	  --sample 5
	$(ATPG_COVERAGE) --faults $(ATPG_ROOT)/cases/small/faults.txt --report $(ATPG_ROOT)/cases/small/report.json \
	  --model $(ATPG_ENGINE_CASES)/engine_small/model.txt --expect $(ATPG_ENGINE_CASES)/engine_small/expected.json \
	  --min-test-coverage 75 --max-aborted 0
	taskset -c $(ATPG_CPUS) $(ATPG_SAT_PYTHON) flow/atpg/engine/crosscheck.py --library $(ATPG_LIBRARY) \
	  --model $(ATPG_ENGINE_CASES)/engine_small/model.txt --faults 34

# The model builder's small netlist, with its figures checked by hand.
atpg-engine-model-check: $(ATPG_LIBRARY) $(ATPG_SAT_PYTHON)
	@mkdir -p $(ATPG_ROOT)/cases/model_small
	python3 flow/atpg/model.py --level small --top atpg_small --netlist $(ATPG_ENGINE_CASES)/model_small/atpg_small.v \
	  --pulse clk --const rst_n=1 --chains $(ATPG_ENGINE_CASES)/model_small/chains.txt --liberty $(ATPG_CELL_LIBERTY) \
	  --out $(ATPG_ROOT)/cases/model_small/small.model --summary $(ATPG_ROOT)/cases/model_small/small.json
	$(ATPG_GENERATE) --model $(ATPG_ROOT)/cases/model_small/small.model --out $(ATPG_ROOT)/cases/model_small --seed 1
	$(ATPG_COVERAGE) --faults $(ATPG_ROOT)/cases/model_small/faults.txt \
	  --report $(ATPG_ROOT)/cases/model_small/report.json --model $(ATPG_ROOT)/cases/model_small/small.model \
	  --expect $(ATPG_ENGINE_CASES)/engine_model_small/expected.json --max-aborted 0

# A scan cell behind a single-port SRAM bit, where only two-pulse patterns
# detect anything, worked out by hand.
atpg-engine-frames2-check: $(ATPG_LIBRARY) $(ATPG_SAT_PYTHON)
	$(ATPG_GENERATE) --model $(ATPG_ENGINE_CASES)/engine_frames2/model.txt \
	  --model2 $(ATPG_ENGINE_CASES)/engine_frames2/model2.txt --out $(ATPG_ROOT)/cases/frames2 --seed 1
	$(ATPG_COVERAGE) --faults $(ATPG_ROOT)/cases/frames2/faults.txt --report $(ATPG_ROOT)/cases/frames2/report.json \
	  --model $(ATPG_ENGINE_CASES)/engine_frames2/model.txt --expect $(ATPG_ENGINE_CASES)/engine_frames2/expected.json \
	  --min-test-coverage 75 --max-aborted 0
	@grep -c '^pattern [0-9]* capture 2$$' $(ATPG_ROOT)/cases/frames2/patterns.txt
	taskset -c $(ATPG_CPUS) $(ATPG_SAT_PYTHON) flow/atpg/engine/crosscheck.py --library $(ATPG_LIBRARY) \
	  --model $(ATPG_ENGINE_CASES)/engine_frames2/model2.txt --faults 8

# $(call atpg_engine_case,NAME,COMMAND,EXPECTED LINE)
define atpg_engine_case
	@mkdir -p $(ATPG_ROOT)/cases
	@if $(2) > $(ATPG_ROOT)/cases/$(1).log 2>&1; then \
	  cat $(ATPG_ROOT)/cases/$(1).log; echo "$(1): the check passed its bad input"; exit 1; fi
	@grep -F -e '$(3)' $(ATPG_ROOT)/cases/$(1).log || { \
	  cat $(ATPG_ROOT)/cases/$(1).log; echo "$(1): the check failed for another reason"; exit 1; }
	@echo "$(1): the check turns its bad input down, as it must"
endef

# One fault of the small case's fault file has lost its class.
atpg-coverage-case: $(ATPG_SAT_PYTHON)
	$(call atpg_engine_case,coverage_no_class,$(ATPG_COVERAGE) \
	  --faults $(ATPG_ENGINE_CASES)/coverage_no_class/faults.txt \
	  --report $(ATPG_ENGINE_CASES)/coverage_no_class/report.json --min-test-coverage 75,FAIL: fault 7 (u_macro/DOUT[0] stuck-at 1) has no class)

# A gate of the small case reads a node that comes after it.
atpg-engine-order-case: $(ATPG_LIBRARY) $(ATPG_SAT_PYTHON)
	$(call atpg_engine_case,engine_fanin_order,$(ATPG_GENERATE) \
	  --model $(ATPG_ENGINE_CASES)/engine_fanin_order/model.txt --out $(ATPG_ROOT)/cases/fanin_order,line 24: fanin id not below node id)

# The two-frame model of the two-pulse case with one fault renamed.
atpg-engine-frames2-case: $(ATPG_LIBRARY) $(ATPG_SAT_PYTHON)
	$(call atpg_engine_case,engine_frames2_renamed,$(ATPG_GENERATE) \
	  --model $(ATPG_ENGINE_CASES)/engine_frames2/model.txt \
	  --model2 $(ATPG_ENGINE_CASES)/engine_frames2/model2_renamed.txt --out $(ATPG_ROOT)/cases/frames2_renamed,FAIL: the fault names of the two-frame model differ from those of the model (first at entry 3))

# Event-driven fault simulation against a plain re-simulation of the faulty
# model, on random faults of a real model, and of its two-frame model, where
# every fault has a site in each frame.
atpg-crosscheck-pair atpg-crosscheck-top atpg-crosscheck-block: atpg-crosscheck-%: $(ATPG_LIBRARY) $(ATPG_SAT_PYTHON)
	for model in $(ATPG_MODEL_ROOT)/$*.model $(call ATPG_MODEL2,$*); do \
	  taskset -c $(ATPG_CPUS) $(ATPG_SAT_PYTHON) flow/atpg/engine/crosscheck.py --library $(ATPG_LIBRARY) \
	    --model $$model --faults 300 --seed $(ATPG_SEED) --threads $(ATPG_THREADS) || exit 1; done
