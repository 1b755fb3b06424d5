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
# failed step whose name is a key in signoff/pending is an open item; any
# other failed step fails the run.
CI_DIR   := build/ci
CI_STEPS := ci-model ci-bench ci-bench-engine ci-synth-engine ci-synth-top ci-layout-engine ci-layout-top \
            ci-route-engine ci-route-top ci-stage-engine ci-stage-top ci-early-engine ci-early-top \
            ci-floorplan-engine ci-floorplan-top ci-equiv-engine ci-equiv-top \
            ci-equiv-final-engine ci-equiv-final-top ci-checks ci-scan ci-power ci-ir-split ci-flat ci-final-sim \
            ci-survivors

.PHONY: ci $(CI_STEPS)

ci:
	@mkdir -p $(CI_DIR)
	@rm -f $(CI_DIR)/failed $(CI_DIR)/open
	@for step in $(CI_STEPS); do \
	  echo "==== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then echo "step passed: $$step"; \
	  elif grep -qE "^$$step[[:space:]]" signoff/pending; then echo "step open: $$step (listed)"; echo "$$step" >> $(CI_DIR)/open; \
	  else echo "step FAILED: $$step"; echo "$$step" >> $(CI_DIR)/failed; fi; \
	done
	@if [ -s $(CI_DIR)/open ]; then echo "open steps, listed in signoff/pending:"; cat $(CI_DIR)/open; fi
	@if [ -s $(CI_DIR)/failed ]; then echo "failed steps:"; cat $(CI_DIR)/failed; exit 1; fi
	@echo "CI passed"

ci-model:
	python3 -m pytest -q model

ci-bench:
	signoff run signoff/tf_top.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/bench

ci-bench-engine:
	signoff run signoff/tf_engine.toml --only bench,coverage --out $(CI_DIR)/bench-engine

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
	signoff run signoff/tf_engine.toml --early $(LAYOUT_DIR)/tf_engine/place.def --out $(CI_DIR)/early-tf_engine

ci-early-top:
	signoff run signoff/tf_top.toml --early $(LAYOUT_DIR)/tf_top/place.def --out $(CI_DIR)/early-tf_top

ci-floorplan-engine:
	python3 scripts/check_floorplan.py tf_engine $(LAYOUT_DIR)/tf_engine/place.def

ci-floorplan-top:
	python3 scripts/check_floorplan.py tf_top $(LAYOUT_DIR)/tf_top/place.def --lef $(ENGINE_LEF)

ci-equiv-engine: equiv-engine
ci-equiv-top: equiv-top
ci-equiv-final-engine: equiv-final-engine
ci-equiv-final-top: equiv-final-top
ci-checks: checks check-refusals drop-map-refusals
ci-scan: scan-engine scan-top
ci-power: power sram-enable power-refusals
ci-final-sim: final-sim-quick
ci-ir-split: ir-split
ci-survivors: survivors survivors-refusal
# CI has no sign-off run, so flat timing reads the flow's own netlists and
# its one nominal extraction at both corners.
CI_FLAT_INPUTS := FLAT_TOP_NETLIST=$(LAYOUT_DIR)/tf_top/final.v FLAT_ENGINE_NETLIST=$(LAYOUT_DIR)/tf_engine/final.v \
                  FLAT_TOP_SPEF=$(HANDOFF_DIR)/tf_top/tf_top.spef FLAT_ENGINE_SPEF=$(HANDOFF_DIR)/tf_engine/tf_engine.spef \
                  FLAT_DIR=$(CI_DIR)/flat

ci-flat: handoff
	$(MAKE) --no-print-directory flat-timing $(CI_FLAT_INPUTS)
	$(MAKE) --no-print-directory flat-check $(CI_FLAT_INPUTS)
	$(MAKE) --no-print-directory flat-refusals

# ----------------------------------------------------------------------------
# Sign-off of every level
# ----------------------------------------------------------------------------
# Outside CI: both levels to GDS and the hand-off views, a whole sign-off run
# of the engine and then of the top, one at a time, and the project's own
# checks on the signed-off layouts.
.PHONY: signoff

signoff: final-top handoff
	signoff run signoff/tf_engine.toml
	signoff run signoff/tf_top.toml
	$(MAKE) --no-print-directory flat-timing flat-check
	$(MAKE) --no-print-directory scan-engine scan-top power sram-enable ir-split checks survivors
	$(MAKE) --no-print-directory antenna antenna-refusal

include scripts/checks.mk
include scripts/pictures.mk
include scripts/final_sim.mk
include scripts/power.mk
include scripts/flat.mk
include scripts/survivors.mk
include scripts/antenna.mk
