# ============================================================================
# tools.mk
# Tool commands, options and synthesis recipes
# ============================================================================

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------
SYNTH          := gatesyn
PNR            := laypnr
PNR_HOOKS      := tools/pnr_hooks.tcl
SIM            := poppy
EQUIV          := eqcheck

SYNTH_THREADS  ?= 4
SYNTH_CPUS     ?= 4-7
SYNTH_SCRIPT   := tools/synth.tcl
SIGNOFF_SDC    := /opt/signoff/sdc.tcl

KIT_REF        := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SYNTH_LIBS     := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                  $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
                  $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
SYNTH_LEFS     := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef \
                  $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
                  $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
                  $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

# ----------------------------------------------------------------------------
# Units built apart
# ----------------------------------------------------------------------------
# The top's clocks pass the test_mode multiplexers of tf_clk_rst and its
# clears the test_mode bypass of tf_reset_sync, behind which synthesis gates
# no flop. Its units are therefore built as tops of their own, with clocks
# and resets at ports, and joined to the top's own logic. Every box of a
# unit module in the level must match one run by module and parameters.
#
#                      module        clocks                      parameters
UNIT_merge          := tf_merge      clk:6.25
UNIT_dispatch       := tf_dispatch   clk:6.25                    LINK_STAGES=4
UNIT_regs           := tf_regs       clk:6.25                    LINK_STAGES=4
UNIT_cfg_port       := tf_cfg_port   clk_cfg:25.0,clk_main:6.25
UNIT_mbist          := tf_mbist      clk:6.25                    N_MACROS=4,TP_MASK=0,N_ENGINES=4
UNIT_tap            := tf_tap        clk_test:40.0
UNIT_calib0         := tf_calib      clk:6.25                    STREAM=0
UNIT_calib1         := tf_calib      clk:6.25                    STREAM=1
UNIT_calib2         := tf_calib      clk:6.25                    STREAM=2
UNIT_calib3         := tf_calib      clk:6.25                    STREAM=3
UNIT_hit_port       := tf_pipeline   clk:6.25                    STAGES=1,FLAGS=1,WIDTH=24
UNIT_hit_link       := tf_pipeline   clk:6.25                    STAGES=4,FLAGS=4,FLAG_RESET=8,WIDTH=26
UNIT_param_link     := tf_pipeline   clk:6.25                    STAGES=4,FLAGS=1,WIDTH=20
UNIT_request_link   := tf_pipeline   clk:6.25                    STAGES=4,FLAGS=1,WIDTH=4
UNIT_segment_link   := tf_pipeline   clk:6.25                    STAGES=4,FLAGS=1,WIDTH=18
UNIT_reply_link     := tf_pipeline   clk:6.25                    STAGES=4,FLAGS=4,WIDTH=16

UNITS_tf_top        := merge dispatch regs cfg_port mbist tap calib0 calib1 calib2 calib3 \
                       hit_port hit_link param_link request_link segment_link reply_link

comma               := ,
unit_module          = $(word 1,$(UNIT_$(1)))
unit_clocks          = $(subst :, ,$(subst $(comma), ,$(word 2,$(UNIT_$(1)))))
unit_parameters      = $(subst $(comma), ,$(word 3,$(UNIT_$(1))))

