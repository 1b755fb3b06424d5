# ============================================================================
# min_area.mk
# Minimum-area margin of the routed metal in the engine and top layouts
# ============================================================================

MIN_AREA_DIR        ?= build/min_area
MIN_AREA_PYTHON     ?= python3
MIN_AREA_MARGIN     ?= 0.10
MIN_AREA_LAYOUT_DIR ?= $(or $(LAYOUT_DIR),build/layout)
MIN_AREA_LEF        := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
MIN_AREA_MAP        := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
MIN_AREA_ARGS        = --lef $(MIN_AREA_LEF) --map $(MIN_AREA_MAP) --margin $(MIN_AREA_MARGIN)

.PHONY: min-area min-area-engine min-area-top min-area-refusal

min-area: min-area-engine min-area-top min-area-refusal

# The SRAMs' own layout is the kit's, and the top's engines are checked in
# the engine's layout; pieces wholly inside them are reported, not judged.
min-area-engine:
	@mkdir -p $(MIN_AREA_DIR)
	$(MIN_AREA_PYTHON) scripts/min_area.py check $(MIN_AREA_LAYOUT_DIR)/tf_engine/final.gds tf_engine \
	  $(MIN_AREA_ARGS) --macro 'RM_IHPSG13_*' > $(MIN_AREA_DIR)/tf_engine.txt 2>&1; \
	  status=$$?; cat $(MIN_AREA_DIR)/tf_engine.txt; exit $$status

min-area-top:
	@mkdir -p $(MIN_AREA_DIR)
	$(MIN_AREA_PYTHON) scripts/min_area.py check $(MIN_AREA_LAYOUT_DIR)/tf_top/final.gds tf_top \
	  $(MIN_AREA_ARGS) --macro 'RM_IHPSG13_*' --macro tf_engine --block tf_engine > $(MIN_AREA_DIR)/tf_top.txt 2>&1; \
	  status=$$?; cat $(MIN_AREA_DIR)/tf_top.txt; exit $$status

# A Metal2 piece 5% over the rule's area must fail at a 10% margin.
min-area-refusal:
	@mkdir -p $(MIN_AREA_DIR)
	@$(MIN_AREA_PYTHON) scripts/min_area.py case $(MIN_AREA_DIR)/case.gds --lef $(MIN_AREA_LEF) --map $(MIN_AREA_MAP) > /dev/null
	@output=$$($(MIN_AREA_PYTHON) scripts/min_area.py check $(MIN_AREA_DIR)/case.gds min_area_case $(MIN_AREA_ARGS) 2>&1); \
	  status=$$?; \
	  if [ $$status -eq 1 ] && printf '%s\n' "$$output" | grep -q '^FAIL Metal2: 2 own pieces, smallest 0.1512 um2, 1 under'; then \
	    echo "refused as expected: a Metal2 piece 5% over the rule's minimum area"; \
	  else \
	    printf '%s\n' "$$output"; echo "NOT refused: min-area case, exit $$status"; exit 1; \
	  fi
