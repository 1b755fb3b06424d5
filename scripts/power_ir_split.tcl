# ============================================================================
# power_ir_split.tcl
# Static supply drop of one level at measured full load
# ============================================================================

source flow/common/load.tcl
source flow/common/power.tcl
source flow/$::env(IR_LEVEL)/settings.tcl

set out_base $::env(IR_OUT)
set feed_dir $::env(IR_FEED_DIR)
set nets     {VDD VSS}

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

if {![info exists supply_voltage]} {
  set supply_voltage $::env(IR_SUPPLY_VOLTAGE)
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

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Load of the level's own cells
# ----------------------------------------------------------------------------

# The full-load activity of the power run spreads the load over the cells
# as the workload does. Without it the data activity is searched for, which
# loads the macros far more than the workload does.
if {[info exists ::env(IR_ACTIVITY)] && $::env(IR_ACTIVITY) ne ""} {
  set activity_source rtl
  source $::env(IR_ACTIVITY)
  # A dump of the routed netlist is read as the power run read it, and
  # must cover as many pins.
  if {$activity_source eq "gate"} {
    set min_share [expr {[info exists ::env(IR_MIN_ANNOTATED)] ? $::env(IR_MIN_ANNOTATED) : 0.95}]
    if {![file exists $activity_vcd] || [file size $activity_vcd] == 0} {
      error "power: no dump $activity_vcd, or an empty one"
    }
    read_vcd -scope $activity_vcd_scope -begin_time $activity_begin_time -end_time $activity_end_time \
      -nets $activity_vcd
    tee -quiet -variable annotation report_activity_annotation
    set pins_total 0
    set pins_annotated 0
    foreach line [split $annotation \n] {
      if {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> source count]} {
        incr pins_total $count
        if {$source eq "vcd"} {
          incr pins_annotated $count
        }
      }
    }
    if {$pins_total == 0 || $pins_annotated < $min_share * $pins_total} {
      error [format "power: the dump %s gives %d of %d pins under %s, below %.0f %%" \
        $activity_vcd $pins_annotated $pins_total $activity_vcd_scope [expr {100.0 * $min_share}]]
    }
    puts [format "power: the dump gives %d of %d pins under %s" $pins_annotated $pins_total $activity_vcd_scope]
  }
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

# ----------------------------------------------------------------------------
# Load of the engines in the top
# ----------------------------------------------------------------------------

# The top sees an engine only through its abstract, so each engine instance
# draws the power of its own engine run at its supply pins.
proc block_instances {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

set engines {}
set engines_mw 0.0
if {[info exists engine_master]} {
  set engines [block_instances $engine_master]
  if {[llength $engines] == 0} {
    error "power: no $engine_master instance in $level"
  }
  foreach inst $engines {
    set name [$inst getName]
    if {![dict exists $loads ${name}_mw]} {
      error "power: no measured load of $name in $::env(IR_POWER_FILE)"
    }
    set engine_mw [dict get $loads ${name}_mw]
    set_pdnsim_inst_power -inst $name -power [expr {$engine_mw / 1000.0}]
    set engines_mw [expr {$engines_mw + $engine_mw}]
    puts [format "power: %s draws %.1f mW at its supply pins" $name $engine_mw]
  }
}

# ----------------------------------------------------------------------------
# Resistances of the grid
# ----------------------------------------------------------------------------

# The database keeps the values that set_layer_rc gave for signal wires,
# about ten times the kit's sheet resistance on Metal1 and a tenth of its
# via resistance. The grid therefore takes the kit's own values from its
# technology LEF, as the sign-off does.
proc kit_resistances {lef_file} {
  set channel [open $lef_file]
  set layer ""
  set values [dict create]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer ""
    } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)\s*;} $line -> value]} {
      dict set values $layer $value
    }
  }
  close $channel
  return $values
}

