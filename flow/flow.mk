# ============================================================================
# flow.mk
# Floorplan, placement and global route of both levels
# ============================================================================

LAYOUT_DIR     ?= build/layout
SYNTH_DIR      ?= build/synth
PNR_THREADS    ?= 4
PNR_CPUS       ?= 0-3
OPENROAD       ?= openroad

ENGINE_NETLIST ?= $(SYNTH_DIR)/tf_engine/spare.v
ENGINE_SDC     ?= constraints/tf_engine_func.sdc
TOP_NETLIST    ?= $(SYNTH_DIR)/tf_top/spare.v
TOP_SDC        ?= constraints/tf_top_func.sdc
SIGNOFF_HELPER ?= /opt/signoff/sdc.tcl

ENGINE_DIR     := $(LAYOUT_DIR)/tf_engine
TOP_DIR        := $(LAYOUT_DIR)/tf_top
ENGINE_LEF     := $(ENGINE_DIR)/tf_engine.lef
ENGINE_CORNERS := slow typ fast
ENGINE_VIEWS   := $(foreach corner,$(ENGINE_CORNERS),$(ENGINE_DIR)/tf_engine_$(corner).lib)
TOP_BLOCK      := $(ENGINE_LEF) $(ENGINE_VIEWS)
COMMON_TCL     := flow/common/load.tcl flow/common/scan.tcl flow/common/reports.tcl flow/common/floorplan.tcl flow/common/scenes.tcl

.PHONY: floorplan-engine place-engine groute-engine abstract-engine views-engine ir-engine
.PHONY: floorplan-top place-top groute-top
.PHONY: FORCE

floorplan-engine: $(ENGINE_DIR)/floorplan.odb
place-engine:     $(ENGINE_DIR)/place.odb
groute-engine:    $(ENGINE_DIR)/groute.odb
abstract-engine:  $(ENGINE_LEF)
views-engine:     $(ENGINE_VIEWS)
ir-engine:        $(ENGINE_DIR)/ir.summary
floorplan-top:    $(TOP_DIR)/floorplan.odb
place-top:        $(TOP_DIR)/place.odb
groute-top:       $(TOP_DIR)/groute.odb

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Layout starts from the synthesized netlist with about 1% of spare cells,
# which sign-off takes as the synthesized netlist too.
$(SYNTH_DIR)/%/spare.v: $(SYNTH_DIR)/%/synth.v scripts/spare_cells.py
	@rm -f $@
	@python3 scripts/spare_cells.py $< $@

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp holds the hashes of a stage's inputs and is rewritten only when one
# of them changes, so a stage reruns on new content and never on a new date.
define content_stamp
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

ENGINE_SETTINGS := flow/tf_engine/settings.tcl flow/tf_engine/pins.tcl $(COMMON_TCL)
TOP_SETTINGS    := flow/tf_top/settings.tcl flow/tf_top/pins.tcl flow/tf_top/channel.tcl flow/tf_top/port_hold.tcl $(COMMON_TCL)

# The functional constraints source their level's shared file and the
# sign-off helper, so both count as inputs.
ENGINE_CONSTRAINTS := $(ENGINE_SDC) $(wildcard $(dir $(ENGINE_SDC))tf_engine_common.sdc $(dir $(ENGINE_SDC))tf_engine_shift.sdc) $(SIGNOFF_HELPER)
TOP_CONSTRAINTS    := $(TOP_SDC) $(wildcard $(dir $(TOP_SDC))tf_top_common.sdc $(dir $(TOP_SDC))tf_top_shift.sdc) $(SIGNOFF_HELPER)

