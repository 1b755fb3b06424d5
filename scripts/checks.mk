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
# Scan chains
# ----------------------------------------------------------------------------
# The top's chains 0 to 15 run through the engines, so its trace and shift
# take the engine's netlist as the module tf_engine.
SCAN_DIR            ?= build/scan
SCAN_ENGINE_NETLIST ?= $(CHECKS_LAYOUT_DIR)/tf_engine/final.v
SCAN_TOP_NETLIST    ?= $(CHECKS_LAYOUT_DIR)/tf_top/final.v
SCAN_CASES          := tests/cases/scan
SCAN_BENCH          := tb/tf_scan_tb.sv

.PHONY: scan-engine scan-top

# $(1) level, $(2) trace arguments, $(3) chains, $(4) file list entries
#
# The bench runs whenever every chain was traced whole, also after another
# fault of the trace, so that the shift shows its effect. Either failing
# fails the target.
define scan_level
@mkdir -p $(SCAN_DIR)/$(1)
@rm -f $(SCAN_DIR)/$(1)/tf_scan_chains.svh
@for model in $(KIT_MODELS); do \
  [ -f $$model ] || { echo "scan: no kit model $$model"; exit 1; }; \
done
@python3 scripts/trace_scan.py $(2) --chains $(3) --bench-include $(SCAN_DIR)/$(1)/tf_scan_chains.svh \
  > $(SCAN_DIR)/$(1)/trace.log 2>&1; \
  trace=$$?; \
  cat $(SCAN_DIR)/$(1)/trace.log; \
  [ -f $(SCAN_DIR)/$(1)/tf_scan_chains.svh ] || { echo "scan: $(1) chains not traced whole, no shift run"; exit 1; }; \
  printf '%s\n' +incdir+$(SCAN_DIR)/$(1) $(4) $(SCAN_BENCH) > $(SCAN_DIR)/$(1)/files.f; \
  start=$$(date +%s); \
  $(call simulate_four_state,$(SCAN_DIR)/$(1)/files.f,tf_scan_tb,$(SCAN_DIR)/$(1)/shift.log,$(KIT_MODELS),); \
  status=$$?; \
  grep -hE '^chain [0-9]+ length|ERROR' $(SCAN_DIR)/$(1)/shift.log | head -n 40; \
  result=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(SCAN_DIR)/$(1)/shift.log); \
  [ -n "$$result" ] || { echo "scan: no result line in $(SCAN_DIR)/$(1)/shift.log, exit $$status"; exit 1; }; \
  echo "scan: $(1) shift $$result, exit $$status after $$(( $$(date +%s) - start )) s, trace exit $$trace"; \
  set -- $$result; \
  [ $$1 -eq $(3) ] && [ $$3 -eq 0 ] && [ $$status -eq 0 ] && [ $$trace -eq 0 ]
endef

scan-engine:
	$(call scan_level,engine,$(SCAN_ENGINE_NETLIST),4,$(SCAN_ENGINE_NETLIST))

scan-top:
	$(call scan_level,top,$(SCAN_TOP_NETLIST) --engine-netlist $(SCAN_ENGINE_NETLIST),20,+define+SCAN_LEVEL_TOP $(SCAN_TOP_NETLIST) $(SCAN_ENGINE_NETLIST))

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
	@mkdir -p $(CHECKS_DIR) && printf '%s\n' 'VERSION 5.8 ;' 'DESIGN tf_top ;' 'UNITS DISTANCE MICRONS 1000 ;' \
	  'DIEAREA ( 0 0 ) ( 24000 11340 ) ;' \
	  'ROW ROW_0 CoreSite 0 0 N DO 50 BY 1 STEP 480 0 ;' 'ROW ROW_1 CoreSite 0 3780 FS DO 50 BY 1 STEP 480 0 ;' \
	  'ROW ROW_2 CoreSite 0 7560 N DO 50 BY 1 STEP 480 0 ;' \
	  'REGIONS 1 ;' '- main_north ( 0 3780 ) ( 24000 11340 ) ;' 'END REGIONS' \
	  'COMPONENTS 7 ;' '- u_main_0 sg13g2_sdfrbpq_1 ;' '- u_main_1 sg13g2_nand2_1 ;' '- u_main_2 sg13g2_nand2_1 ;' \
	  '- u_main_3 sg13g2_nand2_1 ;' '- u_main_4 sg13g2_nand2_1 ;' '- u_main_5 sg13g2_nand2_1 ;' \
	  '- u_other sg13g2_inv_1 ;' 'END COMPONENTS' \
	  'GROUPS 1 ;' '- main_north u_main_* + REGION main_north ;' 'END GROUPS' 'END DESIGN' \
	  > $(CHECKS_DIR)/floorplan_main_under.def
	$(call expect_refusal,main region under 60%,python3 scripts/check_floorplan.py tf_top $(CHECKS_DIR)/floorplan_main_under.def --placed $(CHECKS_DIR)/floorplan_main_under.def --pending /dev/null,^FAIL  main_north +0\.550 of 181 um2)
	$(call expect_refusal,floorplan on a missing layout,python3 scripts/check_floorplan.py tf_engine $(CHECKS_DIR)/missing.def --placed $(CHECKS_DIR)/missing.def,No such file)
	$(call expect_refusal,broken scan chain,python3 scripts/trace_scan.py $(SCAN_CASES)/broken_chain.v,^FAIL broken chain 1 )
	@sed 's/^endmodule/  sg13g2_dfrbp_1 spare_0_flop1 (.CLK(clk), .D(d), .RESET_B(rst_n), .Q(), .Q_N());\nendmodule/' \
	  $(SCAN_CASES)/sync_end.v > $(CHECKS_DIR)/spare_clocked.v
	$(call expect_refusal,clocked spare flop out of the chains,python3 scripts/trace_scan.py $(CHECKS_DIR)/spare_clocked.v,^FAIL flop spare_0_flop1 \(sg13g2_dfrbp_1\) is not a scan flop)
	$(call expect_refusal,scan chain ending on a synchronizer first stage,python3 scripts/trace_scan.py $(SCAN_CASES)/sync_end.v,^FAIL chain 0 ends on synchronizer first stage u_cfg_port.u_ack_sync.stage1)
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
