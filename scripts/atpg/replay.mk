# SETTINGS
REPLAY_ROOT ?= build/atpg/replay
REPLAY_CPUS ?= 6-11
REPLAY_SLICES ?= 6
REPLAY_PYTHON ?= python3
REPLAY_CASES := tests/cases/atpg
REPLAY_LEVELS := block pair

# Pattern files of the generator, and the model files that the random loads
# are drawn from.
REPLAY_PATTERNS_block ?= $(ATPG_ROOT)/block/patterns.txt
REPLAY_PATTERNS_pair ?= $(ATPG_ROOT)/pair/patterns.txt
REPLAY_SAMPLE_block ?= $(dir $(REPLAY_PATTERNS_block))sample.txt
REPLAY_SAMPLE_pair ?= $(dir $(REPLAY_PATTERNS_pair))sample.txt
REPLAY_MODEL_block ?= $(ATPG_MODEL_ROOT)/block.model
REPLAY_MODEL_pair ?= $(ATPG_MODEL_ROOT)/pair.model

# LEVELS
# The block is the top with its four partitions. The test conditions hold
# the functional clocks low and the TAP in reset, and tck is the only clock.
# The partition alone runs on clk.
REPLAY_MODULE_block := dla_top
REPLAY_MODULE_pair := dla_pair
REPLAY_NETLISTS_block = $(FINAL_NETLISTS)
REPLAY_NETLISTS_pair = $(FINAL_NETLIST_dla_pair)
REPLAY_TOP_NETLIST_block = $(FINAL_NETLIST_dla_top)
REPLAY_TOP_NETLIST_pair = $(FINAL_NETLIST_dla_pair)
REPLAY_CLOCK_block := tck
REPLAY_CLOCK_pair := clk
REPLAY_HOLD_block := test_mode=1 rst_n=1 axi_aresetn=1 trst_n=0 clk=0 axi_clk=0
REPLAY_HOLD_pair := rst_n=1
REPLAY_CHAINS_block = $(FINAL_CHAINS_dla_pair):4 $(FINAL_CHAINS_dla_top)
REPLAY_CHAINS_pair = $(FINAL_CHAINS_dla_pair)
REPLAY_PARTITIONS_block := $(PARTITIONS)
REPLAY_PARTITIONS_pair :=
REPLAY_SPEF_TOP_block = $(call check_spef,dla_top,$(1))
REPLAY_SPEF_TOP_pair = $(call check_spef,dla_pair,$(1))

# $(call replay_ports,LEVEL,PATTERNS,FOLDER[,MODEL])
# The model's constants, where one is given, must agree with the held ports.
replay_ports = mkdir -p $(3) && $(REPLAY_PYTHON) scripts/atpg/replay_ports.py --patterns $(2) \
  --netlist $(REPLAY_TOP_NETLIST_$(1)) --module $(REPLAY_MODULE_$(1)) --clock $(REPLAY_CLOCK_$(1)) \
  $(addprefix --hold ,$(REPLAY_HOLD_$(1))) $(addprefix --model ,$(4)) --output $(3)/replay_ports.svh

# $(call replay_sources,LEVEL,FOLDER[,NETLISTS])
replay_sources = -I $(2) $(CHECK_MODELS) $(or $(3),$(REPLAY_NETLISTS_$(1))) tb/atpg/replay_tb.sv

# $(call replay_runner,LEVEL,PATTERNS,FOLDER[,RUNNER OPTIONS[,NETLISTS]])
# The pattern set is cut into slices that run side by side, one a CPU.
replay_runner = $(REPLAY_PYTHON) scripts/atpg/replay_run.py --patterns $(2) --slices $(REPLAY_SLICES) \
  --cpus $(REPLAY_CPUS) --folder $(3) --summary $(3)/summary.txt $(4) \
  --command '$(call sim_slice,replay_tb,$(call replay_sources,$(1),$(3),$(5)))'

# $(call replay_slices,LEVEL,PATTERNS,FOLDER[,RUNNER OPTIONS[,MODEL]])
define replay_slices
$(call replay_ports,$(1),$(2),$(3),$(5))
	$(call replay_runner,$(1),$(2),$(3),$(4))
endef

