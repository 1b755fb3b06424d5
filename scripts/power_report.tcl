# ============================================================================
# power_report.tcl
# Workload power of one routed level
# ============================================================================

source flow/common/load.tcl
source flow/$::env(POWER_LEVEL)/settings.tcl

set out_dir   $::env(POWER_DIR)
set runs      $::env(POWER_RUNS)
set instances $::env(POWER_INSTANCES)

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------

# A level read before its clock tree keeps ideal clocks.
set ::clock_tree_built $::env(POWER_CLOCK_TREE)

read_db $::env(POWER_DB)
read_slow_libraries
read_constraints
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

if {$::env(POWER_PARASITICS) eq "extract"} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out_dir/$level.spef
  read_spef $out_dir/$level.spef
} else {
  estimate_parasitics -global_routing
}

# ----------------------------------------------------------------------------
# Power of each run and instance
# ----------------------------------------------------------------------------

# The branch gate of an engine sits in the top, so the engine sees only the
# edges that pass it. The clock is slowed to the mean spacing of those edges,
# which scales the tree's and the registers' clock power by the share of
# cycles with the gate open. Data activity is set as density and does not
# move with the period.
set gated_clock [expr {[info exists ::env(POWER_GATED_CLOCK)] ? $::env(POWER_GATED_CLOCK) : ""}]
if {$gated_clock ne ""} {
  set full_period [get_property [get_clocks $gated_clock] period]
}

foreach run $runs {
  foreach instance $instances {
    set base $out_dir/$run.$instance
    source $base.tcl

    if {$gated_clock ne ""} {
      if {$activity_clock_edges > 0} {
        set period [expr {$activity_window_ns / $activity_clock_edges}]
      } else {
        set period 1.0e9
      }
      set period [expr {max($period, $full_period)}]
      create_clock -name $gated_clock -period $period [get_ports $gated_clock]
      if {$::clock_tree_built} {
        set_propagated_clock [get_clocks $gated_clock]
      }
    } else {
      set period 0.0
    }

    report_power -format json -digits 4 > $base.json
    report_power -digits 4 > $base.rpt
    set summary [open $base.clock w]
    puts $summary [format "clock_period_ns %.4f" $period]
    puts $summary [format "clock_edges %d" $activity_clock_edges]
    puts $summary [format "window_ns %.3f" $activity_window_ns]
    puts $summary [format "registers %d" $activity_registers]
    puts $summary [format "registers_matched %d" $activity_registers_matched]
    close $summary
    puts "power: $run $instance done"
  }
}

# The marker goes last, since its presence marks the level as done.
set marker [open $out_dir/$level.done w]
puts $marker "$runs / $instances"
close $marker
