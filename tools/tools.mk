# ============================================================================
# tools.mk
# Tool commands, options and synthesis recipes
# ============================================================================

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------
SYNTH          := gatesyn
PNR            := laypnr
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
# Synthesis of one level
# ----------------------------------------------------------------------------
# $(1) run name, $(2) top, $(3) design JSON, $(4) SDC, $(5) parameters,
# $(6) black boxes, $(7) block Liberty, $(8) block LEF
define synth_level
$(SYNTH_DIR)/$(1)/inputs.sha256: FORCE
	@mkdir -p $$(@D)
	@python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $(3) > $$(@D)/files.f.new \
	  || { echo "synthesis: no file list in $(3)"; rm -f $$(@D)/files.f.new; exit 1; }
	@if cmp -s $$(@D)/files.f.new $$(@D)/files.f; then rm $$(@D)/files.f.new; else mv $$(@D)/files.f.new $$(@D)/files.f; fi
	@{ sha256sum $$(@D)/files.f $$$$(cat $$(@D)/files.f) $(4) $$(wildcard $$(dir $(4))$(2)_common.sdc) \
	    $(SIGNOFF_SDC) $(SYNTH_SCRIPT) $(SYNTH_LIBS) $(SYNTH_LEFS) $(7) $(8); \
	   echo "$(2) $(5) $(6) $(SYNTH_THREADS)"; $(SYNTH) --version; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(SYNTH_DIR)/$(1)/synth.v: $(SYNTH_DIR)/$(1)/inputs.sha256
	@echo "synthesis: $(1)"
	@rm -f $$@
	@SYNTH_TOP=$(2) SYNTH_FILE_LIST=$$(@D)/files.f SYNTH_SDC=$(4) SYNTH_OUT=$$(@D) \
	  SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_PARAMETERS="$(5)" SYNTH_BLACKBOXES="$(6)" \
	  SYNTH_BLOCK_LIBS="$(7)" SYNTH_BLOCK_LEFS="$(8)" \
	  taskset -c $(SYNTH_CPUS) $(SYNTH) $(SYNTH_SCRIPT) > $$(@D)/synth.log 2>&1 \
	  || { tail -n 30 $$(@D)/synth.log; exit 1; }
	@grep -E 'FLOW-040|PROOF-001' $$(@D)/synth.log
	@cat $$(@D)/cell_counts.rpt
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
	$(call equiv_level,tf_top,tf_top,$(TOP_DESIGN))

# $(1) run name, $(2) top, $(3) design JSON
#
# The checker refuses inputs in its working folder and paths through the
# build link, so it runs in the resolved folder with its inputs one below.
# Several clocks need control_rule off, which leaves glitches and crossings
# to sign-off. scan_en is held low because the chains are stitched in layout.
define equiv_level
@rm -rf $(EQUIV_DIR)/$(1)
@mkdir -p $(EQUIV_DIR)/$(1)/inputs
@cp $(SYNTH_DIR)/$(1)/synth.v $(SYNTH_DIR)/$(1)/reference.v $(SYNTH_DIR)/$(1)/reference.v.boxes $(EQUIV_DIR)/$(1)/inputs/
@cp -r $(SYNTH_DIR)/$(1)/stages $(EQUIV_DIR)/$(1)/inputs/stages
@clocks=$$(python3 -c 'import json, sys; print(", ".join(repr(c["port"]) for c in json.load(open(sys.argv[1]))["clocks"]))' $(3)) \
  || { echo "equivalence: no clocks in $(3)"; exit 1; }; \
{ echo "input_paths:"; \
  echo "  - ['inputs/reference.v', 'inputs/reference.v.boxes']"; \
  echo "  - ['inputs/synth.v', 'inputs/reference.v.boxes']"; \
  echo "verilog_design1_top: '$(2)'"; \
  echo "verilog_design2_top: '$(2)'"; \
  echo "liberty_files: [$(foreach lib,$(SYNTH_LIBS),'$(lib)',)]" | sed 's/,]$$/]/'; \
  echo "mode: replace"; \
  echo "golden_x: free"; \
  echo "coarse_cells: true"; \
  echo "clock: [$$clocks]"; \
  case "$$clocks" in *,*) echo "control_rule: off";; esac; \
  echo "constants: {scan_en: 0}"; \
  echo "hints: ['inputs/stages']"; \
  echo "threads: $(SYNTH_THREADS)"; \
  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
  echo "report_json: 'report.json'"; \
  echo "log_file: 'equiv.log'"; \
} > $(EQUIV_DIR)/$(1)/job.yaml
@echo "equivalence: $(1)"
@cd $$(realpath $(EQUIV_DIR)/$(1)) || exit 1; \
  start=$$(date +%s); \
  taskset -c $(SYNTH_CPUS) $(EQUIV) --config job.yaml > equiv.out 2>&1; \
  status=$$?; \
  grep -h 'Verdict' equiv.out | sed 's/^.*\] //'; \
  echo "equivalence: $(1) exit $$status after $$(( $$(date +%s) - start )) s"; \
  exit $$status
endef