# CHAIN TEST
# The chain test and a few shift patterns with random loads, written from
# the chain lists. Their expected unloads need no model.
REPLAY_SHIFTS ?= 11
REPLAY_SEED ?= 1
replay_chain_file = $(REPLAY_ROOT)/$(1)/chain/patterns.txt
define replay_chain_patterns
mkdir -p $(dir $(call replay_chain_file,$(1)))
	$(REPLAY_PYTHON) scripts/atpg/chain_patterns.py --netlist $(REPLAY_TOP_NETLIST_$(1)) \
	  --module $(REPLAY_MODULE_$(1)) --level $(1) --clock $(REPLAY_CLOCK_$(1)) $(addprefix --hold ,$(REPLAY_HOLD_$(1))) \
	  $(addprefix --chains ,$(REPLAY_CHAINS_$(1))) --shifts $(REPLAY_SHIFTS) --seed $(REPLAY_SEED) \
	  --output $(call replay_chain_file,$(1))
endef

.PHONY: $(addprefix replay-chain-,$(REPLAY_LEVELS)) $(addprefix replay-,$(REPLAY_LEVELS))
$(addprefix replay-chain-,$(REPLAY_LEVELS)): replay-chain-%: check-final-views
	$(call replay_chain_patterns,$*)
	$(call replay_slices,$*,$(call replay_chain_file,$*),$(REPLAY_ROOT)/$*/chain)

# GENERATED PATTERNS
$(addprefix replay-,$(REPLAY_LEVELS)): replay-%: check-final-views
	@test -s $(REPLAY_PATTERNS_$*) || { echo "REPLAY FAIL: no pattern file $(REPLAY_PATTERNS_$*)"; exit 1; }
	$(call replay_slices,$*,$(REPLAY_PATTERNS_$*),$(REPLAY_ROOT)/$*/patterns,,$(REPLAY_MODEL_$*))

# RANDOM LOADS
# Random loads with the unloads that the test model expects, replayed on the
# netlists. Every known bit must match, and the counts of bits that are
# unknown on one side only are reported.
REPLAY_RANDOM ?= 64
REPLAY_SIMULATE ?= taskset -c $(firstword $(subst -, ,$(REPLAY_CPUS))) $(REPLAY_PYTHON) flow/atpg/simulate.py
.PHONY: $(addprefix replay-random-,$(REPLAY_LEVELS))
$(addprefix replay-random-,$(REPLAY_LEVELS)): replay-random-%: check-final-views
	@test -s $(REPLAY_MODEL_$*) || { echo "REPLAY FAIL: no model file $(REPLAY_MODEL_$*)"; exit 1; }
	mkdir -p $(REPLAY_ROOT)/$*/random
	$(REPLAY_SIMULATE) --model $(REPLAY_MODEL_$*) --random $(REPLAY_RANDOM) --seed $(REPLAY_SEED) \
	  --out $(REPLAY_ROOT)/$*/random/patterns.txt
	$(call replay_slices,$*,$(REPLAY_ROOT)/$*/random/patterns.txt,$(REPLAY_ROOT)/$*/random,,$(REPLAY_MODEL_$*))

# The same with two capture pulses in every capture pattern, which lets a
# value written through a 1P macro in the first pulse be read in the second.
.PHONY: $(addprefix replay-two-pulse-,$(REPLAY_LEVELS))
$(addprefix replay-two-pulse-,$(REPLAY_LEVELS)): replay-two-pulse-%: check-final-views
	@test -s $(REPLAY_MODEL_$*) || { echo "REPLAY FAIL: no model file $(REPLAY_MODEL_$*)"; exit 1; }
	mkdir -p $(REPLAY_ROOT)/$*/two_pulse
	$(REPLAY_SIMULATE) --model $(REPLAY_MODEL_$*) --random $(REPLAY_RANDOM) --seed $(REPLAY_SEED) --pulses 2 \
	  --out $(REPLAY_ROOT)/$*/two_pulse/patterns.txt
	$(call replay_slices,$*,$(REPLAY_ROOT)/$*/two_pulse/patterns.txt,$(REPLAY_ROOT)/$*/two_pulse,,$(REPLAY_MODEL_$*))

