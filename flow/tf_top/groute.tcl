# ============================================================================
# groute.tcl
# Global route and congestion of tf_top
# ============================================================================

source flow/common/load.tcl
source flow/common/reports.tcl
source flow/common/floorplan.tcl
source flow/tf_top/settings.tcl
source flow/tf_top/channel.tcl

load_stage place

set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_layer_adjustments $max_routing_layer
close_engine_channel

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

tee -file [stage_path groute route.rpt] \
  [list global_route -congestion_report_file [stage_path groute congestion.rpt] -allow_congestion -verbose]

estimate_parasitics -global_routing
report_stage groute
save_stage groute
