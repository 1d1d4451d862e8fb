# TOOLS
SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck
TOOL_THREADS := 4
TOOL_CPUS ?= 4-7

# VERSIONS
# The stamps of the stages that a tool runs hold its version, so that a
# new build of the tool runs them again.
SYNTH_VERSION := $(shell $(SYNTH) --version)
PNR_VERSION := $(shell $(PNR) -version)

# LAYOUT HOOKS
# Settings of the router that the flow takes at its named hook points.
export PNR_HOOKS := $(CURDIR)/tools/hooks

# SYNTHESIS
# $(call synth_run,TOP,FOLDER,SDC,BLACKBOXES,SOURCES,LOG)
# The run fails on an error, and on any message about the constraints, so
# that a constraint naming nothing stops it.
SYNTH_SCRIPT := tools/synth.tcl
define synth_run
taskset -c $(TOOL_CPUS) $(SYNTH) $(SYNTH_SCRIPT) $(1) $(2) $(3) "$(4)" $(5) > $(6) 2>&1
	! grep -E '^ERROR|\[SDC-[0-9]+\]' $(6)
endef

# SIMULATION
# $(call sim_run,TOP,SEED,SOURCES AND PLUSARGS)
# The kit's SRAM models carry timing checks that fire on the zero-delay edges
# of RTL simulation, so specify blocks are left out.
sim_run = taskset -c $(TOOL_CPUS) $(SIM) sim --threads $(TOOL_THREADS) -nospecify --top $(1) --seed $(2) $(3)

# $(call sim_slice,TOP,SOURCES AND PLUSARGS)
# One single-thread run for a runner that starts several side by side. The
# runner puts each run's CPU in place of @CPU@.
sim_slice = taskset -c @CPU@ $(SIM) sim --threads 1 -nospecify --top $(1) --seed 1 $(2)

# $(call sim_slice_timed,TOP,SCOPE=SDF ...,MIN OR MAX,SOURCES AND PLUSARGS)
# The same with SDF delays and the timing checks on. Each run writes its
# violations to @SLICE@.timing, where the runner names the run.
sim_slice_timed = taskset -c @CPU@ $(SIM) sim --threads 1 --top $(1) --seed 1 $(addprefix -sdf $(3):,$(2)) \
  -tchk_report @SLICE@.timing $(4)

# The simulator's report of a failed assertion or $$error, which ends no run.
SIM_FAILED := ^ERROR:

# EQUIVALENCE
# $(call equiv_reference,TOP,LIBERTY,REMOVED_OUTPUT,SOURCES,FILE)
equiv_reference = taskset -c $(TOOL_CPUS) $(SYNTH) ref --top $(1) $(addprefix --lib ,$(2)) --remove-port $(3) \
	--findings $(5).findings -o $(5) $(4) 2> $(5).log

# $(call equiv_run,FOLDER,JOB_TEMPLATE,KIT)
# The checker refuses paths through links and inputs beside its job, so it
# runs in the real folder with its inputs one level down. Only exit 0 passes;
# an undecided run fails as well.
define equiv_run
sed 's#@KIT@#$(3)#' $(2) > $(1)/job.yaml
	cd $$(realpath $(1)) && taskset -c $(TOOL_CPUS) $(EQUIV) --config job.yaml > run.log 2>&1 || { grep Verdict run.log; exit 1; }
	grep Verdict $(1)/run.log
endef

EQUIV_JOB_dla_pair := tools/eqcheck/dla_pair.yaml
equiv_unscan = tclsh tools/eqcheck/unscan.tcl $(1) $(2)
