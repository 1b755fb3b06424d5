# ============================================================================
# survivors.mk
# Output traces of the top's surviving mutants
# ============================================================================

SURVIVORS_DIR      ?= build/survivors
SURVIVORS_CPUS     ?= 0-1
SURVIVORS_JOBS     ?= 2
SURVIVORS_SECONDS  ?= 600

# Survivors of the sign-off's draw, and one mutant that it catches
SURVIVORS          := 8 12 17 21 23
SURVIVORS_CAUGHT   := 13

# Own-check probes, compiled after the bench files of design.json. The
# sign-off's bench may not write files or bind into the design, so the output
# trace and the SRAM pin rules are kept out of tb/.
SURVIVORS_PROBES   := tests/survivors/tf_survivor_pkg.sv \
                      tests/survivors/tf_sram_rules.sv \
                      tests/survivors/tf_survivor_probe.sv

# One bench run, with the script's fields in place of its arguments. The log
# of every run of a variant is in the variant's folder, so that its runs
# share one build.
survivors_simulate  = $(call simulate_four_state,@FILES@,tf_top_tb,@DIR@/@RUN@.log,$(KIT_MODELS),@PLUSARGS@)

.PHONY: survivors survivors-refusal

# $(1) folder, $(2) mutants, $(3) script options
define survivors_check
@[ -n "$(strip $(KIT_MODELS))" ] || { echo "survivors: no kit models; KIT_MODELS comes from checks.mk"; exit 1; }
@for model in $(KIT_MODELS); do [ -f $$model ] || { echo "survivors: no kit model $$model"; exit 1; }; done
@mkdir -p $(SURVIVORS_DIR)
@taskset -c $(SURVIVORS_CPUS) python3 scripts/survivors.py --out $(1) --jobs $(SURVIVORS_JOBS) \
  --seconds $(SURVIVORS_SECONDS) --simulate '$(survivors_simulate)' \
  $(foreach probe,$(SURVIVORS_PROBES),--probe $(probe)) $(3) $(2)
endef

survivors:
	$(call survivors_check,$(SURVIVORS_DIR)/check,$(SURVIVORS),)

# Passes only when the comparison finds the caught mutant's change.
survivors-refusal:
	$(call survivors_check,$(SURVIVORS_DIR)/refusal,$(SURVIVORS_CAUGHT),--refusal)
