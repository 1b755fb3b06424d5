# ============================================================================
# views.tcl
# Timing view of the routed tf_top at one corner
# ============================================================================

source flow/common/load.tcl
source flow/tf_top/settings.tcl

set corner $::env(CORNER)
read_db [stage_path final odb]
read_corner_libraries $corner

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# As for the engine: no port drivers, and scan_en free for the scan arcs.
set ::timing_views     1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Parasitics and view
# ----------------------------------------------------------------------------

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_timing_model -library_name tf_top_$corner -cell_name tf_top $::env(HANDOFF_DIR)/tf_top_$corner.lib