# ----------------------------------------------------------------------------
# Synthesis of one level
# ----------------------------------------------------------------------------
# $(1) run name, $(2) top, $(3) design JSON, $(4) SDC, $(5) parameters,
# $(6) black boxes, $(7) block Liberty, $(8) block LEF
define synth_level
$(SYNTH_DIR)/$(1)/inputs.sha256: $(7) $(8) FORCE
	@mkdir -p $$(@D)
	@python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $(3) > $$(@D)/files.f.new \
	  || { echo "synthesis: no file list in $(3)"; rm -f $$(@D)/files.f.new; exit 1; }
	@if cmp -s $$(@D)/files.f.new $$(@D)/files.f; then rm $$(@D)/files.f.new; else mv $$(@D)/files.f.new $$(@D)/files.f; fi
	@{ sha256sum $$(@D)/files.f $$$$(cat $$(@D)/files.f) $(4) $$(wildcard $$(dir $(4))$(2)_common.sdc) \
	    $(SIGNOFF_SDC) $(SYNTH_SCRIPT) $(SYNTH_LIBS) $(SYNTH_LEFS) $(7) $(8); \
	   echo "$(2) $(5) $(6) $(UNITS_$(2)) $(SYNTH_THREADS)"; $(SYNTH) --version; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(if $(UNITS_$(2)),$(call synth_joined,$(1),$(2),$(4),$(5),$(6),$(7),$(8)),$(call synth_single,$(1),$(2),$(4),$(5),$(6),$(7),$(8)))
endef

# $(1) run name, $(2) top, $(3) SDC, $(4) parameters, $(5) black boxes,
# $(6) block Liberty, $(7) block LEF
define synth_single
$(SYNTH_DIR)/$(1)/synth.v: $(SYNTH_DIR)/$(1)/inputs.sha256
	@echo "synthesis: $(1)"
	@rm -f $$@
	@SYNTH_TOP=$(2) SYNTH_FILE_LIST=$$(@D)/files.f SYNTH_SDC=$(3) SYNTH_OUT=$$(@D) \
	  SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_PARAMETERS="$(4)" SYNTH_BLACKBOXES="$(5)" \
	  SYNTH_BLOCK_LIBS="$(6)" SYNTH_BLOCK_LEFS="$(7)" \
	  taskset -c $(SYNTH_CPUS) $(SYNTH) $(SYNTH_SCRIPT) > $$(@D)/synth.log 2>&1 \
	  || { tail -n 30 $$(@D)/synth.log; exit 1; }
	@grep -E 'FLOW-040|PROOF-001' $$(@D)/synth.log
	@cat $$(@D)/cell_counts.rpt
endef

# $(1) run name, $(2) top, $(3) SDC, $(4) parameters, $(5) black boxes,
# $(6) block Liberty, $(7) block LEF
#
# The units are built first, then the level's own logic with every unit
# module as a black box. The join run writes synth.v and times and counts
# it as written. The reference is the whole RTL with only $(5) boxed.
define synth_joined
$(foreach unit,$(UNITS_$(2)),$(eval $(call synth_unit,$(1),$(unit))))

$(SYNTH_DIR)/$(1)/own/synth.v: $(SYNTH_DIR)/$(1)/inputs.sha256
	@echo "synthesis: $(1) own logic"
	@rm -f $$@
	@mkdir -p $$(@D)
	@SYNTH_TOP=$(2) SYNTH_FILE_LIST=$(SYNTH_DIR)/$(1)/files.f SYNTH_SDC=$(3) SYNTH_OUT=$$(@D) \
	  SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_PARAMETERS="$(4)" \
	  SYNTH_BLACKBOXES="$(5) $(sort $(foreach unit,$(UNITS_$(2)),$(call unit_module,$(unit))))" \
	  SYNTH_BLOCK_LIBS="$(6)" SYNTH_BLOCK_LEFS="$(7)" \
	  taskset -c $(SYNTH_CPUS) $(SYNTH) $(SYNTH_SCRIPT) > $$(@D)/synth.log 2>&1 \
	  || { tail -n 30 $$(@D)/synth.log; exit 1; }
	@grep -E 'FLOW-040|SEQ-011' $$(@D)/synth.log

$(SYNTH_DIR)/$(1)/synth.v: $(SYNTH_DIR)/$(1)/own/synth.v $(foreach unit,$(UNITS_$(2)),$(SYNTH_DIR)/$(1)/units/$(unit)/synth.v)
	@echo "synthesis: $(1) joined"
	@rm -f $$@ $$(@D)/reference.v
	@SYNTH_TOP=$(2) SYNTH_FILE_LIST=$$(@D)/files.f SYNTH_SDC=$(3) SYNTH_OUT=$$(@D) \
	  SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_BLACKBOXES="$(5)" \
	  SYNTH_BLOCK_LIBS="$(6)" SYNTH_BLOCK_LEFS="$(7)" SYNTH_OWN_NETLIST=$$(@D)/own/synth.v \
	  SYNTH_UNITS="$(foreach unit,$(UNITS_$(2)),{$$(@D)/units/$(unit) {$(call unit_parameters,$(unit))}})" \
	  taskset -c $(SYNTH_CPUS) $(SYNTH) $(SYNTH_SCRIPT) > $$(@D)/synth.log 2>&1 \
	  || { rm -f $$@; tail -n 30 $$(@D)/synth.log; exit 1; }
	@taskset -c $(SYNTH_CPUS) $(SYNTH) ref --top $(2) $(foreach lib,$(SYNTH_LIBS) $(6),--lib $(lib)) \
	  $(foreach module,$(5),--blackbox $(module)) $(foreach parameter,$(4),-G $(parameter)) \
	  --threads $(SYNTH_THREADS) -o $$(@D)/reference.v $$$$(cat $$(@D)/files.f) > $$(@D)/reference.log 2>&1 \
	  || { rm -f $$@; tail -n 30 $$(@D)/reference.log; exit 1; }
	@cat $$(@D)/cell_counts.rpt
	@head -n 1 $$(@D)/timing_data.rpt
endef

# $(1) level run name, $(2) unit run name
define synth_unit
$(SYNTH_DIR)/$(1)/units/$(2)/inputs.sha256: $(SYNTH_DIR)/$(1)/inputs.sha256 FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(SYNTH_DIR)/$(1)/files.f $$$$(cat $(SYNTH_DIR)/$(1)/files.f) $(SYNTH_SCRIPT) $(SYNTH_LIBS) $(SYNTH_LEFS); \
	   echo "$(UNIT_$(2)) $(SYNTH_THREADS)"; $(SYNTH) --version; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(SYNTH_DIR)/$(1)/units/$(2)/synth.v: $(SYNTH_DIR)/$(1)/units/$(2)/inputs.sha256
	@echo "synthesis: $(1) unit $(2)"
	@rm -f $$@
	@SYNTH_TOP=$(call unit_module,$(2)) SYNTH_FILE_LIST=$(SYNTH_DIR)/$(1)/files.f SYNTH_SDC= SYNTH_OUT=$$(@D) \
	  SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_PARAMETERS="$(call unit_parameters,$(2))" \
	  SYNTH_UNIT_CLOCKS="$(call unit_clocks,$(2))" \
	  taskset -c $(SYNTH_CPUS) $(SYNTH) $(SYNTH_SCRIPT) > $$(@D)/synth.log 2>&1 \
	  || { tail -n 30 $$(@D)/synth.log; exit 1; }
	@grep -E 'SEQ-011' $$(@D)/synth.log
endef

# ----------------------------------------------------------------------------
# Equivalence of one level
# ----------------------------------------------------------------------------
EQUIV_DIR      ?= build/equiv
EQUIV_WALL_S   ?= 3600

.PHONY: equiv-engine equiv-top

equiv-engine: $(SYNTH_DIR)/$(ENGINE_RUN)/synth.v
	$(call equiv_level,$(ENGINE_RUN),tf_engine,$(ENGINE_DESIGN))

equiv-top: $(SYNTH_DIR)/tf_top/synth.v
	$(call equiv_level,tf_top,tf_top,$(TOP_DESIGN),$(ENGINE_DIR)/tf_engine_slow.lib)

# $(1) run name, $(2) top, $(3) design JSON, $(4) Liberty of hardened blocks
#
# The top's reference and netlist read the engine as a cell of its slow
# view, which the job must be given too.
#
# The checker refuses inputs in its working folder and paths through the
# build link, so it runs in the resolved folder with its inputs one below.
# Every key that the synthesis hints ask for (clock gates compared as
# enables) goes into each job. scan_en is held low because the chains are
# stitched in layout.
#
# With one clock the control rule stays on, with test_mode held low as in
# functional mode: the bypass multiplexer of tf_reset_sync drives every
# clear, and a change of test_mode can pulse it. A second job proves the
# logic with test_mode free and the rule off. Several clocks need the rule
# off, which leaves glitches and crossings to sign-off.
define equiv_level
@rm -rf $(EQUIV_DIR)/$(1)
@mkdir -p $(EQUIV_DIR)/$(1)/inputs
@cp $(SYNTH_DIR)/$(1)/synth.v $(SYNTH_DIR)/$(1)/reference.v $(SYNTH_DIR)/$(1)/reference.v.boxes $(EQUIV_DIR)/$(1)/inputs/
@for stages in $$(cd $(SYNTH_DIR)/$(1) && find . -name stages -type d | sort); do \
  mkdir -p $(EQUIV_DIR)/$(1)/inputs/$$stages && cp -r $(SYNTH_DIR)/$(1)/$$stages/. $(EQUIV_DIR)/$(1)/inputs/$$stages/; \
done
@cd $(EQUIV_DIR)/$(1) || exit 1; \
clocks=$$(python3 -c 'import json, sys; print(", ".join(repr(c["port"]) for c in json.load(open(sys.argv[1]))["clocks"]))' $(CURDIR)/$(3)) \
  || { echo "equivalence: no clocks in $(3)"; exit 1; }; \
hints=$$(find inputs -name stages -type d | sort | sed "s/.*/'&'/" | paste -s -d, - | sed 's/,/, /g'); \
{ echo "input_paths:"; \
  echo "  - ['inputs/reference.v', 'inputs/reference.v.boxes']"; \
  echo "  - ['inputs/synth.v', 'inputs/reference.v.boxes']"; \
  echo "verilog_design1_top: '$(2)'"; \
  echo "verilog_design2_top: '$(2)'"; \
  echo "liberty_files: [$(foreach lib,$(SYNTH_LIBS) $(abspath $(4)),'$(lib)',)]" | sed 's/,]$$/]/'; \
  echo "mode: replace"; \
  echo "golden_x: free"; \
  echo "coarse_cells: true"; \
  find inputs -name hints.lec -exec sed -n 's/^# the job needs //p' {} + | sort -u; \
  echo "clock: [$$clocks]"; \
  echo "hints: [$$hints]"; \
  echo "threads: $(SYNTH_THREADS)"; \
  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
} > job_common.yaml; \
case "$$clocks" in \
  *,*) { cat job_common.yaml; \
         echo "control_rule: off"; \
         echo "constants: {scan_en: 0}"; \
         echo "report_json: 'report.json'"; \
         echo "log_file: 'equiv.log'"; } > job.yaml;; \
  *)   { cat job_common.yaml; \
         echo "constants: {scan_en: 0, test_mode: 0}"; \
         echo "report_json: 'report.json'"; \
         echo "log_file: 'equiv.log'"; } > job.yaml; \
       { cat job_common.yaml; \
         echo "control_rule: off"; \
         echo "constants: {scan_en: 0}"; \
         echo "report_json: 'report_test.json'"; \
         echo "log_file: 'equiv_test.log'"; } > job_test.yaml;; \
