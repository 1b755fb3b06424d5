# ============================================================================
# place.tcl
# Scan stitching, placement and timing repair of tf_top
# ============================================================================

source flow/common/load.tcl
source flow/common/scan.tcl
source flow/common/reports.tcl
source flow/common/floorplan.tcl
source flow/tf_top/settings.tcl
source flow/tf_top/pins.tcl
source flow/tf_top/links.tcl

load_stage floorplan
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# ----------------------------------------------------------------------------
# First placement and pins
# ----------------------------------------------------------------------------

global_placement -skip_io -density $place_density
place_top_pins

# ----------------------------------------------------------------------------
# Engine links
# ----------------------------------------------------------------------------

# The link registers move to their regions before the chains are stitched,
# so that the scan order follows where they will stay.
set block  [ord::get_db_block]
set core   [$block getCoreArea]
set halo_x [expr {round($macro_halo_x * [$block getDbUnitsPerMicron])}]
set halo_y [expr {round($macro_halo_y * [$block getDbUnitsPerMicron])}]
set engine_x1 [$core xMax]
set engine_y1 [$core yMax]
set engine_y2 [$core yMin]
foreach engine [instances_of $engine_master] {
  set box [$engine getBBox]
  set engine_x1 [expr {min($engine_x1, [$box xMin])}]
  set engine_y1 [expr {min($engine_y1, [$box yMin])}]
  set engine_y2 [expr {max($engine_y2, [$box yMax])}]
}
set strips [list \
  [list [$core xMin] $engine_y1 [expr {$engine_x1 - $halo_x}] $engine_y2] \
  [list [$core xMin] [$core yMin] [$core xMax] [expr {$engine_y1 - $halo_y}]]]
set least [expr {$link_box_side * [$block getDbUnitsPerMicron]}]

# E0 takes the lane nearer the engines
spread_links 0 $strips 0 2 $link_density $least
spread_links 3 $strips 1 2 $link_density $least

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

stitch_scan_chains $scan_in_ports $scan_out_ports $scan_band_height

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -routability_driven -skip_initial_place -density $place_density

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_tie_fanout -separation $tie_separation sg13g2_tielo/L_LO
repair_tie_fanout -separation $tie_separation sg13g2_tiehi/L_HI
buffer_ports -inputs -outputs
repair_design
repair_timing -setup
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Database and reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_stage place
save_stage place
