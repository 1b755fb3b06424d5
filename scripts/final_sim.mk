# ============================================================================
# final_sim.mk
# Memory BIST, TAP and scan runs on the routed netlists
# ============================================================================

FINAL_DIR            ?= build/final
FINAL_LAYOUT_DIR     ?= $(or $(LAYOUT_DIR),build/layout)
FINAL_TOP_DB         ?= $(FINAL_LAYOUT_DIR)/tf_top/final.odb
FINAL_ENGINE_DB      ?= $(FINAL_LAYOUT_DIR)/tf_engine/final.odb
FINAL_TOP_NETLIST    ?= $(FINAL_LAYOUT_DIR)/tf_top/final.v
FINAL_ENGINE_NETLIST ?= $(FINAL_LAYOUT_DIR)/tf_engine/final.v
FINAL_ENGINE_VIEW     = $(FINAL_LAYOUT_DIR)/tf_engine/tf_engine_$(1).lib
FINAL_CORNERS        ?= slow fast

FINAL_BENCH          := tb/tf_final_tb.sv
FINAL_SCAN_BENCH     := tb/tf_scan_tb.sv
FINAL_ENGINES        := u_engine0 u_engine1 u_engine2 u_engine3
FINAL_SDF_DIR        := $(FINAL_DIR)/sdf

# Both benches release their resets at 200 ns. Timing checks that fire
# before then, while the flops leave X, are not counted.
FINAL_QUIET_NS       := 200

# The first two stages of a reset synchronizer take the asynchronous release
# of their reset, so a recovery or removal miss there is what they resolve.
FINAL_SYNC_FLOPS     := (reset_sync|_reset)[.]stage[12][$$]

# The planted fault: bit 13 of port A of one hypothesis store macro of
# engine 2 reads 0.
FINAL_FAULT_ENGINE   := u_engine2
FINAL_FAULT_MACRO    := \u_store.g_sram[1].u_sram.u_macro
FINAL_FAULT_NAME     := u_engine2.u_store.g_sram[1].u_sram.u_macro
FINAL_FAULT_FLAGS    := 4
FINAL_FAULT_MODEL    := tests/models/tf_stuck_sram_2p.v

FINAL_WRONG_IDCODE   := 10000003

FINAL_RUNS           := $(foreach corner,$(FINAL_CORNERS),final-bist-reg-$(corner) final-bist-tap-$(corner) \
                          final-tap-$(corner) final-scan-$(corner))
FINAL_REFUSALS       := final-bist-fault final-refusal-bist final-refusal-tap final-refusal-scan

.PHONY: final-sim final-sim-quick final-sdf final-refusals $(FINAL_RUNS) $(FINAL_REFUSALS)

final-sim: $(FINAL_RUNS) final-refusals

# Scan shift with delays takes half an hour a corner, so the quick set
# leaves it to final-sim; the own scan check shifts every chain without
# delays.
final-sim-quick: $(filter-out final-scan-%,$(FINAL_RUNS)) final-refusals

final-refusals: $(FINAL_REFUSALS)

# ----------------------------------------------------------------------------
# Delays of the routed levels
# ----------------------------------------------------------------------------
FINAL_SDF_FILES := $(foreach corner,$(FINAL_CORNERS),$(FINAL_SDF_DIR)/tf_top_$(corner).sdf $(FINAL_SDF_DIR)/tf_engine_$(corner).sdf)

final-sdf: $(FINAL_SDF_FILES)

