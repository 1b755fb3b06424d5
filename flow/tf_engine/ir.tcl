# ============================================================================
# ir.tcl
# Static supply drop of tf_engine at full load
# ============================================================================

source flow/common/load.tcl
source flow/common/power.tcl
source flow/tf_engine/settings.tcl

load_stage $ir_stage
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Load
# ----------------------------------------------------------------------------

scale_activity_to_power $engine_power_mw
report_power > [stage_path ir power.rpt]

# ----------------------------------------------------------------------------
# Drop on each net
# ----------------------------------------------------------------------------

set_pdnsim_net_voltage -net VDD -voltage $supply_voltage
set_pdnsim_net_voltage -net VSS -voltage 0.0
report_supply_drop [file rootname [stage_path ir rpt]] {VDD VSS} $supply_pin_layer $ir_source_step