esac
@echo "equivalence: $(1)"
@cd $$(realpath $(EQUIV_DIR)/$(1)) || exit 1; \
  failed=0; \
  for job in job*.yaml; do \
    [ $$job = job_common.yaml ] && continue; \
    start=$$(date +%s); \
    taskset -c $(SYNTH_CPUS) $(EQUIV) --config $$job > $${job%.yaml}.out 2>&1; \
    status=$$?; \
    grep -h 'Verdict' $${job%.yaml}.out | sed 's/^.*\] //'; \
    echo "equivalence: $(1) $$job exit $$status after $$(( $$(date +%s) - start )) s"; \
    [ $$status -eq 0 ] || failed=$$status; \
  done; \
  exit $$failed
endef

# ----------------------------------------------------------------------------
# Four-state simulation
# ----------------------------------------------------------------------------
# $(1) file list, $(2) bench top, $(3) log, $(4) kit models, $(5) plusargs
#
# The kit models go in as libraries, so that only the cells and macros that
# the design instantiates are elaborated. Specify blocks stay off because the
# bench runs at zero delay.
define simulate_four_state
$(SIM) sim -f $(1) $(foreach model,$(4),-v $(model)) -nospecify --top $(2) --seed 1 --threads 1 \
  --cache $(dir $(3))cache $(5) > $(3) 2>&1
