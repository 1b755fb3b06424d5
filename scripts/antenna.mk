# ============================================================================
# antenna.mk
# Strict antenna check of the engine and top layouts
# ============================================================================

ANTENNA_DIR         ?= build/antenna
ANTENNA_CPUS        ?= 2-3
ANTENNA_THREADS     ?= 2
ANTENNA_PYTHON      ?= python3
ANTENNA_KLAYOUT     ?= $(or $(KLAYOUT),klayout)
ANTENNA_LAYOUT_DIR  ?= $(or $(LAYOUT_DIR),build/layout)

ANTENNA_KIT_DECK    := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
ANTENNA_CELLS       := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
ANTENNA_DECK        := $(ANTENNA_DIR)/antenna_strict.drc
ANTENNA_REFUSAL_DIR := $(ANTENNA_DIR)/refusal

ANTENNA_ENGINE_GDS  ?= $(ANTENNA_LAYOUT_DIR)/tf_engine/final.gds
ANTENNA_TOP_GDS     ?= $(ANTENNA_LAYOUT_DIR)/tf_top/final.gds

.PHONY: antenna antenna-deck antenna-engine antenna-top antenna-refusal

antenna: antenna-engine antenna-top

# ----------------------------------------------------------------------------
# Strict deck
# ----------------------------------------------------------------------------

antenna-deck:
	@[ -n "$(PDK_ROOT)" ] || { echo "antenna: PDK_ROOT is not set"; exit 1; }
	@[ -f $(ANTENNA_KIT_DECK) ] || { echo "antenna: no kit deck $(ANTENNA_KIT_DECK)"; exit 1; }
	@$(ANTENNA_PYTHON) scripts/antenna_strict.py derive $(ANTENNA_KIT_DECK) $(ANTENNA_DECK)

# $(1) output stem, $(2) GDS, $(3) top cell
#
# One shell command, so that the refusal cases can invert its status. The
# summary is written even after a failed run of the deck, and then says so.
define antenna_run
( [ -f $(2) ] || { echo "antenna: no layout $(2)"; exit 1; }; \
  mkdir -p $(dir $(1)); \
  rm -f $(1).lyrdb $(1).summary $(1).log; \
  start=$$(date +%s); \
  taskset -c $(ANTENNA_CPUS) $(ANTENNA_KLAYOUT) -b -r $(abspath $(ANTENNA_DECK)) \
    -rd input=$(abspath $(2)) -rd topcell=$(3) -rd report=$(abspath $(1).lyrdb) -rd threads=$(ANTENNA_THREADS) \
    > $(1).log 2>&1; \
  status=$$?; \
  seconds=$$(( $$(date +%s) - start )); \
  echo "antenna: $(3) deck exit $$status after $$seconds s"; \
  if [ $$status -ne 0 ]; then \
    tail -n 20 $(1).log; \
    printf 'report     %s\nrun time   %s s\nRESULT     FAIL (deck exit %s)\n' $(1).lyrdb $$seconds $$status > $(1).summary; \
    exit 1; \
  fi; \
  $(ANTENNA_PYTHON) scripts/antenna_strict.py summary $(1).lyrdb --top $(3) --seconds $$seconds --out $(1).summary )
endef

# ----------------------------------------------------------------------------
# Layouts
# ----------------------------------------------------------------------------

antenna-engine: antenna-deck
	@$(call antenna_run,$(ANTENNA_DIR)/tf_engine,$(ANTENNA_ENGINE_GDS),tf_engine)

# The top's GDS holds the engine's, so it must be newer than the engine's.
antenna-top: antenna-deck
	@[ -f $(ANTENNA_TOP_GDS) ] || { echo "antenna: no layout $(ANTENNA_TOP_GDS)"; exit 1; }
	@[ $(ANTENNA_TOP_GDS) -nt $(ANTENNA_ENGINE_GDS) ] || \
	  { echo "antenna: $(ANTENNA_TOP_GDS) is older than $(ANTENNA_ENGINE_GDS)"; exit 1; }
	@$(call antenna_run,$(ANTENNA_DIR)/tf_top,$(ANTENNA_TOP_GDS),tf_top)

