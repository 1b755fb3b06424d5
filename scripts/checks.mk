# ============================================================================
# checks.mk
# Project checks outside the sign-off command
# ============================================================================

CHECKS_DIR        ?= build/checks
CHECKS_SYNTH_DIR  ?= $(or $(SYNTH_DIR),build/synth)
CHECKS_LAYOUT_DIR ?= $(or $(LAYOUT_DIR),build/layout)
CHECK_CASES       := tests/cases/checks

GATING_MIN        ?= 0.85
GATING_NETLISTS   ?= $(CHECKS_SYNTH_DIR)/tf_engine/synth.v $(CHECKS_SYNTH_DIR)/tf_top/synth.v
TM2_LAYOUT        ?= $(CHECKS_LAYOUT_DIR)/tf_top/place.def

KIT_MODELS        := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
                     $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                     $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                     $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                     $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
                     $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
XCHECK_DIR        := $(CHECKS_DIR)/xcheck
XCHECK_BENCH      := tb/tf_tb_pkg.sv tb/tf_xcheck_tb.sv

.PHONY: checks check-gating check-tm2 xcheck xcheck-unreset check-refusals

checks: check-gating check-tm2 xcheck

# ----------------------------------------------------------------------------
# Clock gating and TopMetal2 spacing
# ----------------------------------------------------------------------------
check-gating:
	python3 scripts/check_clock_gating.py $(GATING_NETLISTS) --min $(GATING_MIN)

check-tm2:
	python3 scripts/check_tm2_spacing.py $(TM2_LAYOUT)

# ----------------------------------------------------------------------------
# Four-state reset check
# ----------------------------------------------------------------------------
# $(1) log, $(2) plusargs
define run_xcheck
@mkdir -p $(XCHECK_DIR)
@for model in $(KIT_MODELS); do \
  [ -f $$model ] || { echo "xcheck: no kit model $$model"; exit 1; }; \
done
@{ python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' design.json \
   && printf '%s\n' $(XCHECK_BENCH); } > $(XCHECK_DIR)/files.f \
  || { echo "xcheck: no file list in design.json"; exit 1; }
@$(call simulate_four_state,$(XCHECK_DIR)/files.f,tf_xcheck_tb,$(1),$(KIT_MODELS),$(2)); \
  status=$$?; \
  grep -hE 'FAIL|ERROR' $(1) | head -n 20; \
  result=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(1)); \
  [ -n "$$result" ] || { echo "xcheck: no result line in $(1), exit $$status"; exit 1; }; \
  echo "xcheck: $$result, exit $$status"; \
  set -- $$result; \
  [ $$1 -gt 0 ] && [ $$3 -eq 0 ] && [ $$status -eq 0 ]
endef

xcheck:
	$(call run_xcheck,$(XCHECK_DIR)/run.log,)

# ----------------------------------------------------------------------------
# Refusal of bad inputs
# ----------------------------------------------------------------------------
# Each check must fail on its bad input with its own message, so that a
# check that cannot start does not count as a refusal. The bench is refused
# when its resets never fall and the outputs stay unknown.
# $(1) label, $(2) command, $(3) expected message
define expect_refusal
@output=$$($(2) 2>&1); status=$$?; \
  if [ $$status -ne 0 ] && printf '%s\n' "$$output" | grep -qE '$(3)'; then \
    echo "refused as expected: $(1)"; \
  else \
    printf '%s\n' "$$output" | tail -n 5; echo "NOT refused: $(1), exit $$status"; exit 1; \
  fi
endef

check-refusals:
	$(call expect_refusal,gating below the minimum,python3 scripts/check_clock_gating.py $(CHECK_CASES)/gating_below_min.v --min $(GATING_MIN),^FAIL gating_below_min total: 1 of 4 flops)
	$(call expect_refusal,gating on an unreadable netlist,python3 scripts/check_clock_gating.py $(CHECK_CASES)/gating_unparsed.v --min $(GATING_MIN),cannot read)
	$(call expect_refusal,gating on a missing netlist,python3 scripts/check_clock_gating.py $(CHECKS_DIR)/missing.v --min $(GATING_MIN),No such file)
	$(call expect_refusal,TopMetal2 straps too close,python3 scripts/check_tm2_spacing.py $(CHECK_CASES)/tm2_close_straps.def,^FAIL TopMetal2 spacing: 2 places)
	$(call expect_refusal,TopMetal2 on a missing layout,python3 scripts/check_tm2_spacing.py $(CHECKS_DIR)/missing.def,No such file)
	$(call expect_refusal,four-state bench without reset,$(MAKE) --no-print-directory -f scripts/checks.mk xcheck-unreset,xcheck: [0-9]+ passed$(comma) [1-9][0-9]* failed)

xcheck-unreset:
	$(call run_xcheck,$(XCHECK_DIR)/unreset.log,+no_reset)

# ----------------------------------------------------------------------------
# Simulator recipe
# ----------------------------------------------------------------------------
# Included last, so that a standalone run keeps `checks` as its first goal.
ifndef SIM
include tools/tools.mk
endif