endef

# ----------------------------------------------------------------------------
# Equivalence of the layout netlists
# ----------------------------------------------------------------------------
EQUIV_FINAL_CPUS     ?= $(SYNTH_CPUS)
EQUIV_FINAL_THREADS  ?= $(SYNTH_THREADS)
EQUIV_FINAL_WALL_S   ?= 1800
EQUIV_ENGINE_NETLIST ?= build/layout/tf_engine/final.v
EQUIV_TOP_NETLIST    ?= $(firstword $(wildcard build/layout/tf_top/final.v) build/layout/tf_top/groute.v)
EQUIV_SPARE_CELLS    := sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp
EQUIV_REFUSAL_SWAP   ?= sg13g2_and2_1=sg13g2_or2_1 sg13g2_nand2_1=sg13g2_nor2_1 sg13g2_a21oi_1=sg13g2_o21ai_1
EQUIV_REFUSAL_PORT   ?= sts_data

.PHONY: equiv-final-engine equiv-final-top equiv-final-refusal

equiv-final-engine:
	$(call equiv_final,tf_engine-final,tf_engine,$(ENGINE_DESIGN),$(EQUIV_ENGINE_NETLIST),tf_engine,,)

equiv-final-top:
	$(call equiv_final,tf_top-final,tf_top,$(TOP_DESIGN),$(EQUIV_TOP_NETLIST),tf_top,tf_engine,)

