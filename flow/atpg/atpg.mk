include flow/atpg/model.mk
include flow/atpg/engine/engine.mk
include scripts/atpg/replay.mk

# STUCK-AT PATTERNS
# make atpg writes the test models of both final netlists and of the whole
# block, generates each level's patterns and checks each level's coverage
# against the target. The block's set is the hand-off set.
.PHONY: atpg check-atpg check-atpg-case atpg-small atpg-small-replay atpg-small-flipped-case atpg-ci

atpg: atpg-models atpg-models-frames2
	$(MAKE) atpg-patterns

# Every pattern of the block replayed without delays, a share of them with
# sign-off's delays at slow and fast (the leading ones and the first
# two-pulse ones), random loads of both levels against the model, and the
# generator's sample of detected faults planted one at a time.
ATPG_TIMED_FIRST ?= 24
ATPG_TIMED_TWO_PULSE ?= 8
ATPG_TIMED_SHARE = $(REPLAY_ROOT)/timed_share/patterns.txt

check-atpg: atpg
	$(MAKE) atpg-frames2-check atpg-crosscheck-block
	$(MAKE) replay-random-pair replay-random-block replay-two-pulse-pair replay-two-pulse-block replay-block
	mkdir -p $(dir $(ATPG_TIMED_SHARE))
	$(REPLAY_PYTHON) scripts/atpg/select_patterns.py --patterns $(REPLAY_PATTERNS_block) --first $(ATPG_TIMED_FIRST) \
	  --two-pulse $(ATPG_TIMED_TWO_PULSE) --output $(ATPG_TIMED_SHARE)
	$(MAKE) replay-timed-block-slow replay-timed-block-fast REPLAY_TIMED_PATTERNS_block=$(ATPG_TIMED_SHARE)
	$(MAKE) replay-planted-block

check-atpg-case: atpg-model-chain-case atpg-model-liberty-case atpg-frames2-case atpg-coverage-case \
  atpg-engine-order-case atpg-engine-frames2-case atpg-small-flipped-case replay-cases

# SMALL CASE
# The model builder's small netlist through the model, the generator, the
# coverage check against its figures counted by hand, and a replay in the
# simulator, which must fail once one expected bit is flipped. CI runs it.
ATPG_SMALL_ROOT = $(ATPG_ROOT)/small
ATPG_SMALL_MODEL := $(ATPG_SMALL_ROOT)/small.model
ATPG_SMALL_NETLIST := $(ATPG_MODEL_CASES)/atpg_small.v

atpg-small: $(ATPG_LIBRARY) $(ATPG_SAT_PYTHON)
	@mkdir -p $(ATPG_SMALL_ROOT)
	$(ATPG_MODEL) --level small --top atpg_small --netlist $(ATPG_SMALL_NETLIST) --pulse clk --const rst_n=1 \
	  --chains $(ATPG_MODEL_CASES)/chains.txt --out $(ATPG_SMALL_MODEL) --summary $(ATPG_SMALL_ROOT)/small.json
	$(ATPG_GENERATE) --model $(ATPG_SMALL_MODEL) --out $(ATPG_SMALL_ROOT) --seed 1
	$(ATPG_COVERAGE) --faults $(ATPG_SMALL_ROOT)/faults.txt --report $(ATPG_SMALL_ROOT)/report.json \
	  --model $(ATPG_SMALL_MODEL) --expect $(ATPG_ENGINE_CASES)/engine_model_small/expected.json --max-aborted 0

atpg_small_replay = $(call replay_ports_small,$(1),$(2)) && $(REPLAY_PYTHON) scripts/atpg/replay_run.py --patterns $(1) \
  --slices 1 --cpus $(firstword $(subst -, ,$(REPLAY_CPUS))) --folder $(2) --summary $(2)/summary.txt \
  --command '$(call sim_slice,replay_tb,-I $(2) $(CHECK_CELL_MODELS) $(ATPG_SMALL_NETLIST) tb/atpg/replay_tb.sv)'
replay_ports_small = mkdir -p $(2) && $(REPLAY_PYTHON) scripts/atpg/replay_ports.py --patterns $(1) \
  --netlist $(ATPG_SMALL_NETLIST) --module atpg_small --clock clk --hold rst_n=1 --model $(ATPG_SMALL_MODEL) \
  --output $(2)/replay_ports.svh

atpg-small-replay: atpg-small
	$(call atpg_small_replay,$(ATPG_SMALL_ROOT)/patterns.txt,$(ATPG_SMALL_ROOT)/replay)
	@grep -q '^REPLAY PASS' $(ATPG_SMALL_ROOT)/replay/summary.txt

atpg-small-flipped-case: atpg-small
	mkdir -p $(ATPG_SMALL_ROOT)/flipped
	$(REPLAY_PYTHON) scripts/atpg/flip_bit.py --patterns $(ATPG_SMALL_ROOT)/patterns.txt --pattern 2 --chain 1 \
	  --bit 0 --output $(ATPG_SMALL_ROOT)/flipped/patterns.txt
	$(call check_case,atpg_small_flipped,$(call atpg_small_replay,$(ATPG_SMALL_ROOT)/flipped/patterns.txt,$(ATPG_SMALL_ROOT)/flipped),MISCOMPARE pattern 2 chain 1)

# What CI runs: no layout exists there.
atpg-ci: atpg-model-check atpg-engine-check atpg-engine-frames2-check atpg-small-replay atpg-small-flipped-case \
  atpg-model-chain-case atpg-model-liberty-case atpg-frames2-case atpg-coverage-case atpg-engine-order-case \
  atpg-engine-frames2-case
