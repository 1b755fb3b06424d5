# ============================================================================
# abstract.tcl
# Abstract view of tf_engine for the top level
# ============================================================================

source flow/common/load.tcl
source flow/tf_engine/settings.tcl

read_db [stage_path final odb]
write_abstract_lef -bloat_occupied_layers $::env(LAYOUT_DIR)/tf_engine/tf_engine_abstract.lef