# TIMED REPLAY
# SDF of each level and corner from sign-off's parasitics. The block's file
# covers the top and every u_pairk scope, since the partitions are linked
# below their instances. The slow corner is read as max and the fast as min.
# The SRAM models condition each setup and hold check on the clock edge
# alone, but the SDF conditions the data edge as well, and the simulator
# then finds no check to annotate and keeps the models' 1 ns limits. The
# condition on the data edge is dropped, which only the SRAMs' checks carry.
REPLAY_MTM_slow := max
REPLAY_MTM_fast := min
replay_sdf = $(REPLAY_ROOT)/sdf/$(1)_$(2).sdf

$(REPLAY_ROOT)/sdf/%.sdf: scripts/atpg/replay_sdf.tcl
	@mkdir -p $(@D)
	REPLAY_LIBERTY="$(call check_liberty,$(lastword $(subst _, ,$*)))" \
	  REPLAY_NETLISTS="$(REPLAY_NETLISTS_$(firstword $(subst _, ,$*)))" \
	  REPLAY_TOP=$(REPLAY_MODULE_$(firstword $(subst _, ,$*))) \
	  REPLAY_SPEF_TOP=$(call REPLAY_SPEF_TOP_$(firstword $(subst _, ,$*)),$(lastword $(subst _, ,$*))) \
	  REPLAY_PARTITIONS="$(REPLAY_PARTITIONS_$(firstword $(subst _, ,$*)))" \
	  REPLAY_SPEF_PARTITION=$(call check_spef,dla_pair,$(lastword $(subst _, ,$*))) REPLAY_SDF=$@.part \
	  taskset -c $(firstword $(subst -, ,$(REPLAY_CPUS))) sta -no_init -exit scripts/atpg/replay_sdf.tcl > $@.log 2>&1 \
	  || { tail -n 20 $@.log; exit 1; }
	! grep -E '^(Error|Warning)' $@.log
	sed -E 's/^(\s*\((SETUP|HOLD) )\(COND \S+ (\((pos|neg)edge \S+\))\)/\1\3/' $@.part > $@
	rm $@.part

.PHONY: replay-sdf
replay-sdf: $(foreach level,$(REPLAY_LEVELS),$(call replay_sdf,$(level),slow) $(call replay_sdf,$(level),fast))

# Delays make a pattern about thirty times slower, so REPLAY_TIMED_COUNT
# takes the first patterns of the set alone, and 0 takes all of them.
REPLAY_TIMED_PATTERNS_block ?= $(REPLAY_PATTERNS_block)
REPLAY_TIMED_PATTERNS_pair ?= $(REPLAY_PATTERNS_pair)
REPLAY_TIMED_COUNT ?= 0
REPLAY_TIMED_TIMEOUT ?= 7200
REPLAY_TIMED_ROOT ?= $(REPLAY_ROOT)/timed
REPLAY_TIMED_TARGETS := $(foreach level,$(REPLAY_LEVELS),replay-timed-$(level)-slow replay-timed-$(level)-fast)
.PHONY: $(REPLAY_TIMED_TARGETS)

# $(call replay_timed,LEVEL,CORNER)
define replay_timed
replay-timed-$(1)-$(2): check-final-views $(call replay_sdf,$(1),$(2))
	@test -s $$(REPLAY_TIMED_PATTERNS_$(1)) || { echo "REPLAY FAIL: no pattern file $$(REPLAY_TIMED_PATTERNS_$(1))"; exit 1; }
	$$(call replay_ports,$(1),$$(REPLAY_TIMED_PATTERNS_$(1)),$$(REPLAY_TIMED_ROOT)/$(1)_$(2),$$(wildcard $$(REPLAY_MODEL_$(1))))
	$(REPLAY_PYTHON) scripts/atpg/replay_run.py --patterns $$(REPLAY_TIMED_PATTERNS_$(1)) --slices $(REPLAY_SLICES) \
	  --cpus $(REPLAY_CPUS) --count $$(REPLAY_TIMED_COUNT) --timeout $(REPLAY_TIMED_TIMEOUT) --timing \
	  --folder $$(REPLAY_TIMED_ROOT)/$(1)_$(2) --summary $$(REPLAY_TIMED_ROOT)/$(1)_$(2)/summary.txt \
	  --command '$$(call sim_slice_timed,replay_tb,replay_tb.dut=$(abspath $(call replay_sdf,$(1),$(2))),$(REPLAY_MTM_$(2)),$$(call replay_sources,$(1),$$(REPLAY_TIMED_ROOT)/$(1)_$(2)))'
