# ============================================================================
# views.tcl
# Timing view of the routed tf_engine at one corner
# ============================================================================

source flow/common/load.tcl
source flow/tf_engine/settings.tcl

set corner $::env(CORNER)
read_db [stage_path final odb]
read_corner_libraries $corner

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The view is written without port drivers, which the writer would fold into
# every arc, and with scan_en free, so that the scan arcs that the top times
# in shift are in it too. test_mode stays low: with it free, the reset
# bypass behind rst_main_n gives that pin a 3.6 ns setup arc, which the top
# would hold against its functional reset.
set ::timing_views     1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Parasitics and view
# ----------------------------------------------------------------------------

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_timing_model -library_name tf_engine_$corner -cell_name tf_engine \
  $::env(LAYOUT_DIR)/tf_engine/tf_engine_$corner.lib
