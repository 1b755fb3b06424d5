# ============================================================================
# route.tcl
# Global and detailed routing of tf_engine
# ============================================================================

source flow/common/load.tcl
source flow/common/reports.tcl
source flow/common/closure.tcl
source $::env(PNR_HOOKS)
source flow/common/scenes.tcl
source flow/tf_engine/settings.tcl

# The port budgets follow the built tree only if the constraints know of it
# when they are read.
set started [clock seconds]
set ::clock_tree_built 1
load_stage cts

# Routing layers ask for 15% over their minimum area while this stage routes
set min_area_layers {Metal2 Metal3 Metal4 Metal5}
set min_area_margin 0.15
raise_min_areas $min_area_layers $min_area_margin
add_scenes
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

set_layer_adjustments $max_routing_layer
tee -file [stage_path route route.rpt] \
  [list global_route -congestion_report_file [stage_path route congestion.rpt] -allow_congestion -verbose]
estimate_parasitics -global_routing
puts [format "route: global route setup %.3f ns (TNS %.3f), hold %.3f ns" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# A margin of 30% under the ratio limits leaves room for the detours that
# detailed routing adds to a long net.
set antenna_diode    sg13g2_antennanp
set antenna_margin   30

repair_antennas $antenna_diode -ratio_margin $antenna_margin
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# The route closes in well under a minute, so one still going after 40
# minutes has stalled. The limit stops it with its markers left for reading.
set route_time_limit 2400

detailed_route -droute_time_limit $route_time_limit -verbose 1

# ----------------------------------------------------------------------------
# Timing repair on extracted wires
# ----------------------------------------------------------------------------

# Routing takes back part of the hold margin that the tree stage left, so
# hold is repaired again to the same 0.1 ns. Setup keeps 0.05 ns in hand,
# since sign-off's slow extraction reads about 0.02 ns off the flow's and
# the denser TopMetal1 grid took the first trial route to +0.007 ns. The
# last detailed route puts back the metal patches that extraction drops.
set hold_margin  0.10
set setup_margin 0.05
set rc_rules     $platform/rcx_patterns.rules

repair_extracted_timing $setup_margin $hold_margin $rc_rules
report_scenes "route: after repair"

# ----------------------------------------------------------------------------
# Slew and capacitance with margin
# ----------------------------------------------------------------------------

# Sign-off extracts the slow corner with 1.12 times the nominal capacitance,
# which took two SRAM mask pins of the engine 4 ps over their slew limit
# where the flow's nominal extraction saw none. Slew and capacitance are
# repaired to 10% inside their limits on the extracted wires.
set limit_margin 10

extract_parasitics -for_timing -ext_model_file $rc_rules
global_route -start_incremental
repair_design -slew_margin $limit_margin -cap_margin $limit_margin
detailed_placement
global_route -end_incremental

detailed_route -droute_time_limit $route_time_limit -verbose 1
set drc_count      [router_violations [stage_path route drc.rpt]]
set antenna_count  [check_antennas -report_file [stage_path route antenna.rpt]]
set wiring_faults  [wiring_fault_count]

# ----------------------------------------------------------------------------
# Database and reports
# ----------------------------------------------------------------------------

# Extraction drops the router's patches, so the database is written first.
restore_min_areas
save_stage route
extract_parasitics -for_timing -ext_model_file $rc_rules
report_stage route
report_closure route clk_main $started \
  [dict create router_drc $drc_count antennas $antenna_count wiring_faults $wiring_faults]
