# ============================================================================
# flat.mk
# Flat timing and clock figures of tf_top with its engines
# ============================================================================

FLAT_DIR            ?= build/flat
FLAT_CORNERS        ?= slow fast
FLAT_MODES          ?= func shift mbist
FLAT_CONSTRAINTS    ?= constraints
FLAT_SIGNOFF_SDC    ?= /opt/signoff/sdc.tcl
FLAT_SCRIPT         := scripts/flat_timing.tcl
FLAT_CHECK          := scripts/flat_check.py
FLAT_CASES          := tests/cases/flat

# Sessions side by side share the same CPUs.
FLAT_SESSIONS       ?= 2
FLAT_THREADS        ?= 2
FLAT_CPUS           ?= 12-13

# Sign-off writes each level's final netlist and parasitics.
FLAT_SIGNOFF_DIR    ?= build/signoff
FLAT_TOP_NETLIST    ?= $(FLAT_SIGNOFF_DIR)/tf_top/layout/final.v
FLAT_ENGINE_NETLIST ?= $(FLAT_SIGNOFF_DIR)/tf_engine/layout/final.v
FLAT_CORNER_slow    := slow_1p08V_125C
FLAT_CORNER_fast    := fast_1p32V_m40C
FLAT_TOP_SPEF        = $(FLAT_SIGNOFF_DIR)/tf_top/parasitics/$(FLAT_CORNER_$(1)).spef
FLAT_ENGINE_SPEF     = $(FLAT_SIGNOFF_DIR)/tf_engine/parasitics/$(FLAT_CORNER_$(1)).spef

# The router joins the two levels' parasitics at the engines' pins. The open
# timer (STA=sta) takes the same script, but twenty times as long, and
# leaves those nets partly annotated, which the check refuses.
STA                 ?= $(PNR)

FLAT_SESSION_GOALS  := $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(FLAT_DIR)/$(corner)/$(mode)/figures.rpt))

.PHONY: flat-timing flat-check flat-refusals flat-trial-spef

# ----------------------------------------------------------------------------
# Timing sessions
# ----------------------------------------------------------------------------
flat-timing:
	@[ $(FLAT_SESSIONS) -ge 1 ] && [ $(FLAT_SESSIONS) -le 2 ] || { echo "flat timing: FLAT_SESSIONS must be 1 or 2"; exit 1; }
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j $(FLAT_SESSIONS) $(FLAT_SESSION_GOALS)

# $(1) corner, $(2) mode
#
# A session counts only if it ended cleanly and wrote its figures, which
# come last, since the router has been seen to go on after a script error.
define flat_session
$(FLAT_DIR)/$(1)/$(2)/figures.rpt: $(FLAT_SCRIPT) $(wildcard $(FLAT_CONSTRAINTS)/tf_top_*.sdc) $(FLAT_SIGNOFF_SDC) \
    $(FLAT_TOP_NETLIST) $(FLAT_ENGINE_NETLIST) $(call FLAT_TOP_SPEF,$(1)) $(call FLAT_ENGINE_SPEF,$(1))
	$$(if $$(STA),,$$(error STA is not set; the router comes from the tool settings))
	@echo "flat timing: $(1) $(2)"
	@rm -rf $$(@D)
	@mkdir -p $$(@D)
	@FLAT_CORNER=$(1) FLAT_MODE=$(2) FLAT_OUT=$$(@D) FLAT_SDC=$(FLAT_CONSTRAINTS)/tf_top_$(2).sdc \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_ENGINE_NETLIST=$(FLAT_ENGINE_NETLIST) \
	  FLAT_TOP_SPEF=$(call FLAT_TOP_SPEF,$(1)) FLAT_ENGINE_SPEF=$(call FLAT_ENGINE_SPEF,$(1)) \
	  /usr/bin/time -f "%e s, %M kB" -o $$(@D)/resources.txt \
	  taskset -c $(FLAT_CPUS) $$(STA) -no_init -no_splash -threads $(FLAT_THREADS) -exit $(FLAT_SCRIPT) \
	  < /dev/null > $$(@D)/session.log 2>&1; \
	  status=$$$$?; \
	  if [ $$$$status -ne 0 ] || [ ! -s $$@ ] || grep -qE '^Error' $$(@D)/session.log; then \
	    rm -f $$@; tail -n 20 $$(@D)/session.log; echo "flat timing: $(1) $(2) failed, exit $$$$status"; exit 1; \
	  fi
	@echo "flat timing: $(1) $(2) done in $$$$(cat $$(@D)/resources.txt)"
