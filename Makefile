# ============================================================================
# Makefile
# Build targets of the track fitter
# ============================================================================

SYNTH_DIR     := build/synth
ENGINE_DESIGN ?= designs/tf_engine.json
TOP_DESIGN    ?= design.json

# Engine size sweep: `make synth-engine LANES=3` builds into tf_engine-lanes3.
LANES         ?=
ENGINE_RUN    := tf_engine$(if $(LANES),-lanes$(LANES))

.PHONY: all synth synth-engine synth-top FORCE

all: synth

synth: synth-engine synth-top

synth-engine: $(SYNTH_DIR)/$(ENGINE_RUN)/synth.v

synth-top: $(SYNTH_DIR)/tf_top/synth.v

include tools/tools.mk
include flow/flow.mk

# ----------------------------------------------------------------------------
# Synthesis runs
# ----------------------------------------------------------------------------
# The top keeps the engine as a black box, timed by the slow view of the
# routed engine, so the engine is laid out first.
$(eval $(call synth_level,$(ENGINE_RUN),tf_engine,$(ENGINE_DESIGN),constraints/tf_engine_func.sdc,$(if $(LANES),LANES=$(LANES)),,,))
$(eval $(call synth_level,tf_top,tf_top,$(TOP_DESIGN),constraints/tf_top_func.sdc,,tf_engine,$(ENGINE_DIR)/tf_engine_slow.lib,$(ENGINE_LEF)))

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# Every step runs even after a failure, so that one run shows all misses. A
# failed step whose name is a key in tb/pending is an open item; any other
# failed step fails the run. Each step writes its output to build/ci/STEP.log,
# which is printed with the step's start, end and seconds when it ends, and
# the run ends with a table of the times of all steps.
CI_DIR     := build/ci
CI_PENDING := tb/pending
CI_JOBS    ?= 8
CI_STEPS   := ci-bench ci-unit ci-bench-engine ci-synth-engine ci-model ci-survivors \
              ci-layout-engine ci-equiv-engine ci-route-engine ci-early-engine ci-floorplan-engine ci-stage-engine \
              ci-synth-top ci-equiv-top ci-layout-top ci-route-top ci-early-top ci-floorplan-top ci-checks \
              ci-equiv-final-engine ci-flat ci-final-sim ci-power ci-equiv-final-top ci-ir-split ci-stage-top ci-scan

# Steps side by side
# A step starts when the steps that it waits for have ended, passed or not.
# It waits for the steps that write what it reads, and for the step before it
# on its CPU set, because two steps pinned to the same CPUs must not run
# together. The layout steps check the stamps of synthesis and of every
# stage, so they run one at a time. The CPU sets are these:
#
#   0-3     layout-engine, route-engine, layout-top, route-top, flat
#   4-7     synth-engine, equiv-engine, synth-top, equiv-top, equiv-final-engine, equiv-final-top
#   8-11    bench, unit, power, ir-split
#   12-14   bench-engine, survivors, final-sim
#
# The other steps take one or two threads and are not pinned.
CI_BENCH_CPUS      := 8-11
CI_SIMULATION_CPUS := 12-14
CI_SURVIVORS_CPUS  := 12-13

#                                products                  CPU set
CI_WAIT_ci-unit               :=                           ci-bench
CI_WAIT_ci-survivors          :=                           ci-bench-engine
CI_WAIT_ci-layout-engine      := ci-synth-engine
CI_WAIT_ci-equiv-engine       := ci-synth-engine
CI_WAIT_ci-early-engine       := ci-layout-engine
CI_WAIT_ci-floorplan-engine   := ci-route-engine
CI_WAIT_ci-route-engine       := ci-layout-engine
CI_WAIT_ci-stage-engine       := ci-route-engine
CI_WAIT_ci-synth-top          := ci-route-engine           ci-equiv-engine
CI_WAIT_ci-equiv-top          := ci-synth-top
CI_WAIT_ci-layout-top         := ci-synth-top
CI_WAIT_ci-early-top          := ci-layout-top
CI_WAIT_ci-floorplan-top      := ci-route-top
CI_WAIT_ci-checks             := ci-layout-top
CI_WAIT_ci-route-top          := ci-layout-top
CI_WAIT_ci-stage-top          := ci-route-top
CI_WAIT_ci-equiv-final-engine := ci-route-engine           ci-equiv-top
CI_WAIT_ci-equiv-final-top    := ci-route-top              ci-equiv-final-engine
CI_WAIT_ci-scan               := ci-route-top
CI_WAIT_ci-power              := ci-route-top              ci-unit
CI_WAIT_ci-ir-split           := ci-power
CI_WAIT_ci-final-sim          := ci-route-top              ci-survivors
CI_WAIT_ci-flat               := ci-route-top