equiv-final-refusal:
	$(call equiv_final,tf_engine-refusal,tf_engine,$(ENGINE_DESIGN),$(EQUIV_ENGINE_NETLIST),tf_engine,,$(EQUIV_REFUSAL_SWAP))

# $(1) run name, $(2) top, $(3) design JSON, $(4) netlist, $(5) synthesis run
# for hints, $(6) black boxes, $(7) gate swap of a refusal run
#
# The reference is written afresh from the RTL with scan_out taken off, and
# the netlist copy has scan_out as a plain wire, because the chains are
# stitched in layout. The checker would drop fill and antenna cells itself.
# They are stripped in the copy instead, so that any instance the checker
# still drops or lets off fails the run.
#
# A refusal run changes the gate nearest to the flops of one output, of the
# cells given in pairs, and runs the first job alone. It passes only on exit
# 1, a difference found. A gate deep in the datapath can end with no answer
# (exit 2), because only a long trace reaches a port from it.
define equiv_final
@[ -s $(4) ] || { echo "equivalence: $(1) not proved, no netlist $(4)"; exit 1; }
@rm -rf $(EQUIV_DIR)/$(1)
@mkdir -p $(EQUIV_DIR)/$(1)/inputs
@python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $(3) > $(EQUIV_DIR)/$(1)/files.f \
  || { echo "equivalence: $(1) not proved, no file list in $(3)"; exit 1; }