endef
$(foreach level,$(REPLAY_LEVELS),$(foreach corner,slow fast,$(eval $(call replay_timed,$(level),$(corner)))))

# PLANTED FAULTS
# Each fault of the generator's sample is planted alone in a copy of the
# netlists and replayed with the patterns said to detect it, which must
# fail.
REPLAY_PLANTED ?= 100
REPLAY_PLANT_SEED ?= 1
replay_plant = $(REPLAY_PYTHON) scripts/atpg/plant_faults.py --level $(1) --sample $(2) --patterns $(3) \
  --top $(REPLAY_MODULE_$(1)) $(addprefix --netlist ,$(REPLAY_NETLISTS_$(1))) --faults $(REPLAY_PLANTED) \
  --seed $(REPLAY_PLANT_SEED) --cpus $(REPLAY_CPUS) --folder $(4) $(addprefix --models ,$(CHECK_CELL_MODELS)) \
  --command '$(call sim_slice,replay_tb,-I $(4) $(CHECK_MODELS) @NETLISTS@ tb/atpg/replay_tb.sv)'

.PHONY: $(addprefix replay-planted-,$(REPLAY_LEVELS))
$(addprefix replay-planted-,$(REPLAY_LEVELS)): replay-planted-%: check-final-views
	@test -s $(REPLAY_SAMPLE_$*) || { echo "REPLAY FAIL: no sample file $(REPLAY_SAMPLE_$*)"; exit 1; }
	$(call replay_ports,$*,$(REPLAY_PATTERNS_$*),$(REPLAY_ROOT)/$*/planted,$(REPLAY_MODEL_$*))
	$(call replay_plant,$*,$(REPLAY_SAMPLE_$*),$(REPLAY_PATTERNS_$*),$(REPLAY_ROOT)/$*/planted)

# Faults on the shift paths, which the chain test alone detects, planted
# with the same tools before any generated pattern exists.
REPLAY_PLANT_CHAINS_block = --chains $(FINAL_CHAINS_dla_top) --pair-chains $(FINAL_CHAINS_dla_pair)
REPLAY_PLANT_CHAINS_pair = --pair-chains $(FINAL_CHAINS_dla_pair)
.PHONY: $(addprefix replay-planted-chain-,$(REPLAY_LEVELS))
$(addprefix replay-planted-chain-,$(REPLAY_LEVELS)): replay-planted-chain-%: replay-chain-%
	mkdir -p $(REPLAY_ROOT)/$*/planted_chain
	$(REPLAY_PYTHON) scripts/atpg/plant_faults.py --chain-sample $(REPLAY_ROOT)/$*/planted_chain/sample.txt \
	  --level $* --top $(REPLAY_MODULE_$*) $(addprefix --netlist ,$(REPLAY_NETLISTS_$*)) $(REPLAY_PLANT_CHAINS_$*) \
	  --faults $(REPLAY_PLANTED) --seed $(REPLAY_PLANT_SEED)
	$(call replay_ports,$*,$(call replay_chain_file,$*),$(REPLAY_ROOT)/$*/planted_chain)
	$(call replay_plant,$*,$(REPLAY_ROOT)/$*/planted_chain/sample.txt,$(call replay_chain_file,$*),$(REPLAY_ROOT)/$*/planted_chain)

# CASES
# The replay must fail on a pattern file with one expected unload bit
# flipped, on one cut short inside a pattern and on one whose every bit is
# masked. The random loads must fail on a partition with one cell swapped,
# and the planter must report a fault that its pattern misses: SCE stuck at
# 0 on a flop whose SCD and D share a net, beside one that is detected. The
# timed replay must fail when every scan flop asks for 15 ns of hold on
# SCE, which scan_en gives 10 ns after each capture edge, and must count
# those at the second edge of two-pulse patterns as capture violations. The
# runner and the bench must both turn down a pattern of three capture
# pulses.
.PHONY: replay-flipped-case replay-truncated-case replay-masked-case replay-swapped-case replay-planted-case \
  replay-timed-case replay-timed-two-pulse-case replay-pulses-case replay-cases