CI_RUNS := $(CI_STEPS:%=$(CI_DIR)/%.status)

.PHONY: ci $(CI_STEPS) $(CI_RUNS)

ci:
	@mkdir -p $(CI_DIR)
	@rm -f $(CI_RUNS) $(CI_STEPS:%=$(CI_DIR)/%.log)
	-@$(MAKE) --no-print-directory -j $(CI_JOBS) $(CI_RUNS)
	@python3 scripts/ci_steps.py table --dir $(CI_DIR) --pending $(CI_PENDING) $(CI_STEPS)

$(foreach step,$(CI_STEPS),$(eval $(CI_DIR)/$(step).status: $(patsubst %,$(CI_DIR)/%.status,$(CI_WAIT_$(step)))))

$(CI_RUNS): $(CI_DIR)/%.status:
	@python3 scripts/ci_steps.py run --dir $(CI_DIR) --pending $(CI_PENDING) $* -- $(MAKE) --no-print-directory $*

# Steps
ci-model:
	python3 -m pytest -q model

ci-bench:
	taskset -c $(CI_BENCH_CPUS) signoff run signoff/tf_top.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/bench

ci-unit: unit

ci-bench-engine:
	taskset -c $(CI_SIMULATION_CPUS) signoff run signoff/tf_engine.toml --only bench,coverage --out $(CI_DIR)/bench-engine

ci-synth-engine: synth-engine
ci-synth-top: synth-top
ci-layout-engine: groute-engine
ci-layout-top: groute-top
ci-route-engine: final-engine views-engine abstract-engine
ci-route-top: final-top

ci-stage-engine:
	python3 scripts/check_stage.py tf_engine place $(LAYOUT_DIR)/tf_engine/place.summary
	python3 scripts/check_stage.py tf_engine groute $(LAYOUT_DIR)/tf_engine/groute.summary
	python3 scripts/check_stage.py tf_engine cts $(LAYOUT_DIR)/tf_engine/cts.summary
	python3 scripts/check_stage.py tf_engine route $(LAYOUT_DIR)/tf_engine/route.summary
	python3 scripts/check_stage.py tf_engine final $(LAYOUT_DIR)/tf_engine/final.summary

ci-stage-top:
	python3 scripts/check_stage.py tf_top place $(LAYOUT_DIR)/tf_top/place.summary
	python3 scripts/check_stage.py tf_top groute $(LAYOUT_DIR)/tf_top/groute.summary
	python3 scripts/check_stage.py tf_top cts $(LAYOUT_DIR)/tf_top/cts.summary
	python3 scripts/check_stage.py tf_top route $(LAYOUT_DIR)/tf_top/route.summary
	python3 scripts/check_stage.py tf_top final $(LAYOUT_DIR)/tf_top/final.summary

ci-early-engine:
	signoff run signoff/tf_engine.toml --early $(LAYOUT_DIR)/tf_engine/place.def -j 2 --out $(CI_DIR)/early-tf_engine

ci-early-top:
	signoff run signoff/tf_top.toml --early $(LAYOUT_DIR)/tf_top/place.def -j 2 --out $(CI_DIR)/early-tf_top

ci-floorplan-engine:
	python3 scripts/check_floorplan.py tf_engine $(LAYOUT_DIR)/tf_engine/floorplan.def \
	  --placed $(LAYOUT_DIR)/tf_engine/place.def --after $(LAYOUT_DIR)/tf_engine/final.def

ci-floorplan-top:
	python3 scripts/check_floorplan.py tf_top $(LAYOUT_DIR)/tf_top/floorplan.def \
	  --placed $(LAYOUT_DIR)/tf_top/place.def --after $(LAYOUT_DIR)/tf_top/final.def --lef $(ENGINE_LEF)

# The equivalence steps take the netlists of the synthesis steps as they
# are, because the layout steps beside them check the same stamps and two
# makes must not rewrite one stamp at once.
ci-equiv-engine:
	$(MAKE) --no-print-directory -o $(SYNTH_DIR)/$(ENGINE_RUN)/synth.v equiv-engine

ci-equiv-top:
	$(MAKE) --no-print-directory -o $(SYNTH_DIR)/tf_top/synth.v equiv-top

ci-equiv-final-engine: equiv-final-engine
ci-equiv-final-top: equiv-final-top
ci-checks: checks check-refusals drop-map-refusals
ci-scan: scan-engine scan-top