@taskset -c $(EQUIV_FINAL_CPUS) $(SYNTH) ref --top $(2) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) \
  $(foreach module,$(6),--blackbox $(module)) --remove-port scan_out --threads $(EQUIV_FINAL_THREADS) \
  --findings $(EQUIV_DIR)/$(1)/reference.findings -o $(EQUIV_DIR)/$(1)/inputs/reference.v \
  $$(cat $(EQUIV_DIR)/$(1)/files.f) > $(EQUIV_DIR)/$(1)/reference.log 2>&1 \
  || { tail -n 20 $(EQUIV_DIR)/$(1)/reference.log; echo "equivalence: $(1) not proved, no reference"; exit 1; }
@python3 scripts/netlist_copy.py $(4) $(EQUIV_DIR)/$(1)/inputs/netlist.v \
  $(foreach lib,$(SYNTH_LIBS),--liberty $(lib)) --drop-cells $(foreach cell,$(EQUIV_SPARE_CELLS),'$(cell)') \
  --drop-outputs scan_out $(if $(7),--swap $(7) --swap-near $(EQUIV_REFUSAL_PORT)) \
  > $(EQUIV_DIR)/$(1)/netlist_copy.log 2>&1; \
  status=$$?; \
  grep -E 'in all|changed|made' $(EQUIV_DIR)/$(1)/netlist_copy.log; \
  [ $$status -eq 0 ] || { tail -n 5 $(EQUIV_DIR)/$(1)/netlist_copy.log; echo "equivalence: $(1) not proved, no netlist copy"; exit 1; }
@for stages in $$(cd $(SYNTH_DIR)/$(5) 2>/dev/null && find . -name stages -type d | sort); do \
  mkdir -p $(EQUIV_DIR)/$(1)/inputs/$$stages && cp -r $(SYNTH_DIR)/$(5)/$$stages/. $(EQUIV_DIR)/$(1)/inputs/$$stages/; \
done
@cd $(EQUIV_DIR)/$(1) || exit 1; \
clocks=$$(python3 -c 'import json, sys; print(", ".join(repr(c["port"]) for c in json.load(open(sys.argv[1]))["clocks"]))' $(CURDIR)/$(3)) \
  || { echo "equivalence: $(1) not proved, no clocks in $(3)"; exit 1; }; \
hints=$$(find inputs -name stages -type d | sort | sed "s/.*/'&'/" | paste -s -d, - | sed 's/,/, /g'); \
{ echo "input_paths:"; \
  echo "  - ['inputs/reference.v', 'inputs/reference.v.boxes']"; \
  echo "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']"; \
  echo "verilog_design1_top: '$(2)'"; \
  echo "verilog_design2_top: '$(2)'"; \
  echo "liberty_files: [$(foreach lib,$(SYNTH_LIBS),'$(lib)',)]" | sed 's/,]$$/]/'; \
  echo "mode: replace"; \
  echo "golden_x: free"; \
  echo "coarse_cells: true"; \
  find inputs -name hints.lec -exec sed -n 's/^# the job needs //p' {} + | sort -u; \
  echo "clock: [$$clocks]"; \
  [ -z "$$hints" ] || echo "hints: [$$hints]"; \
  echo "threads: $(EQUIV_FINAL_THREADS)"; \
  echo "budget_wall_s: $(EQUIV_FINAL_WALL_S)"; \
} > job_common.yaml; \
case "$$clocks" in \
  *,*) { cat job_common.yaml; \
         echo "control_rule: off"; \
         echo "constants: {scan_en: 0}"; \
         echo "report_json: 'report.json'"; \
         echo "log_file: 'equiv.log'"; } > job.yaml;; \
  *)   { cat job_common.yaml; \
         echo "constants: {scan_en: 0, test_mode: 0}"; \
         echo "report_json: 'report.json'"; \
         echo "log_file: 'equiv.log'"; } > job.yaml; \
       [ -n "$(7)" ] || { cat job_common.yaml; \
         echo "control_rule: off"; \
         echo "constants: {scan_en: 0}"; \
         echo "report_json: 'report_test.json'"; \
         echo "log_file: 'equiv_test.log'"; } > job_test.yaml;; \