set kit_tech_lef $kit_ref/sg13g2_stdcell/lef/sg13g2_tech.lef
set tech [[ord::get_db] getTech]
dict for {name value} [kit_resistances $kit_tech_lef] {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    continue
  }
  puts [format "power: %s resistance %.4g in the database, %.4g in the kit" $name [$layer getResistance] $value]
  $layer setResistance $value
}
foreach name {Metal1 Via1 TopMetal1 TopMetal2} {
  if {[[$tech findLayer $name] getResistance] <= 0.0} {
    error "power: no resistance of $name in $kit_tech_lef"
  }
}

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

proc net_voltage {net_name} {
  set net [[ord::get_db_block] findNet $net_name]
  return [expr {[$net getSigType] eq "GROUND" ? 0.0 : $::supply_voltage}]
}

# Every pin shape of the net is a tap of the package. Squares as wide as the
# shape tile it along its length, so that no source lies off the metal.
proc write_tap_sources {file_name net_name} {
  set voltage [net_voltage $net_name]
  set count 0
  set channel [open $file_name w]
  foreach pin [[[ord::get_db_block] findBTerm $net_name] getBPins] {
    foreach box [$pin getBoxes] {
      set x1 [expr {[$box xMin] / double($::dbu)}]
      set y1 [expr {[$box yMin] / double($::dbu)}]
      set x2 [expr {[$box xMax] / double($::dbu)}]
      set y2 [expr {[$box yMax] / double($::dbu)}]
      set size [expr {min($x2 - $x1, $y2 - $y1)}]
      set along [expr {max($x2 - $x1, $y2 - $y1)}]
      set squares [expr {int(ceil($along / $size - 1e-6))}]
      set step [expr {$squares > 1 ? ($along - $size) / ($squares - 1) : 0.0}]
      for {set index 0} {$index < $squares} {incr index} {
        if {$x2 - $x1 >= $y2 - $y1} {
          set x [expr {$x1 + $size / 2 + $index * $step}]
          set y [expr {($y1 + $y2) / 2}]
        } else {
          set x [expr {($x1 + $x2) / 2}]
          set y [expr {$y1 + $size / 2 + $index * $step}]
        }
        puts $channel [format "%.3f, %.3f, %.3f, %.3f" $x $y $size $voltage]
        incr count
      }
    }
  }
  close $channel
  if {$count == 0} {
    error "power: no pin shapes on $net_name"
  }
  return $count
}

# The top reaches an engine's supply pins only through the vias of its own
# straps onto them. Each such via becomes a source of the engine's analysis,
# in the engine's own coordinates.
proc write_engine_feeds {dir net_name engines} {
  set voltage [net_voltage $net_name]
  set net [[ord::get_db_block] findNet $net_name]
  set points [dict create]
  set pin_layers [dict create]
  foreach inst $engines {
    dict set points [$inst getName] {}
    foreach mpin [[[$inst getMaster] findMTerm $net_name] getMPins] {
      foreach shape [$mpin getGeometry] {
        dict set pin_layers [[$shape getTechLayer] getName] 1
      }
    }
  }

  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      if {![dict exists $pin_layers [[$via getBottomLayer] getName]]} {
        continue
      }
      lassign [$box getViaXY] x y
      set size [expr {min([$box getDX], [$box getDY]) / double($::dbu)}]
      foreach inst $engines {
        set outline [$inst getBBox]
        if {$x < [$outline xMin] || $x > [$outline xMax] || $y < [$outline yMin] || $y > [$outline yMax]} {
          continue
        }
        switch [$inst getOrient] {
          R0   { set local [list [expr {$x - [$outline xMin]}] [expr {$y - [$outline yMin]}]] }
          MX   { set local [list [expr {$x - [$outline xMin]}] [expr {[$outline yMax] - $y}]] }
          MY   { set local [list [expr {[$outline xMax] - $x}] [expr {$y - [$outline yMin]}]] }
          R180 { set local [list [expr {[$outline xMax] - $x}] [expr {[$outline yMax] - $y}]] }
          default { error "power: [$inst getName] is placed [$inst getOrient], which the feeds do not map" }
        }
        dict lappend points [$inst getName] [list {*}$local $size]
      }
    }
  }

  dict for {name feeds} $points {
    if {[llength $feeds] == 0} {
      error "power: no via of $net_name lands on the pins of $name"
    }
    set channel [open $dir/tf_engine.feed.$name.$net_name.vsrc w]
    foreach feed $feeds {
      lassign $feed x y size
      puts $channel [format "%.3f, %.3f, %.3f, %.3f" [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}] $size $voltage]
    }
    close $channel
    puts [format "power: %d feeds of %s into %s" [llength $feeds] $net_name $name]
  }
}

