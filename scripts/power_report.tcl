# ============================================================================
# power_report.tcl
# Workload power of one routed level
# ============================================================================

source flow/common/load.tcl
source flow/$::env(POWER_LEVEL)/settings.tcl

set activity_dir $::env(POWER_DIR)
set out_dir      [expr {[info exists ::env(POWER_OUT)] ? $::env(POWER_OUT) : $activity_dir}]
set corner       [expr {[info exists ::env(POWER_CORNER)] ? $::env(POWER_CORNER) : "slow"}]
set runs         $::env(POWER_RUNS)
set instances    $::env(POWER_INSTANCES)
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------

# A level read before its clock tree keeps ideal clocks.
set ::clock_tree_built $::env(POWER_CLOCK_TREE)

read_db $::env(POWER_DB)
read_corner_libraries $corner
read_constraints
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# A second corner reads the SPEF that the first one extracted. The
# extraction rules have one RC corner, so both library corners see the same
# wires.
set parasitics $::env(POWER_PARASITICS)
if {$parasitics eq "extract"} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $activity_dir/$level.spef
  read_spef $activity_dir/$level.spef
} elseif {[file extension $parasitics] eq ".spef"} {
  read_spef $parasitics
} else {
  estimate_parasitics -global_routing
}

# ----------------------------------------------------------------------------
# Instance classes
# ----------------------------------------------------------------------------

# A cell whose outputs all carry a clock is part of the clock tree, which
# takes in the clock gates, buffers and inverters. Cells of no power
# (fill, decap, tap) are left out of the instance tables.
set macro_masters [concat $::sram_masters [expr {[info exists ::engine_master] ? $::engine_master : {}}]]
set classified {}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[lsearch -exact $macro_masters $master] >= 0} {
    lappend classified $cell $master macro
    continue
  }
  set outputs [get_pins -quiet -of_objects $cell -filter "direction==output"]
  if {[llength $outputs] == 0} {
    continue
  }
  set clocked 1
  foreach pin $outputs {
    if {[llength [get_property $pin clocks]] == 0} {
      set clocked 0
      break
    }
  }
  if {$clocked} {
    set class clock
  } elseif {[get_property [get_lib_cells -of_objects $cell] is_sequential]} {
    set class sequential
  } else {
    set class combinational
  }
  lappend classified $cell $master $class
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

# A dump of the routed netlist names every net of the level, and each pin
# takes the activity of its net over the window. The pins that the last run
# set are cleared first, so that a pin the dump misses is counted as such.
# A run fails unless the dump covers the given share of the pins. Clock
# pins still take their activity from the clock, whose period is set below.
set min_annotated [expr {[info exists ::env(POWER_MIN_ANNOTATED)] ? $::env(POWER_MIN_ANNOTATED) : 0.95}]

proc read_gate_activity {min_share} {
  if {![file exists $::activity_vcd] || [file size $::activity_vcd] == 0} {
    error "power: no dump $::activity_vcd, or an empty one"
  }
  unset_power_activity -pins [get_pins -hierarchical *]
  unset_power_activity -input_ports [all_inputs]
  read_vcd -scope $::activity_vcd_scope -begin_time $::activity_begin_time -end_time $::activity_end_time \
    -nets $::activity_vcd
  tee -quiet -variable annotation report_activity_annotation
  set total 0
  set annotated 0
  foreach line [split $annotation \n] {
    if {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> source count]} {
      incr total $count
      if {$source eq "vcd"} {
        incr annotated $count
      }
    }
  }
  if {$total == 0 || $annotated < $min_share * $total} {
    error [format "power: the dump %s gives %d of %d pins under %s, below %.0f %%" \
      $::activity_vcd $annotated $total $::activity_vcd_scope [expr {100.0 * $min_share}]]
  }
  puts [format "power: the dump gives %d of %d pins (%.2f %%) under %s" \
    $annotated $total [expr {100.0 * $annotated / $total}] $::activity_vcd_scope]
  return [list $annotated $total]
}

foreach run $runs {
  foreach instance $instances {
    set base $activity_dir/$run.$instance
    set activity_source rtl
    source $base.tcl
    if {$activity_source eq "gate"} {
      lassign [read_gate_activity $min_annotated] pins_annotated pins_counted
    }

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

    set result $out_dir/$run.$instance
    report_power -format json -digits 4 > $result.json
    report_power -digits 4 > $result.rpt

    set table [open $result.instances.tsv w]
    puts $table "instance\tcell\tclass\tinternal_w\tswitching_w\tleakage_w"
    foreach {cell master class} $classified {
      lassign [sta::instance_power $cell [sta::cmd_scene]] internal switching leakage
      puts $table [join [list [get_full_name $cell] $master $class $internal $switching $leakage] \t]
    }
    close $table

    set summary [open $result.clock w]
    puts $summary [format "clock_period_ns %.4f" $period]
    puts $summary [format "clock_edges %d" $activity_clock_edges]
    puts $summary [format "window_ns %.3f" $activity_window_ns]
    puts $summary "activity $activity_source"
    if {$activity_source eq "gate"} {
      puts $summary [format "signals %d" $activity_signals]
      puts $summary [format "pins %d" $pins_counted]
      puts $summary [format "pins_annotated %d" $pins_annotated]
    } else {
      puts $summary [format "registers %d" $activity_registers]
      puts $summary [format "registers_matched %d" $activity_registers_matched]
    }
    close $summary
    puts "power: $run $instance $corner done"
  }
}

# The marker goes last, since its presence marks the level as done.
set marker [open $out_dir/$level.done w]
puts $marker "$corner / $runs / $instances"
close $marker