esac
@echo "equivalence: $(1) of $(4)"
@cd $$(realpath $(EQUIV_DIR)/$(1)) || exit 1; \
  begin=$$(date +%s); \
  failed=0; \
  for job in job.yaml $$(ls job_test.yaml 2>/dev/null); do \
    start=$$(date +%s); \
    report=$$(sed -n "s/^report_json: '\(.*\)'/\1/p" $$job); \
    timeout --kill-after=30 $$(( $(EQUIV_FINAL_WALL_S) + 300 )) \
      taskset -c $(EQUIV_FINAL_CPUS) $(EQUIV) --config $$job > $${job%.yaml}.out 2>&1; \
    status=$$?; \
    case $$status in \
      0) reason="proved";; \
      1) reason="not equivalent";; \
      2) reason="no answer";; \
      3) reason="netlist refused";; \
      4) reason="job, library or reference refused";; \
      5) reason="checker could not run";; \
      124|137) reason="time-out of the wall budget";; \
      *) reason="crash";; \
    esac; \
    python3 -c 'import json, sys; \
      report = json.load(open(sys.argv[1])) if len(sys.argv) > 1 else sys.exit(4); \
      counted = report.get("counted", {}); \
      print("equivalence:", report.get("verdict"), report.get("why") or "", \
            "peak %s MB" % report.get("resources", {}).get("peak_rss_mb"), \
            "dropped %s let off %s" % (counted.get("instances_dropped"), counted.get("sinks_let_off"))); \
      sys.exit(0 if counted.get("instances_dropped") == [0, 0] and not counted.get("sinks_let_off") else 3)' \
      $$(ls $$report 2>/dev/null); \
    counted=$$?; \
    if [ $$status -eq 0 ] && [ $$counted -eq 4 ]; then status=5; reason="no report"; fi; \
    if [ $$status -eq 0 ] && [ $$counted -ne 0 ]; then status=3; reason="cells dropped by the checker"; fi; \
    echo "equivalence: $(1) $$job exit $$status ($$reason) after $$(( $$(date +%s) - start )) s"; \
    [ $$status -eq 0 ] || { failed=$$status; break; }; \
  done; \
  elapsed=$$(( $$(date +%s) - begin )); \
  if [ -n "$(7)" ]; then \
    if [ $$failed -eq 1 ]; then echo "equivalence: $(1) refused the changed netlist as it must, in $$elapsed s"; exit 0; \
    else echo "equivalence: $(1) did not refuse the changed netlist (exit $$failed), in $$elapsed s"; exit 1; fi; \
  elif [ $$failed -eq 0 ]; then echo "equivalence: $(1) proved in $$elapsed s"; \
  else echo "equivalence: $(1) not proved (exit $$failed) in $$elapsed s"; exit 1; fi
endef

# ----------------------------------------------------------------------------
# Activity dump
# ----------------------------------------------------------------------------
# $(1) file list, $(2) bench top, $(3) log, $(4) kit models, $(5) plusargs
#
# Unpacked arrays go into the dump too, because most pipeline registers are
# arrays and the layout netlist keeps their names.
define simulate_activity
$(call simulate_four_state,$(1),$(2),$(3),$(4),+vcd_arrays $(5))
endef

# $(1) file list, $(2) bench top, $(3) log, $(4) kit models, $(5) plusargs
#
# The routed netlists at zero delay, as the sign-off's power run takes them,
# so that no glitch is counted. The bench itself picks the scopes of the
# dump; the nets of a netlist are plain, so no arrays are asked for.
GATE_SIM_THREADS     ?= 2
define simulate_gate_activity
$(SIM) sim -f $(1) $(foreach model,$(4),-v $(model)) -nospecify --top $(2) --seed 1 --threads $(GATE_SIM_THREADS) \
  --cache $(dir $(3))cache $(5) > $(3) 2>&1