# The typical corner only feeds the power table, so CI reports the slow
# corner that the limits are checked at.
ci-power:
	$(MAKE) --no-print-directory power sram-enable power-refusals POWER_CORNERS=slow POWER_CPUS=$(CI_BENCH_CPUS)

ci-ir-split:
	$(MAKE) --no-print-directory ir-split POWER_CPUS=$(CI_BENCH_CPUS)

# The fast corner and the scan shift with delays are left to make signoff.
ci-final-sim:
	$(MAKE) --no-print-directory final-sim-quick FINAL_CORNERS=slow FINAL_SIM_CPUS=$(CI_SIMULATION_CPUS)

ci-survivors:
	$(MAKE) --no-print-directory survivors survivors-refusal SURVIVORS_CPUS=$(CI_SURVIVORS_CPUS)

# CI has no sign-off run, so flat timing reads the flow's own netlists and
# its one nominal extraction at both corners.
CI_FLAT_INPUTS := FLAT_TOP_NETLIST=$(LAYOUT_DIR)/tf_top/final.v FLAT_ENGINE_NETLIST=$(LAYOUT_DIR)/tf_engine/final.v \
                  FLAT_TOP_SPEF=$(HANDOFF_DIR)/tf_top/tf_top.spef FLAT_ENGINE_SPEF=$(HANDOFF_DIR)/tf_engine/tf_engine.spef \
                  FLAT_DIR=$(CI_DIR)/flat

ci-flat: handoff
	$(MAKE) --no-print-directory flat-timing $(CI_FLAT_INPUTS) FLAT_CPUS=$(PNR_CPUS)
	$(MAKE) --no-print-directory flat-check $(CI_FLAT_INPUTS)
	$(MAKE) --no-print-directory flat-refusals

# ----------------------------------------------------------------------------
# Sign-off of every level
# ----------------------------------------------------------------------------
# Outside CI: both levels to GDS and the hand-off views, then four chains
# side by side, each on its own cores:
# - the whole sign-off runs of the engine and then of the top, one at a
#   time, on SIGNOFF_JOBS cores, then flat timing on the sign-off netlists
#   and parasitics, and the project's own checks of the signed-off layouts;
# - the final-netlist simulations at both corners, with the scan shift
#   through every chain, which takes about 45 minutes a corner;
# - the strict antenna check of the top's GDS, the longest of the four, and
#   the minimum-area margin of the top's own metal;
# - the strict antenna check of the engine's GDS, the engine's minimum-area
#   margin, and the refusal cases of both checks.
# SIGNOFF_RUN_FLAGS passes --record or --release to both sign-off runs.
SIGNOFF_JOBS          ?= 8
SIGNOFF_RUN_FLAGS     ?=
SIGNOFF_FLAT_CPUS     ?= 0-1
SIGNOFF_ANTENNA_CPUS  ?= 4-5
SIGNOFF_CHAINS        := signoff-levels signoff-final-sim signoff-antenna-top signoff-antenna-engine

.PHONY: signoff $(SIGNOFF_CHAINS)

signoff: final-top handoff
	$(MAKE) --no-print-directory antenna-deck
	$(MAKE) --no-print-directory -k -j $(words $(SIGNOFF_CHAINS)) $(SIGNOFF_CHAINS)

signoff-levels:
	signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_RUN_FLAGS) signoff/tf_engine.toml
	signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_RUN_FLAGS) signoff/tf_top.toml
	$(MAKE) --no-print-directory -j 1 flat-timing flat-check FLAT_CPUS=$(SIGNOFF_FLAT_CPUS)
	$(MAKE) --no-print-directory -j 1 scan-engine scan-top power sram-enable ir-split checks survivors

signoff-final-sim:
	$(MAKE) --no-print-directory -j 1 final-sim

# The deck is derived once, before the chains, so that the two antenna
# chains don't write it at the same time.
signoff-antenna-top:
	$(MAKE) --no-print-directory -j 1 -o antenna-deck antenna-top min-area-top

signoff-antenna-engine:
	$(MAKE) --no-print-directory -j 1 -o antenna-deck antenna-engine antenna-refusal min-area-engine min-area-refusal \
	  ANTENNA_CPUS=$(SIGNOFF_ANTENNA_CPUS)

include scripts/checks.mk
include scripts/pictures.mk
include scripts/final_sim.mk
include scripts/power.mk
include scripts/flat.mk
include scripts/survivors.mk
include scripts/antenna.mk
include scripts/min_area.mk
include scripts/unit.mk