replay-cases: replay-flipped-case replay-truncated-case replay-masked-case replay-swapped-case replay-planted-case \
  replay-timed-case replay-timed-two-pulse-case replay-pulses-case

# Unload bit 100 of chain 17 is its cell LENGTH - 101, read from the layout's
# chain list when the case runs.
REPLAY_FLIPPED_CELL = $(shell awk '$$1 == "chain" && $$2 == "scan_in[17]" { print $$4 - 101 }' $(FINAL_CHAINS_dla_top))

replay-flipped-case: replay-chain-block
	@test -n "$(REPLAY_FLIPPED_CELL)" || { echo "FAIL: $(FINAL_CHAINS_dla_top) has no chain scan_in[17]"; exit 1; }
	mkdir -p $(REPLAY_ROOT)/cases/flipped
	$(REPLAY_PYTHON) scripts/atpg/flip_bit.py --patterns $(call replay_chain_file,block) --pattern 3 --chain 17 \
	  --bit 100 --output $(REPLAY_ROOT)/cases/flipped/patterns.txt
	$(call replay_ports,block,$(REPLAY_ROOT)/cases/flipped/patterns.txt,$(REPLAY_ROOT)/cases/flipped)
	$(call check_case,replay_flipped_bit,$(call replay_runner,block,$(REPLAY_ROOT)/cases/flipped/patterns.txt,$(REPLAY_ROOT)/cases/flipped),MISCOMPARE pattern 3 chain 17 unload 100 cell $(REPLAY_FLIPPED_CELL))

replay-truncated-case: replay-chain-pair
	mkdir -p $(REPLAY_ROOT)/cases/truncated
	head -n 12 $(call replay_chain_file,pair) > $(REPLAY_ROOT)/cases/truncated/patterns.txt
	$(call replay_ports,pair,$(REPLAY_ROOT)/cases/truncated/patterns.txt,$(REPLAY_ROOT)/cases/truncated)
	$(call check_case,replay_truncated,$(call replay_runner,pair,$(REPLAY_ROOT)/cases/truncated/patterns.txt,$(REPLAY_ROOT)/cases/truncated),ends inside pattern 0)

replay-masked-case: replay-chain-pair
	mkdir -p $(REPLAY_ROOT)/cases/masked
	awk '$$1 == "unload" { gsub(/[01]/, "X", $$3) } { print }' $(call replay_chain_file,pair) \
	  > $(REPLAY_ROOT)/cases/masked/patterns.txt
	$(call replay_ports,pair,$(REPLAY_ROOT)/cases/masked/patterns.txt,$(REPLAY_ROOT)/cases/masked)
	$(call check_case,replay_masked,$(call replay_runner,pair,$(REPLAY_ROOT)/cases/masked/patterns.txt,$(REPLAY_ROOT)/cases/masked),no bit compared)

replay-planted-case: replay-chain-block
	$(call replay_ports,block,$(call replay_chain_file,block),$(REPLAY_ROOT)/cases/planted)
	$(call check_case,replay_planted_escape,$(call replay_plant,block,$(REPLAY_CASES)/replay_planted_escape/sample.txt,$(call replay_chain_file,block),$(REPLAY_ROOT)/cases/planted),1 replays passed with the fault planted)

replay-swapped-case: check-final-views
	@test -s $(REPLAY_MODEL_pair) || { echo "REPLAY FAIL: no model file $(REPLAY_MODEL_pair)"; exit 1; }
	mkdir -p $(REPLAY_ROOT)/cases/swapped
	sed -f $(REPLAY_CASES)/replay_swapped_cell/swap.sed $(FINAL_NETLIST_dla_pair) > $(REPLAY_ROOT)/cases/swapped/dla_pair.v
	! cmp -s $(FINAL_NETLIST_dla_pair) $(REPLAY_ROOT)/cases/swapped/dla_pair.v
	$(REPLAY_SIMULATE) --model $(REPLAY_MODEL_pair) --random $(REPLAY_RANDOM) --seed $(REPLAY_SEED) \
	  --out $(REPLAY_ROOT)/cases/swapped/patterns.txt
	$(call replay_ports,pair,$(REPLAY_ROOT)/cases/swapped/patterns.txt,$(REPLAY_ROOT)/cases/swapped,$(REPLAY_MODEL_pair))
	$(call check_case,replay_swapped_cell,$(call replay_runner,pair,$(REPLAY_ROOT)/cases/swapped/patterns.txt,$(REPLAY_ROOT)/cases/swapped,,$(REPLAY_ROOT)/cases/swapped/dla_pair.v),MISCOMPARE pattern)