# ----------------------------------------------------------------------------
# Refusal cases
# ----------------------------------------------------------------------------
# Three bad layouts must fail: a long Metal2 line on an inverter input with
# no diode (bare), the same line with a diode joined only at Metal3
# (late_diode), which the kit deck passes, and a shorter line with no diode
# whose ratio lies just over the limit of 200 (over). The long line with its
# diode joined at Metal2 (clean) and a line just under the limit (under)
# must pass. Missing, empty and cut reports, and reports of another cell or
# of the kit deck, must fail as well.
ANTENNA_BAD_CASES   := bare late_diode over
ANTENNA_CLEAN_CASES := clean under

# $(1) case
define antenna_bad_case
if $(call antenna_run,$(ANTENNA_REFUSAL_DIR)/$(1),$(ANTENNA_REFUSAL_DIR)/antenna_$(1).gds,antenna_$(1)); then \
  echo "antenna: FAIL: bad case $(1) passed"; exit 1; \
fi; \
grep -qE '^Ant\.b_Metal2 +200 +[1-9][0-9]* +[0-9.]+ +[1-9]' $(ANTENNA_REFUSAL_DIR)/$(1).summary \
  || { echo "antenna: FAIL: bad case $(1) has no Ant.b_Metal2 marker over the limit"; exit 1; }; \
grep -qE '^RESULT +FAIL$$' $(ANTENNA_REFUSAL_DIR)/$(1).summary \
  || { echo "antenna: FAIL: bad case $(1) failed for another cause"; exit 1; }; \
echo "antenna: bad case $(1) refused"
endef

# $(1) case
define antenna_clean_case
$(call antenna_run,$(ANTENNA_REFUSAL_DIR)/$(1),$(ANTENNA_REFUSAL_DIR)/antenna_$(1).gds,antenna_$(1)) \
  || { echo "antenna: FAIL: clean case $(1) did not pass"; exit 1; }; \
echo "antenna: clean case $(1) passed"
endef

antenna-refusal: antenna-deck
	@[ -f $(ANTENNA_CELLS) ] || { echo "antenna: no kit cells $(ANTENNA_CELLS)"; exit 1; }
	@rm -rf $(ANTENNA_REFUSAL_DIR)
	@$(ANTENNA_PYTHON) scripts/antenna_strict.py layouts $(ANTENNA_CELLS) $(ANTENNA_REFUSAL_DIR)

	@$(foreach case,$(ANTENNA_BAD_CASES),$(call antenna_bad_case,$(case));) true

# The over case must lie within 5% above the limit, or it no longer tests the
# limit itself.
	@awk '$$1 == "Ant.b_Metal2" { worst = $$4 } END { exit !(worst >= 200 && worst < 210) }' \
	  $(ANTENNA_REFUSAL_DIR)/over.summary \
	  || { echo "antenna: FAIL: over case is not just over the limit"; exit 1; }

	@$(foreach case,$(ANTENNA_CLEAN_CASES),$(call antenna_clean_case,$(case));) true

	@folder=$(ANTENNA_REFUSAL_DIR); \
	  head -c 4000 $$folder/bare.lyrdb > $$folder/cut.lyrdb; \
	  : > $$folder/empty.lyrdb; \
	  for report in missing empty cut; do \
	    if $(ANTENNA_PYTHON) scripts/antenna_strict.py summary $$folder/$$report.lyrdb > /dev/null 2>&1; then \
	      echo "antenna: FAIL: $$report report passed"; exit 1; \
	    fi; \
	    echo "antenna: $$report report refused"; \
	  done; \
	  if $(ANTENNA_PYTHON) scripts/antenna_strict.py summary $$folder/clean.lyrdb --top tf_engine > /dev/null 2>&1; then \
	    echo "antenna: FAIL: report of another cell passed"; exit 1; \
	  fi; \
	  echo "antenna: report of another cell refused"; \
	  sed 's/antenna_strict\.drc/antenna.drc/' $$folder/clean.lyrdb > $$folder/kit.lyrdb; \
	  if $(ANTENNA_PYTHON) scripts/antenna_strict.py summary $$folder/kit.lyrdb > /dev/null 2>&1; then \
	    echo "antenna: FAIL: report of the kit deck passed"; exit 1; \
	  fi; \
	  echo "antenna: report of the kit deck refused"
	@echo "antenna: refusal cases passed"