# ----------------------------------------------------------------------------
# Drop on each net
# ----------------------------------------------------------------------------

# The top is fed at its taps, and writes where it feeds each engine. The
# engine is analysed under the feed of every instance, since the straps of
# the top cross the two rows of engines at different heights.
set feeds [dict create]
foreach net_name $nets {
  set_pdnsim_net_voltage -net $net_name -voltage [net_voltage $net_name]
  if {[llength $engines] > 0} {
    write_engine_feeds $feed_dir $net_name $engines
  }
  if {$level eq "tf_engine"} {
    set files [lsort [glob -nocomplain $feed_dir/tf_engine.feed.*.$net_name.vsrc]]
    if {[llength $files] == 0} {
      error "power: no feeds of $net_name from the top in $feed_dir; analyse tf_top first"
    }
    foreach file_name $files {
      regexp {tf_engine\.feed\.(.+)\.[^.]+\.vsrc$} [file tail $file_name] -> name
      set channel [open $file_name]
      set count [llength [split [string trim [read $channel]] \n]]
      close $channel
      dict set feeds $net_name "feed of $name" [list $file_name $count]
    }
  } else {
    set file_name $out_base.$net_name.vsrc
    dict set feeds $net_name "taps" [list $file_name [write_tap_sources $file_name $net_name]]
  }
}

set lines {}
set worst_pct 0.0
foreach net_name $nets {
  set ground  [expr {[net_voltage $net_name] == 0.0}]
  set nominal [net_voltage $net_name]
  set net_worst {}
  dict for {feed source} [dict get $feeds $net_name] {
    lassign $source file_name count
    set tag [string map {"feed of " "" " " _} $feed]
    set voltage_file $out_base.$net_name.$tag.voltage.csv
    tee -file $out_base.$net_name.$tag.log [list analyze_power_grid -net $net_name -vsrc $file_name \
      -voltage_file $voltage_file -error_file $out_base.$net_name.$tag.errors]
    lassign [worst_pin $voltage_file $ground] instance pin layer x y voltage
    set drop [expr {abs($voltage - $nominal)}]
    puts [format "power: %s under the %s drops %.2f mV" $net_name $feed [expr {1000 * $drop}]]
    if {$net_worst eq "" || $drop > [lindex $net_worst 0]} {
      set net_worst [list $drop $count $feed $instance $pin $layer $x $y]
    }
  }
  lassign $net_worst drop count feed instance pin layer x y
  set percent   [expr {100.0 * $drop / $supply_voltage}]
  set worst_pct [expr {max($worst_pct, $percent)}]
  lappend lines [format "%-4s sources %5d  worst %6.2f mV  %5.3f %%  at %s/%s on %s (%s, %s), %s" \
    $net_name $count [expr {1000 * $drop}] $percent $instance $pin $layer $x $y $feed]
}

# The summary goes last, since its presence marks the level as done.
if {[llength $engines] > 0} {
  lappend lines [format "engines %.1f mW, own cells %.1f mW" $engines_mw [total_power_mw]]
}
lappend lines [format "power %.1f mW, limit %.2f %%" [expr {[total_power_mw] + $engines_mw}] $ir_limit_pct]
set summary [open $out_base.summary w]
puts $summary [join $lines \n]
close $summary
if {$worst_pct > $ir_limit_pct} {
  error [format "power: worst drop %.3f %% is above %.2f %%" $worst_pct $ir_limit_pct]
}