$(eval $(call content_stamp,$(ENGINE_DIR)/floorplan.sha256,$(ENGINE_NETLIST) $(ENGINE_CONSTRAINTS) $(ENGINE_SETTINGS) flow/tf_engine/floorplan.tcl))
$(eval $(call content_stamp,$(ENGINE_DIR)/place.sha256,$(ENGINE_DIR)/floorplan.odb $(ENGINE_CONSTRAINTS) $(ENGINE_SETTINGS) flow/tf_engine/place.tcl))
$(eval $(call content_stamp,$(ENGINE_DIR)/groute.sha256,$(ENGINE_DIR)/place.odb $(ENGINE_CONSTRAINTS) $(ENGINE_SETTINGS) flow/tf_engine/groute.tcl))
$(eval $(call content_stamp,$(ENGINE_DIR)/ir.sha256,$(ENGINE_DIR)/place.odb $(ENGINE_CONSTRAINTS) $(ENGINE_SETTINGS) flow/common/power.tcl flow/tf_engine/ir.tcl))
$(eval $(call content_stamp,$(ENGINE_DIR)/abstract.sha256,$(ENGINE_DIR)/final.odb $(ENGINE_SETTINGS) flow/tf_engine/abstract.tcl flow/common/abstract_edge.py))
$(eval $(call content_stamp,$(ENGINE_DIR)/views.sha256,$(ENGINE_DIR)/final.odb $(ENGINE_CONSTRAINTS) $(ENGINE_SETTINGS) flow/tf_engine/views.tcl))
$(eval $(call content_stamp,$(TOP_DIR)/floorplan.sha256,$(TOP_NETLIST) $(TOP_CONSTRAINTS) $(TOP_BLOCK) $(TOP_SETTINGS) flow/tf_top/floorplan.tcl flow/tf_top/links.tcl flow/tf_top/regions.tcl))
$(eval $(call content_stamp,$(TOP_DIR)/place.sha256,$(TOP_DIR)/floorplan.odb $(TOP_CONSTRAINTS) $(TOP_BLOCK) $(TOP_SETTINGS) flow/tf_top/place.tcl flow/tf_top/links.tcl))
$(eval $(call content_stamp,$(TOP_DIR)/groute.sha256,$(TOP_DIR)/place.odb $(TOP_CONSTRAINTS) $(TOP_BLOCK) $(TOP_SETTINGS) flow/tf_top/groute.tcl))

# ----------------------------------------------------------------------------
# Stage runs
# ----------------------------------------------------------------------------