endef

# ----------------------------------------------------------------------------
# Final-netlist simulations
# ----------------------------------------------------------------------------
FINAL_SIM_THREADS    ?= 3
FINAL_SIM_CPUS       ?= 12-14
final_sdf_value_slow := max
final_sdf_value_fast := min

# $(1) level, $(2) corner, $(3) database, $(4) SDF, $(5) engine view
define write_final_sdf
SDF_LEVEL=$(1) SDF_CORNER=$(2) SDF_DB=$(3) SDF_OUT=$(4) SDF_ENGINE_VIEW=$(5) SDF_THREADS=$(FINAL_SIM_THREADS) \
  taskset -c $(FINAL_SIM_CPUS) $(PNR) -exit scripts/final_sdf.tcl < /dev/null > $(basename $(4)).log 2>&1
endef

# $(1) file list, $(2) bench top, $(3) log, $(4) kit models, $(5) corner
# (slow, fast or none), $(6) SDF files as SCOPE=FILE, $(7) plusargs
#
# The slow corner takes the late values of its files and the fast corner
# the early ones. Timing checks only report, into the .tchk file beside the
# log. A run without a corner is at zero delay.
define simulate_final
taskset -c $(FINAL_SIM_CPUS) $(SIM) sim -f $(1) $(foreach model,$(4),-v $(model)) \
  $(if $(filter none,$(5)),-nospecify,-sdf_port_wires -tchk_report $(basename $(3)).tchk \
    $(foreach sdf,$(6),-sdf $(final_sdf_value_$(5)):$(sdf))) \
  --top $(2) --seed 1 --threads $(FINAL_SIM_THREADS) --cache $(dir $(3))cache $(7) > $(3) 2>&1
endef

# $(1) log, $(2) number of SDF files
#
# Prints what each file annotated and fails unless every file was read
# without a parse error and every cell in it was found.
define final_sdf_summary
python3 -c 'import re, sys; \
  pattern = re.compile(r"^\[sdf\] \S+ \((\w+), scope (\S+)\): cells (\d+)/(\d+) matched .*?IOPATH (\d+) \((\d+) applied\); INTERCONNECT/PORT (\d+) \((\d+) applied, (\d+) unresolved\); TIMINGCHECK (\d+) \((\d+) applied\);.*? parse errors (\d+)"); \
  rows = {}; \
  [rows.setdefault(m.group(2), m.groups()) for m in map(pattern.match, open(sys.argv[1])) if m]; \
  [print("sdf: %s %s, cells %s of %s, IOPATH %s of %s, INTERCONNECT %s of %s (%s unresolved), checks %s of %s, parse errors %s" \
         % (r[1], r[0].lower(), r[2], r[3], r[5], r[4], r[7], r[6], r[8], r[10], r[9], r[11])) for r in rows.values()]; \
  bad = [r[1] for r in rows.values() if r[2] != r[3] or r[11] != "0"]; \
  print("sdf: %d of %s files annotated" % (len(rows), sys.argv[2])) if len(rows) != int(sys.argv[2]) or bad else None; \
  sys.exit(1 if len(rows) != int(sys.argv[2]) or bad else 0)' $(1) $(2)
endef

# $(1) timing check report, $(2) time in ns from which a violation counts,
# $(3) pattern of the reset synchronizer flops, whose recovery and removal
# checks on the asynchronous release are left out and counted apart
define final_late_violations
awk -F'\t' -v from=$(2) -v sync='$(3)' 'NR > 1 && $$1 >= from * 1000 { \
    if (($$4 == "$$recovery" || $$4 == "$$removal") && $$2 ~ sync) { released++; next } \
    count++; if (count <= 10) print "timing check: " $$0 } \
  END { print "timing checks: " count + 0 " violations after " from " ns, " NR - 1 - count - released " before, " \
        released + 0 " on reset synchronizers at an asynchronous release"; exit count > 0 }' $(1)
endef
