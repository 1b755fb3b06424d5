# ============================================================================
# finish.tcl
# Fill, final checks, DEF and netlist of tf_top
# ============================================================================

source flow/common/load.tcl
source flow/common/reports.tcl
source flow/common/closure.tcl
source $::env(PNR_HOOKS)
source flow/tf_top/settings.tcl
source flow/common/scenes.tcl
source flow/tf_top/port_hold.tcl

set started [clock seconds]
set ::clock_tree_built 1
load_stage route
add_scenes
tighten_port_hold

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Decap cells break the kit's rule M1.b, so the rows get plain fill only.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

filler_placement $fill_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

set drc_count      [router_violations [stage_path final drc.rpt]]
set antenna_count  [check_antennas -report_file [stage_path final antenna.rpt]]
set wiring_faults  [wiring_fault_count]

# ----------------------------------------------------------------------------
# Database and reports
# ----------------------------------------------------------------------------

save_stage final
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage final
report_closure final clk_main $started \
  [dict create router_drc $drc_count antennas $antenna_count wiring_faults $wiring_faults]