# $(1) level, $(2) stage, $(3) netlist, $(4) constraints, $(5) product
#
# The router does not stop on a script error when run without a terminal,
# so a stage passes only if it wrote its product, which each script saves
# after everything else.
define run_stage
	$(if $(PNR),,$(error PNR is not set; the router comes from the tool settings))
	$(if $(PNR_HOOKS),,$(error PNR_HOOKS is not set; the router's own commands come from the tool settings))
	@echo "layout: $(1) $(2)"
	@rm -f $(5)
	@LAYOUT_DIR=$(LAYOUT_DIR) THREADS=$(PNR_THREADS) NETLIST=$(3) SDC_FILE=$(4) ENGINE_LEF=$(ENGINE_LEF) PNR_HOOKS=$(PNR_HOOKS) \
	  taskset -c $(PNR_CPUS) $(PNR) flow/$(1)/$(2).tcl < /dev/null > $(LAYOUT_DIR)/$(1)/$(2).log 2>&1; \
	  if [ ! -s $(5) ] || grep -q '^Error' $(LAYOUT_DIR)/$(1)/$(2).log; then \
	    rm -f $(5); tail -n 30 $(LAYOUT_DIR)/$(1)/$(2).log; exit 1; \
	  fi
endef

# $(1) corner
define run_view
	$(if $(PNR),,$(error PNR is not set; the router comes from the tool settings))
	@echo "layout: tf_engine view $(1)"
	@rm -f $(ENGINE_DIR)/tf_engine_$(1).lib
	@LAYOUT_DIR=$(LAYOUT_DIR) THREADS=$(PNR_THREADS) SDC_FILE=$(ENGINE_SDC) ENGINE_LEF=$(ENGINE_LEF) CORNER=$(1) \
	  taskset -c $(PNR_CPUS) $(PNR) flow/tf_engine/views.tcl < /dev/null > $(LAYOUT_DIR)/tf_engine/views_$(1).log 2>&1; \
	  if [ ! -s $(ENGINE_DIR)/tf_engine_$(1).lib ] || grep -q '^Error' $(LAYOUT_DIR)/tf_engine/views_$(1).log; then \
	    rm -f $(ENGINE_DIR)/tf_engine_$(1).lib; tail -n 30 $(LAYOUT_DIR)/tf_engine/views_$(1).log; exit 1; \
	  fi
endef

# $(1) level, $(2) stage, $(3) extra LEFs, $(4) product
#
# The router cannot draw, so the pictures come from OpenROAD reading the
# stage's DEF. A stage without its pictures is not done.
define draw_stage
	@QT_QPA_PLATFORM=offscreen LAYOUT_DIR=$(abspath $(LAYOUT_DIR)) LEVEL=$(1) STAGE=$(2) EXTRA_LEFS="$(3)" \
	  taskset -c $(PNR_CPUS) $(OPENROAD) -exit -no_init flow/common/image.tcl > $(LAYOUT_DIR)/$(1)/$(2).image.log 2>&1 \
	  && [ -s $(LAYOUT_DIR)/$(1)/$(2).png ] || { rm -f $(4); tail -n 30 $(LAYOUT_DIR)/$(1)/$(2).image.log; exit 1; }
endef

$(ENGINE_DIR)/floorplan.odb: $(ENGINE_DIR)/floorplan.sha256
	$(call run_stage,tf_engine,floorplan,$(ENGINE_NETLIST),$(ENGINE_SDC),$@)
	$(call draw_stage,tf_engine,floorplan,,$@)

$(ENGINE_DIR)/place.odb: $(ENGINE_DIR)/place.sha256
	$(call run_stage,tf_engine,place,,$(ENGINE_SDC),$@)
	$(call draw_stage,tf_engine,place,,$@)

$(ENGINE_DIR)/groute.odb: $(ENGINE_DIR)/groute.sha256
	$(call run_stage,tf_engine,groute,,$(ENGINE_SDC),$@)
	$(call draw_stage,tf_engine,groute,,$@)

$(ENGINE_DIR)/ir.summary: $(ENGINE_DIR)/ir.sha256
	$(call run_stage,tf_engine,ir,,$(ENGINE_SDC),$@)

# The written abstract blocks its pins too; holes are cut over them on the
# pin layer, as wide as the layer's spacing allows.
ENGINE_PIN_LAYER   := Metal4
ENGINE_PIN_SPACING := 0.21

$(ENGINE_LEF): $(ENGINE_DIR)/abstract.sha256
	$(call run_stage,tf_engine,abstract,,$(ENGINE_SDC),$(ENGINE_DIR)/tf_engine_abstract.lef)
	@python3 flow/common/abstract_edge.py $(ENGINE_DIR)/tf_engine_abstract.lef $@ \
	  --pin-layers $(ENGINE_PIN_LAYER) --spacing $(ENGINE_PIN_SPACING) --keep-layers TopMetal1 \
	  || { rm -f $@; exit 1; }

# One session a corner, because with several corners loaded the fast view
# takes the slow corner's clock to output.
$(ENGINE_VIEWS) &: $(ENGINE_DIR)/views.sha256
	$(call run_view,slow)
	$(call run_view,typ)
	$(call run_view,fast)

$(TOP_DIR)/floorplan.odb: $(TOP_DIR)/floorplan.sha256
	$(call run_stage,tf_top,floorplan,$(TOP_NETLIST),$(TOP_SDC),$@)
	$(call draw_stage,tf_top,floorplan,$(ENGINE_LEF),$@)

$(TOP_DIR)/place.odb: $(TOP_DIR)/place.sha256
	$(call run_stage,tf_top,place,,$(TOP_SDC),$@)
	$(call draw_stage,tf_top,place,$(ENGINE_LEF),$@)

$(TOP_DIR)/groute.odb: $(TOP_DIR)/groute.sha256
	$(call run_stage,tf_top,groute,,$(TOP_SDC),$@)
	$(call draw_stage,tf_top,groute,$(ENGINE_LEF),$@)

# ----------------------------------------------------------------------------
# Clock tree, routing and GDS of the engine
# ----------------------------------------------------------------------------

KLAYOUT          ?= klayout
KIT_DIR          := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_DIR     := $(FLOW_HOME)/platforms/ihp-sg13g2
ENGINE_SRAMS     := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
ENGINE_GDS_LEFS  := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
                    $(foreach macro,$(ENGINE_SRAMS),$(KIT_DIR)/sg13g2_sram/lef/$(macro).lef)
ENGINE_GDS_CELLS := $(KIT_DIR)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
                    $(foreach macro,$(ENGINE_SRAMS),$(KIT_DIR)/sg13g2_sram/gds/$(macro).gds)

.PHONY: cts-engine route-engine final-engine

cts-engine:       $(ENGINE_DIR)/cts.odb
route-engine:     $(ENGINE_DIR)/route.odb
final-engine:     $(ENGINE_DIR)/final.gds

$(eval $(call content_stamp,$(ENGINE_DIR)/cts.sha256,$(ENGINE_DIR)/groute.odb $(ENGINE_CONSTRAINTS) $(ENGINE_SETTINGS) flow/common/closure.tcl flow/tf_engine/cts.tcl))
$(eval $(call content_stamp,$(ENGINE_DIR)/route.sha256,$(ENGINE_DIR)/cts.odb $(ENGINE_CONSTRAINTS) $(ENGINE_SETTINGS) flow/common/closure.tcl flow/tf_engine/route.tcl $(PNR_HOOKS)))
$(eval $(call content_stamp,$(ENGINE_DIR)/final.sha256,$(ENGINE_DIR)/route.odb $(ENGINE_CONSTRAINTS) $(ENGINE_SETTINGS) flow/common/closure.tcl flow/tf_engine/finish.tcl $(PNR_HOOKS)))
$(eval $(call content_stamp,$(ENGINE_DIR)/gds.sha256,$(ENGINE_DIR)/final.def flow/common/gds.py $(ENGINE_GDS_LEFS) $(ENGINE_GDS_CELLS)))

$(ENGINE_DIR)/cts.odb: $(ENGINE_DIR)/cts.sha256
	$(call run_stage,tf_engine,cts,,$(ENGINE_SDC),$@)
	$(call draw_stage,tf_engine,cts,,$@)

$(ENGINE_DIR)/route.odb: $(ENGINE_DIR)/route.sha256
	$(call run_stage,tf_engine,route,,$(ENGINE_SDC),$@)
	$(call draw_stage,tf_engine,route,,$@)

$(ENGINE_DIR)/final.odb: $(ENGINE_DIR)/final.sha256
	$(call run_stage,tf_engine,finish,,$(ENGINE_SDC),$@)
	$(call draw_stage,tf_engine,final,,$@)

$(ENGINE_DIR)/final.def: $(ENGINE_DIR)/final.odb

# The cells' and SRAMs' layouts are read from the kit where they lie, and
# every LEF is named with its full path, since KLayout would otherwise look
# for them beside the DEF.
$(ENGINE_DIR)/final.gds: $(ENGINE_DIR)/gds.sha256
	@echo "layout: tf_engine gds"
	@rm -f $@
	@taskset -c $(PNR_CPUS) $(KLAYOUT) -zz -r flow/common/gds.py -rd def_file=$(ENGINE_DIR)/final.def -rd gds_file=$@ \
	  -rd lef_files="$(ENGINE_GDS_LEFS)" -rd cell_files="$(ENGINE_GDS_CELLS)" -rd map_file=$(PLATFORM_DIR)/sg13g2.map \
	  > $(ENGINE_DIR)/gds.log 2>&1 && [ -s $@ ] || { rm -f $@; tail -n 30 $(ENGINE_DIR)/gds.log; exit 1; }
	@tail -n 1 $(ENGINE_DIR)/gds.log

# ----------------------------------------------------------------------------
# Clock tree, routing and GDS of the top
# ----------------------------------------------------------------------------

TOP_SRAMS     := RM_IHPSG13_1P_256x32_c2_bm_bist
TOP_GDS_LEFS  := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
                 $(foreach macro,$(TOP_SRAMS),$(KIT_DIR)/sg13g2_sram/lef/$(macro).lef) $(abspath $(ENGINE_LEF))
TOP_GDS_CELLS := $(KIT_DIR)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
                 $(foreach macro,$(TOP_SRAMS),$(KIT_DIR)/sg13g2_sram/gds/$(macro).gds) $(ENGINE_DIR)/final.gds

.PHONY: cts-top route-top final-top

cts-top:    $(TOP_DIR)/cts.odb
route-top:  $(TOP_DIR)/route.odb
final-top:  $(TOP_DIR)/final.gds

$(eval $(call content_stamp,$(TOP_DIR)/cts.sha256,$(TOP_DIR)/groute.odb $(TOP_CONSTRAINTS) $(TOP_BLOCK) $(TOP_SETTINGS) flow/common/closure.tcl flow/tf_top/cts.tcl))
$(eval $(call content_stamp,$(TOP_DIR)/route.sha256,$(TOP_DIR)/cts.odb $(TOP_CONSTRAINTS) $(TOP_BLOCK) $(TOP_SETTINGS) flow/common/closure.tcl flow/tf_top/route.tcl $(PNR_HOOKS)))
$(eval $(call content_stamp,$(TOP_DIR)/final.sha256,$(TOP_DIR)/route.odb $(TOP_CONSTRAINTS) $(TOP_BLOCK) $(TOP_SETTINGS) flow/common/closure.tcl flow/tf_top/finish.tcl $(PNR_HOOKS)))
$(eval $(call content_stamp,$(TOP_DIR)/gds.sha256,$(TOP_DIR)/final.def flow/common/gds.py $(TOP_GDS_LEFS) $(TOP_GDS_CELLS)))

$(TOP_DIR)/cts.odb: $(TOP_DIR)/cts.sha256
	$(call run_stage,tf_top,cts,,$(TOP_SDC),$@)
	$(call draw_stage,tf_top,cts,$(ENGINE_LEF),$@)

$(TOP_DIR)/route.odb: $(TOP_DIR)/route.sha256
	$(call run_stage,tf_top,route,,$(TOP_SDC),$@)
	$(call draw_stage,tf_top,route,$(ENGINE_LEF),$@)

$(TOP_DIR)/final.odb: $(TOP_DIR)/final.sha256
	$(call run_stage,tf_top,finish,,$(TOP_SDC),$@)
	$(call draw_stage,tf_top,final,$(ENGINE_LEF),$@)

$(TOP_DIR)/final.def: $(TOP_DIR)/final.odb

$(TOP_DIR)/final.gds: $(TOP_DIR)/gds.sha256
	@echo "layout: tf_top gds"
	@rm -f $@
	@taskset -c $(PNR_CPUS) $(KLAYOUT) -zz -r flow/common/gds.py -rd def_file=$(TOP_DIR)/final.def -rd gds_file=$@ \
	  -rd lef_files="$(TOP_GDS_LEFS)" -rd cell_files="$(TOP_GDS_CELLS)" -rd map_file=$(PLATFORM_DIR)/sg13g2.map \
	  > $(TOP_DIR)/gds.log 2>&1 && [ -s $@ ] || { rm -f $@; tail -n 30 $(TOP_DIR)/gds.log; exit 1; }
	@tail -n 1 $(TOP_DIR)/gds.log

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# GDS, LEF, Liberty at each corner, netlist, SPEF and the constraints of each
# mode, for both levels. The SPEF comes from the flow's extraction rules,
# which are nominal only.

HANDOFF_DIR    ?= build/handoff

.PHONY: handoff handoff-engine handoff-top

handoff: handoff-engine handoff-top
handoff-engine: $(HANDOFF_DIR)/tf_engine/done
handoff-top:    $(HANDOFF_DIR)/tf_top/done

$(eval $(call content_stamp,$(HANDOFF_DIR)/tf_engine/inputs.sha256,$(ENGINE_DIR)/final.odb $(ENGINE_DIR)/final.gds $(ENGINE_LEF) $(ENGINE_VIEWS) $(ENGINE_SETTINGS) $(wildcard constraints/tf_engine_*.sdc) flow/common/handoff.tcl))
$(eval $(call content_stamp,$(HANDOFF_DIR)/tf_top/inputs.sha256,$(TOP_DIR)/final.odb $(TOP_DIR)/final.gds $(TOP_BLOCK) $(TOP_SETTINGS) $(wildcard constraints/tf_top_*.sdc) flow/common/handoff.tcl flow/tf_top/views.tcl flow/common/abstract_edge.py))

# $(1) level, $(2) script, $(3) log, $(4) product, $(5) environment
define run_handoff
	@rm -f $(4)
	@LAYOUT_DIR=$(LAYOUT_DIR) HANDOFF_DIR=$(HANDOFF_DIR)/$(1) THREADS=$(PNR_THREADS) LEVEL=$(1) ENGINE_LEF=$(ENGINE_LEF) $(5) \
	  taskset -c $(PNR_CPUS) $(PNR) $(2) < /dev/null > $(HANDOFF_DIR)/$(1)/$(3).log 2>&1; \
	  if [ ! -s $(4) ] || grep -q '^Error' $(HANDOFF_DIR)/$(1)/$(3).log; then \
	    rm -f $(4); tail -n 30 $(HANDOFF_DIR)/$(1)/$(3).log; exit 1; \
	  fi
endef

$(HANDOFF_DIR)/tf_engine/done: $(HANDOFF_DIR)/tf_engine/inputs.sha256
	@echo "hand-off: tf_engine"
	@rm -f $@
	@mkdir -p $(HANDOFF_DIR)/tf_engine
	$(call run_handoff,tf_engine,flow/common/handoff.tcl,func,$(HANDOFF_DIR)/tf_engine/tf_engine_func.sdc,MODE=func)
	$(call run_handoff,tf_engine,flow/common/handoff.tcl,shift,$(HANDOFF_DIR)/tf_engine/tf_engine_shift.sdc,MODE=shift)
	$(call run_handoff,tf_engine,flow/common/handoff.tcl,mbist,$(HANDOFF_DIR)/tf_engine/tf_engine_mbist.sdc,MODE=mbist)
	@cp $(ENGINE_DIR)/final.gds $(HANDOFF_DIR)/tf_engine/tf_engine.gds
	@cp $(ENGINE_DIR)/final.v $(HANDOFF_DIR)/tf_engine/tf_engine.v
	@cp $(ENGINE_LEF) $(ENGINE_VIEWS) $(HANDOFF_DIR)/tf_engine/
	@ls $(HANDOFF_DIR)/tf_engine > $@

$(HANDOFF_DIR)/tf_top/done: $(HANDOFF_DIR)/tf_top/inputs.sha256
	@echo "hand-off: tf_top"
	@rm -f $@
	@mkdir -p $(HANDOFF_DIR)/tf_top
	$(call run_handoff,tf_top,flow/common/handoff.tcl,func,$(HANDOFF_DIR)/tf_top/tf_top_func.sdc,MODE=func)
	$(call run_handoff,tf_top,flow/common/handoff.tcl,shift,$(HANDOFF_DIR)/tf_top/tf_top_shift.sdc,MODE=shift)
	$(call run_handoff,tf_top,flow/common/handoff.tcl,mbist,$(HANDOFF_DIR)/tf_top/tf_top_mbist.sdc,MODE=mbist)
	$(call run_handoff,tf_top,flow/tf_top/views.tcl,views_slow,$(HANDOFF_DIR)/tf_top/tf_top_slow.lib,CORNER=slow SDC_FILE=$(TOP_SDC))
	$(call run_handoff,tf_top,flow/tf_top/views.tcl,views_typ,$(HANDOFF_DIR)/tf_top/tf_top_typ.lib,CORNER=typ SDC_FILE=$(TOP_SDC))
	$(call run_handoff,tf_top,flow/tf_top/views.tcl,views_fast,$(HANDOFF_DIR)/tf_top/tf_top_fast.lib,CORNER=fast SDC_FILE=$(TOP_SDC))
	@python3 flow/common/abstract_edge.py $(HANDOFF_DIR)/tf_top/tf_top_abstract.lef $(HANDOFF_DIR)/tf_top/tf_top.lef \
	  --pin-layers $(ENGINE_PIN_LAYER) Metal3 --spacing $(ENGINE_PIN_SPACING) --keep-layers TopMetal2
	@rm $(HANDOFF_DIR)/tf_top/tf_top_abstract.lef
	@cp $(TOP_DIR)/final.gds $(HANDOFF_DIR)/tf_top/tf_top.gds
	@cp $(TOP_DIR)/final.v $(HANDOFF_DIR)/tf_top/tf_top.v
	@ls $(HANDOFF_DIR)/tf_top > $@

# ----------------------------------------------------------------------------
# Layout pictures
# ----------------------------------------------------------------------------
# Signal metals of each level's GDS, for the run records and the README.

.PHONY: pictures

pictures: $(ENGINE_DIR)/final.gds.png $(TOP_DIR)/final.gds.png

$(LAYOUT_DIR)/%/final.gds.png: $(LAYOUT_DIR)/%/final.gds flow/common/picture.py
	@taskset -c $(PNR_CPUS) $(KLAYOUT) -zz -r flow/common/picture.py -rd gds_file=$< -rd png_file=$@ \
	  -rd width=700 -rd height=850 > $(@D)/picture.log 2>&1 && [ -s $@ ] || { rm -f $@; tail -n 5 $(@D)/picture.log; exit 1; }
