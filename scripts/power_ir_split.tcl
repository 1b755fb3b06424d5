# ============================================================================
# power_ir_split.tcl
# Static supply drop of one level at measured full load
# ============================================================================

source flow/common/load.tcl
source flow/common/power.tcl
source flow/$::env(IR_LEVEL)/settings.tcl

set out_base $::env(IR_OUT)

# ----------------------------------------------------------------------------
# Measured load
# ----------------------------------------------------------------------------

set load_file [open $::env(IR_POWER_FILE)]
set loads [dict create]
foreach line [split [read $load_file] \n] {
  if {[llength $line] == 2} {
    dict set loads {*}$line
  }
}
close $load_file
set load_mw [dict get $loads ${level}_mw]

# The level's share of the drop limit, not the one in its settings
set ir_limit_pct $::env(IR_LIMIT_PCT)

foreach setting {supply_voltage supply_pin_layer ir_source_step} {
  if {![info exists $setting]} {
    error "power: $level has no $setting in its settings"
  }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_db $::env(IR_DB)
read_slow_libraries
read_constraints
set_propagated_clock [all_clocks]

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_base.spef
read_spef $out_base.spef

# ----------------------------------------------------------------------------
# Drop on each net
# ----------------------------------------------------------------------------

# The full-load activity of the power run spreads the load over the cells
# as the workload does. Without it the data activity is searched for, which
# loads the macros far more than the workload does.
if {[info exists ::env(IR_ACTIVITY)] && $::env(IR_ACTIVITY) ne ""} {
  source $::env(IR_ACTIVITY)
  set gated_clock [expr {[info exists ::env(IR_GATED_CLOCK)] ? $::env(IR_GATED_CLOCK) : ""}]
  if {$gated_clock ne "" && $activity_clock_edges > 0} {
    set full_period [get_property [get_clocks $gated_clock] period]
    set period [expr {max($activity_window_ns / $activity_clock_edges, $full_period)}]
    create_clock -name $gated_clock -period $period [get_ports $gated_clock]
    set_propagated_clock [get_clocks $gated_clock]
  }
  set found_mw [total_power_mw]
  puts [format "power: workload activity gives %.1f mW, measured %.1f mW" $found_mw $load_mw]
  if {abs($found_mw - $load_mw) > 0.01 * $load_mw} {
    error [format "power: %.1f mW from the activity, not the measured %.1f mW" $found_mw $load_mw]
  }
} else {
  scale_activity_to_power $load_mw
}
report_power -digits 4 > $out_base.power.rpt

set_pdnsim_net_voltage -net VDD -voltage $supply_voltage
set_pdnsim_net_voltage -net VSS -voltage 0.0
report_supply_drop $out_base {VDD VSS} $supply_pin_layer $ir_source_step
