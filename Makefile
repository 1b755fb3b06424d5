# ============================================================================
# Makefile
# Build targets of the track fitter
# ============================================================================

SYNTH_DIR     := build/synth
ENGINE_DESIGN ?= designs/tf_engine.json
TOP_DESIGN    ?= design.json
ENGINE_VIEWS  := build/layout/tf_engine

# Engine size sweep: `make synth-engine LANES=3` builds into tf_engine-lanes3.
LANES         ?=
ENGINE_RUN    := tf_engine$(if $(LANES),-lanes$(LANES))

.PHONY: all synth synth-engine synth-top FORCE

all: synth

synth: synth-engine synth-top

synth-engine: $(SYNTH_DIR)/$(ENGINE_RUN)/synth.v

synth-top: $(SYNTH_DIR)/tf_top/synth.v

include tools/tools.mk

# ----------------------------------------------------------------------------
# Synthesis runs
# ----------------------------------------------------------------------------
# The top keeps the engine as a black box, timed by the engine's slow view
# once its layout has written one.
$(eval $(call synth_level,$(ENGINE_RUN),tf_engine,$(ENGINE_DESIGN),constraints/tf_engine_func.sdc,$(if $(LANES),LANES=$(LANES)),,,))
$(eval $(call synth_level,tf_top,tf_top,$(TOP_DESIGN),constraints/tf_top_func.sdc,,tf_engine,$(wildcard $(ENGINE_VIEWS)/tf_engine_slow.lib),$(wildcard $(ENGINE_VIEWS)/tf_engine.lef)))

-include flow/flow.mk