replay-timed-case: replay-random-pair $(call replay_sdf,pair,slow)
	mkdir -p $(REPLAY_ROOT)/cases/timed
	sed -E 's/^(\s*\(HOLD \((pos|neg)edge SCE\) \(posedge CLK\) )\([^)]*\)/\1(15::15)/' $(call replay_sdf,pair,slow) \
	  > $(REPLAY_ROOT)/cases/timed/pair_slow.sdf
	$(call replay_ports,pair,$(REPLAY_ROOT)/pair/random/patterns.txt,$(REPLAY_ROOT)/cases/timed)
	$(call check_case,replay_timed_hold,$(REPLAY_PYTHON) scripts/atpg/replay_run.py \
	  --patterns $(REPLAY_ROOT)/pair/random/patterns.txt --slices 2 --cpus $(REPLAY_CPUS) --count 4 --timing \
	  --folder $(REPLAY_ROOT)/cases/timed --summary $(REPLAY_ROOT)/cases/timed/summary.txt \
	  --command '$(call sim_slice_timed,replay_tb,replay_tb.dut=$(abspath $(REPLAY_ROOT)/cases/timed/pair_slow.sdf),max,$(call replay_sources,pair,$(REPLAY_ROOT)/cases/timed))',REPLAY FAIL 0 of 2 slices$(check_comma) 0 of)

# The chain test and one two-pulse pattern in one slice, which must fail on
# the violations at the second capture edge alone. A window on the first
# edge finds none there.
replay-timed-two-pulse-case: replay-timed-case replay-two-pulse-pair
	mkdir -p $(REPLAY_ROOT)/cases/timed_two_pulse
	$(call replay_ports,pair,$(REPLAY_ROOT)/pair/two_pulse/patterns.txt,$(REPLAY_ROOT)/cases/timed_two_pulse)
	$(call check_case,replay_timed_hold_two_pulse,$(REPLAY_PYTHON) scripts/atpg/replay_run.py \
	  --patterns $(REPLAY_ROOT)/pair/two_pulse/patterns.txt --slices 1 --cpus $(REPLAY_CPUS) --count 2 --timing \
	  --folder $(REPLAY_ROOT)/cases/timed_two_pulse --summary $(REPLAY_ROOT)/cases/timed_two_pulse/summary.txt \
	  --command '$(call sim_slice_timed,replay_tb,replay_tb.dut=$(abspath $(REPLAY_ROOT)/cases/timed/pair_slow.sdf),max,$(call replay_sources,pair,$(REPLAY_ROOT)/cases/timed_two_pulse))',REPLAY FAIL 0 of 1 slices$(check_comma) 0 of)

replay-pulses-case: replay-random-pair
	mkdir -p $(REPLAY_ROOT)/cases/pulses
	sed 's/^pattern 5 capture$$/pattern 5 capture 3/' $(REPLAY_ROOT)/pair/random/patterns.txt \
	  > $(REPLAY_ROOT)/cases/pulses/patterns.txt
	grep -qx 'pattern 5 capture 3' $(REPLAY_ROOT)/cases/pulses/patterns.txt
	$(call replay_ports,pair,$(REPLAY_ROOT)/cases/pulses/patterns.txt,$(REPLAY_ROOT)/cases/pulses)
	$(call check_case,replay_pulse_count,$(call replay_runner,pair,$(REPLAY_ROOT)/cases/pulses/patterns.txt,$(REPLAY_ROOT)/cases/pulses),capture pulse count other than 1 or 2: pattern 5 capture 3)
	$(call check_case,replay_pulse_count_bench,$(subst @CPU@,$(firstword $(subst -, ,$(REPLAY_CPUS))),$(call sim_slice,replay_tb,$(call replay_sources,pair,$(REPLAY_ROOT)/cases/pulses))) +patterns=$(abspath $(REPLAY_ROOT)/cases/pulses/patterns.txt) +first=0 +count=8,capture pulse count other than 1 or 2: pattern 5 capture 3)