endef

$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(eval $(call flat_session,$(corner),$(mode)))))

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------
flat-check:
	python3 $(FLAT_CHECK) $(FLAT_DIR) --corners $(FLAT_CORNERS) --modes $(FLAT_MODES)

# Every case but the good one must fail with the message in its expect.txt,
# so that a check that cannot start does not count as a refusal.
flat-refusals:
	@python3 $(FLAT_CHECK) $(FLAT_CASES)/good --corners slow --modes func > /dev/null \
	  || { python3 $(FLAT_CHECK) $(FLAT_CASES)/good --corners slow --modes func | grep FAIL; \
	       echo "NOT passed: good case"; exit 1; }
	@echo "passed as expected: good case"
	@for case in $(filter-out $(FLAT_CASES)/good/,$(sort $(wildcard $(FLAT_CASES)/*/))); do \
	  expected=$$(cat $$case/expect.txt) || exit 1; \
	  output=$$(python3 $(FLAT_CHECK) $$case --corners slow --modes func 2>&1); status=$$?; \
	  if [ $$status -ne 0 ] && printf '%s\n' "$$output" | grep -qF -- "$$expected"; then \
	    echo "refused as expected: $$(basename $$case): $$expected"; \
	  else \
	    printf '%s\n' "$$output" | tail -n 5; echo "NOT refused: $$(basename $$case), exit $$status"; exit 1; \
	  fi; \
	done

# ----------------------------------------------------------------------------
# Trial top parasitics
# ----------------------------------------------------------------------------
# Before sign-off has extracted the top, its parasitics come from its routed
# layout, or estimated from its global routes (FLAT_TRIAL_STAGE=groute). The
# router alone reads these databases, and both corners take the one file.
FLAT_TRIAL_STAGE    ?= final
FLAT_TRIAL_DB       ?= build/layout/tf_top/$(FLAT_TRIAL_STAGE).odb
FLAT_TRIAL_SPEF     := $(FLAT_DIR)/trial/tf_top_$(FLAT_TRIAL_STAGE).spef

flat-trial-spef: $(FLAT_TRIAL_SPEF)

$(FLAT_TRIAL_SPEF): $(FLAT_SCRIPT) $(FLAT_TRIAL_DB)
	@mkdir -p $(@D)
	@rm -f $@
	@FLAT_TRIAL_DB=$(FLAT_TRIAL_DB) FLAT_TRIAL_STAGE=$(FLAT_TRIAL_STAGE) FLAT_CORNER=slow FLAT_OUT=$(@D) FLAT_TOP_SPEF=$@ \
	  taskset -c $(FLAT_CPUS) $(STA) -no_init -no_splash -threads $(FLAT_THREADS) -exit $(FLAT_SCRIPT) \
	  < /dev/null > $(@D)/$(FLAT_TRIAL_STAGE).log 2>&1; \
	  [ -s $@ ] || { tail -n 20 $(@D)/$(FLAT_TRIAL_STAGE).log; echo "flat timing: no trial parasitics written"; exit 1; }
	@echo "flat timing: $@ from $(FLAT_TRIAL_DB)"

# ----------------------------------------------------------------------------
# Tool settings
# ----------------------------------------------------------------------------
# Included last, so that a standalone run keeps `flat-timing` as its first goal.
ifndef PNR
include tools/tools.mk
endif
