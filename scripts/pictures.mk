# ============================================================================
# pictures.mk
# Supply drop maps of both levels
# ============================================================================

PICTURES_DIR      ?= build/pictures
DROP_SIGNOFF_DIR  ?= build/signoff
DROP_LEVELS       ?= tf_engine tf_top
DROP_NETS         ?= VDD VSS
DROP_CPUS         ?= 12-13
PICTURE_CASES     := tests/cases/pictures

# Voltage at the sources of each net
DROP_SUPPLY_VDD   ?= 1.2
DROP_SUPPLY_VSS   ?= 0

DROP_FILES := $(foreach level,$(DROP_LEVELS),$(foreach net,$(DROP_NETS),$(DROP_SIGNOFF_DIR)/$(level)/ir/$(net).voltage.csv))

.PHONY: drop-maps drop-map-refusals spare-maps

# ----------------------------------------------------------------------------
# Drop maps
# ----------------------------------------------------------------------------
# Every voltage file is looked for before any map is drawn, so that a run
# with one level missing names all that is missing and writes nothing.

drop-maps:
	@missing=0; for file in $(DROP_FILES); do \
	  [ -s $$file ] || { echo "FAIL drop map: no voltage file $$file"; missing=1; }; \
	done; [ $$missing -eq 0 ] || { echo "FAIL drop map: run the sign-off of each level first"; exit 1; }
	@mkdir -p $(PICTURES_DIR)
	@$(foreach level,$(DROP_LEVELS),$(foreach net,$(DROP_NETS), \
	  taskset -c $(DROP_CPUS) python3 scripts/drop_map.py $(DROP_SIGNOFF_DIR)/$(level)/ir/$(net).voltage.csv \
	    --supply $(DROP_SUPPLY_$(net)) --def $(DROP_SIGNOFF_DIR)/$(level)/layout/final.def \
	    --title "$(level) $(net)" --out $(PICTURES_DIR)/$(level).$(net).drop.png || exit 1;))

# ----------------------------------------------------------------------------
# Refusal of bad inputs
# ----------------------------------------------------------------------------
# The sign-off folder of the case has no VSS voltage file for the engine.

drop-map-refusals:
	@rm -rf $(PICTURES_DIR)/bad
	$(call expect_refusal,voltage file missing,$(MAKE) --no-print-directory -f scripts/pictures.mk drop-maps DROP_SIGNOFF_DIR=$(PICTURE_CASES)/signoff PICTURES_DIR=$(PICTURES_DIR)/bad,^FAIL drop map: no voltage file $(PICTURE_CASES)/signoff/tf_engine/ir/VSS.voltage.csv)
	$(call expect_refusal,voltage column missing,python3 scripts/drop_map.py $(PICTURE_CASES)/no_voltage.csv --supply $(DROP_SUPPLY_VDD) --out $(PICTURES_DIR)/bad/no_voltage.png,^FAIL drop map: .* no voltage column)
	@[ ! -e $(PICTURES_DIR)/bad ] || { echo "NOT refused: a refused case wrote into $(PICTURES_DIR)/bad"; exit 1; }

# ----------------------------------------------------------------------------
# Spare cell maps
# ----------------------------------------------------------------------------
# The tables and maps in doc/spare come from here, on the routed layouts.

SPARE_LAYOUT_DIR  ?= $(or $(LAYOUT_DIR),build/layout)
SPARE_SRAM_LEFS   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
                     $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef

spare-maps:
	@mkdir -p $(PICTURES_DIR)
	@python3 scripts/spare_map.py tf_engine $(SPARE_LAYOUT_DIR)/tf_engine/final.def $(SPARE_SRAM_LEFS:%=--lef %) \
	  --table $(PICTURES_DIR)/tf_engine.spare.csv --picture $(PICTURES_DIR)/tf_engine.spare.png
	@python3 scripts/spare_map.py tf_top $(SPARE_LAYOUT_DIR)/tf_top/final.def $(SPARE_SRAM_LEFS:%=--lef %) \
	  --lef $(SPARE_LAYOUT_DIR)/tf_engine/tf_engine.lef \
	  --table $(PICTURES_DIR)/tf_top.spare.csv --picture $(PICTURES_DIR)/tf_top.spare.png