# The stamp holds the hashes of the databases and views, so the files are
# written again for every new layout.
$(FINAL_SDF_DIR)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(FINAL_TOP_DB) $(FINAL_ENGINE_DB) $(foreach corner,$(FINAL_CORNERS),$(call FINAL_ENGINE_VIEW,$(corner))) \
	  scripts/final_sdf.tcl > $@.new || { rm -f $@.new; echo "final sim: a routed database or engine view is missing"; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# $(1) level, $(2) corner, $(3) database
define final_sdf_rule
$(FINAL_SDF_DIR)/$(1)_$(2).sdf: $(FINAL_SDF_DIR)/inputs.sha256
	@echo "final sim: delays of $(1) at the $(2) corner"
	@rm -f $$@
	@$$(call write_final_sdf,$(1),$(2),$(3),$$@,$(call FINAL_ENGINE_VIEW,$(2))); \
	  status=$$$$?; \
	  if [ $$$$status -ne 0 ] || [ ! -s $$@ ] || grep -q '^Error' $$(basename $$@).log; then \
	    rm -f $$@; tail -n 20 $$(basename $$@).log; echo "final sim: no delays written for $(1) $(2)"; exit 1; \
	  fi
	@grep -E 'unannotated drivers|final sdf:' $$(basename $$@).log
endef

$(foreach corner,$(FINAL_CORNERS),$(eval $(call final_sdf_rule,tf_top,$(corner),$(FINAL_TOP_DB))))
$(foreach corner,$(FINAL_CORNERS),$(eval $(call final_sdf_rule,tf_engine,$(corner),$(FINAL_ENGINE_DB))))

# Scopes of the files under a bench top
final_sdf_scopes = $(2).dut=$(FINAL_SDF_DIR)/tf_top_$(1).sdf \
                   $(foreach engine,$(FINAL_ENGINES),$(2).dut.$(engine)=$(FINAL_SDF_DIR)/tf_engine_$(1).sdf)

# ----------------------------------------------------------------------------
# One run
# ----------------------------------------------------------------------------
# $(1) run name, $(2) corner or none, $(3) file list, $(4) bench top,
# $(5) plusargs, $(6) message that a refused run must print
#
# A run passes on exit 0 with its result line and no failed check, with
# every SDF file applied and no timing check after the resets. A refusal run
# passes only if the bench failed with the message given.
define final_run
@mkdir -p $(FINAL_DIR)/$(1)
@rm -f $(FINAL_DIR)/$(1)/run.log $(FINAL_DIR)/$(1)/run.tchk
@echo "final sim: $(1)"
@start=$$(date +%s); \
  $(call simulate_final,$(3),$(4),$(FINAL_DIR)/$(1)/run.log,$(KIT_MODELS),$(2),$(if $(filter none,$(2)),,$(call final_sdf_scopes,$(2),$(4))),$(5)); \
  status=$$?; \
  elapsed=$$(( $$(date +%s) - start )); \
  grep -hE '^\[[0-9]+\] (FAIL|BIST|macro)|^chain [0-9]+ length [0-9]+: fail' $(FINAL_DIR)/$(1)/run.log | head -n 30; \
  result=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(FINAL_DIR)/$(1)/run.log); \
  annotated=0; late=0; \
  if [ "$(2)" != none ]; then \
    $(call final_sdf_summary,$(FINAL_DIR)/$(1)/run.log,5) || annotated=1; \
    $(call final_late_violations,$(FINAL_DIR)/$(1)/run.tchk,$(FINAL_QUIET_NS),$(FINAL_SYNC_FLOPS)) || late=1; \
  fi; \
  echo "final sim: $(1) $${result:-no result line}, exit $$status after $$elapsed s"; \
  if [ -n "$(6)" ]; then \
    if [ $$status -ne 0 ] && grep -qE '$(6)' $(FINAL_DIR)/$(1)/run.log; then \
      echo "final sim: $(1) refused as expected"; \
    else \
      echo "final sim: $(1) NOT refused"; exit 1; \
    fi; \
  else \
    [ -n "$$result" ] || { echo "final sim: $(1) failed, no result line"; exit 1; }; \
    set -- $$result; \
    [ $$1 -gt 0 ] && [ $$3 -eq 0 ] && [ $$status -eq 0 ] && [ $$annotated -eq 0 ] && [ $$late -eq 0 ] \
      || { echo "final sim: $(1) failed"; exit 1; }; \
  fi
endef

# ----------------------------------------------------------------------------
# Memory BIST and TAP
# ----------------------------------------------------------------------------
$(FINAL_DIR)/bench/files.f: FORCE
	@mkdir -p $(@D)
	@for file in $(FINAL_TOP_NETLIST) $(FINAL_ENGINE_NETLIST) $(KIT_MODELS); do \
	  [ -s $$file ] || { echo "final sim: no netlist or kit model $$file"; exit 1; }; \
	done
	@printf '%s\n' $(FINAL_TOP_NETLIST) $(FINAL_ENGINE_NETLIST) $(FINAL_BENCH) > $@

# $(1) corner
define final_bench_runs
final-bist-reg-$(1): $(FINAL_DIR)/bench/files.f final-sdf
	$$(call final_run,bist-reg-$(1),$(1),$(FINAL_DIR)/bench/files.f,tf_final_tb,+test=bist_reg,)

final-bist-tap-$(1): $(FINAL_DIR)/bench/files.f final-sdf
	$$(call final_run,bist-tap-$(1),$(1),$(FINAL_DIR)/bench/files.f,tf_final_tb,+test=bist_tap,)

final-tap-$(1): $(FINAL_DIR)/bench/files.f final-sdf
	$$(call final_run,tap-$(1),$(1),$(FINAL_DIR)/bench/files.f,tf_final_tb,+test=tap,)
endef

$(foreach corner,$(FINAL_CORNERS),$(eval $(call final_bench_runs,$(corner))))

