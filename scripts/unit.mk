# ============================================================================
# unit.mk
# Unit testbenches of the RTL
# ============================================================================

UNIT_DIR         ?= build/unit
UNIT_CPUS        ?= 8-11
UNIT_DESIGN      ?= design.json
UNIT_DESIGN_ROOT ?= .
UNIT_BENCHES     := tf_calib_tb tf_tap_tb tf_mbist_tb tf_bist_status_tb

# kit models of the benches with SRAM macros
UNIT_MODELS_tf_calib_tb  = $(KIT_MODELS)
UNIT_MODELS_tf_mbist_tb  = $(KIT_MODELS)

.PHONY: unit

# $(1) bench
#
# Every bench gets the design's whole file list, read below UNIT_DESIGN_ROOT,
# which can point at another copy of the RTL. A bench passes on exit 0 with
# BENCH PASS as the last line of its log and no error, fatal or BENCH FAIL
# line anywhere in it.
define unit_bench
mkdir -p $(UNIT_DIR)/$(1); \
rm -f $(UNIT_DIR)/$(1)/run.log; \
{ python3 -c 'import json, os, sys; print("\n".join(os.path.join(sys.argv[2], f) for f in json.load(open(sys.argv[1]))["files"]))' \
    $(UNIT_DESIGN) $(UNIT_DESIGN_ROOT) && echo tb/unit/$(1).sv; } > $(UNIT_DIR)/$(1)/files.f \
  || { echo "unit: no file list in $(UNIT_DESIGN)"; exit 1; }; \
start=$$(date +%s); \
taskset -c $(UNIT_CPUS) $(call simulate_four_state,$(UNIT_DIR)/$(1)/files.f,$(1),$(UNIT_DIR)/$(1)/run.log,$(UNIT_MODELS_$(1)),); \
status=$$?; \
log=$(UNIT_DIR)/$(1)/run.log; \
if [ ! -s $$log ]; then \
  reason="no log"; \
elif grep -qiwE 'error|fatal' $$log; then \
  reason="lines with error or fatal: $$(grep -ciwE 'error|fatal' $$log)"; \
elif grep -q 'BENCH FAIL' $$log; then \
  reason="BENCH FAIL"; \
elif ! tail -n 1 $$log | grep -qx 'BENCH PASS'; then \
  reason="last line is not BENCH PASS"; \
elif [ $$status -ne 0 ]; then \
  reason="exit status"; \
else \
  reason=""; \
fi; \
if [ -z "$$reason" ]; then \
  echo "unit: $(1) PASS, exit $$status after $$(( $$(date +%s) - start )) s"; \
else \
  echo "unit: $(1) FAIL ($$reason), exit $$status after $$(( $$(date +%s) - start )) s"; \
  [ -f $$log ] && grep -iwE 'error|fatal|BENCH FAIL' $$log | head -n 5 | sed 's/^/      /'; \
  failed=$$((failed + 1)); \
fi;
endef

# Every bench runs, also after a failure, so that one call shows them all.
unit:
	@failed=0; \
	$(foreach bench,$(UNIT_BENCHES),$(call unit_bench,$(bench))) \
	echo "unit: $$(( $(words $(UNIT_BENCHES)) - failed )) of $(words $(UNIT_BENCHES)) benches passed"; \
	[ $$failed -eq 0 ]