# ----------------------------------------------------------------------------
# Planted fault
# ----------------------------------------------------------------------------
# The netlist copies give engine 2 a module of its own with the faulty model
# in place of the macro. The run is at zero delay, because the model has no
# timing of its own.
$(FINAL_DIR)/fault/files.f: scripts/final_fault.py $(FINAL_FAULT_MODEL) FORCE
	@mkdir -p $(@D)
	@python3 scripts/final_fault.py $(FINAL_TOP_NETLIST) $(FINAL_ENGINE_NETLIST) \
	  --engine-instance $(FINAL_FAULT_ENGINE) --macro-instance '$(FINAL_FAULT_MACRO)' --model tf_stuck_sram_2p \
	  --top-out $(@D)/tf_top.v --engine-out $(@D)/tf_engine_fault.v
	@printf '%s\n' +define+FINAL_FAULT_MODEL $(@D)/tf_top.v $(FINAL_ENGINE_NETLIST) $(@D)/tf_engine_fault.v \
	  $(FINAL_FAULT_MODEL) $(FINAL_BENCH) > $@

final-bist-fault: $(FINAL_DIR)/fault/files.f
	$(call final_run,bist-fault,none,$(FINAL_DIR)/fault/files.f,tf_final_tb,+test=bist_reg +fail_engines=$(FINAL_FAULT_FLAGS) +fail_macro=$(FINAL_FAULT_NAME),)

# ----------------------------------------------------------------------------
# Refusals
# ----------------------------------------------------------------------------
# The fault run once more, with a clean result expected
final-refusal-bist: $(FINAL_DIR)/fault/files.f
	$(call final_run,refusal-bist,none,$(FINAL_DIR)/fault/files.f,tf_final_tb,+test=bist_reg,FAIL BIST from the register port fail bit 1)

# A wrong IDCODE expected
final-refusal-tap: $(FINAL_DIR)/bench/files.f final-sdf
	$(call final_run,refusal-tap,$(firstword $(FINAL_CORNERS)),$(FINAL_DIR)/bench/files.f,tf_final_tb,+test=tap +idcode=$(FINAL_WRONG_IDCODE),FAIL IDCODE after rst_test_n read 10000001$(comma) expected $(FINAL_WRONG_IDCODE))

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------
# The chain table comes from the trace of the same netlists. The refusal
# takes a copy of it in which chain 0 is taken as inverting.
$(FINAL_DIR)/scan/files.f: FORCE
	@mkdir -p $(@D)
	@rm -f $(@D)/tf_scan_chains.svh
	@python3 scripts/trace_scan.py $(FINAL_TOP_NETLIST) --engine-netlist $(FINAL_ENGINE_NETLIST) --chains 20 \
	  --bench-include $(@D)/tf_scan_chains.svh > $(@D)/trace.log 2>&1; \
	  status=$$?; \
	  grep -E '^(FAIL|PASS|tf_top:)' $(@D)/trace.log | head -n 5; \
	  [ $$status -eq 0 ] && [ -s $(@D)/tf_scan_chains.svh ] || { tail -n 5 $(@D)/trace.log; echo "final sim: scan chains not traced"; exit 1; }
	@printf '%s\n' +incdir+$(@D) +define+SCAN_LEVEL_TOP $(FINAL_TOP_NETLIST) $(FINAL_ENGINE_NETLIST) $(FINAL_SCAN_BENCH) > $@
	@mkdir -p $(@D)/refusal
	@python3 -c 'import re, sys; \
	  text = open(sys.argv[1]).read(); \
	  flipped = re.sub(r"(CHAIN_INVERTED \[CHAINS\] = .\{)([01])", lambda m: m.group(1) + str(1 - int(m.group(2))), text, count=1); \
	  sys.exit("final sim: no chain table to change") if flipped == text else open(sys.argv[2], "w").write(flipped)' \
	  $(@D)/tf_scan_chains.svh $(@D)/refusal/tf_scan_chains.svh
	@printf '%s\n' +incdir+$(@D)/refusal +define+SCAN_LEVEL_TOP $(FINAL_TOP_NETLIST) $(FINAL_ENGINE_NETLIST) $(FINAL_SCAN_BENCH) > $(@D)/refusal/files.f

# $(1) corner
define final_scan_run
final-scan-$(1): $(FINAL_DIR)/scan/files.f final-sdf
	$$(call final_run,scan-$(1),$(1),$(FINAL_DIR)/scan/files.f,tf_scan_tb,,)
endef

$(foreach corner,$(FINAL_CORNERS),$(eval $(call final_scan_run,$(corner))))

# At zero delay, because a shift with delays runs for tens of minutes
final-refusal-scan: $(FINAL_DIR)/scan/files.f
	$(call final_run,refusal-scan,none,$(FINAL_DIR)/scan/refusal/files.f,tf_scan_tb,,^chain 0 length [0-9]+: fail)
