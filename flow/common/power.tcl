# ============================================================================
# power.tcl
# Load setting and static drop reports of a level
# ============================================================================

# ----------------------------------------------------------------------------
# Load
# ----------------------------------------------------------------------------

proc total_power_mw {} {
  return [expr {1000.0 * [lindex [sta::design_power [sta::cmd_scene]] 3]}]
}

# Clock pins, macros and leakage draw most of the power whatever the data
# do, so the data activity is searched for rather than scaled.
proc scale_activity_to_power {target_mw} {
  set low  0.0
  set high 0.5
  for {set step 0} {$step < 20} {incr step} {
    set activity [expr {($low + $high) / 2}]
    set_power_activity -global -activity $activity
    if {[total_power_mw] > $target_mw} {
      set high $activity
    } else {
      set low $activity
    }
  }
  set_power_activity -global -activity $low
  puts [format "power: data activity %.4f gives %.1f mW, target %.1f mW" $low [total_power_mw] $target_mw]
  return $low
}

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# The parent feeds the level over its supply pins, so every pin shape on the
# given layer becomes a row of sources along its length.
proc write_pin_sources {file_name net_name layer_name step voltage} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set count 0
  set channel [open $file_name w]
  foreach pin [[$block findBTerm $net_name] getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] ne $layer_name} {
        continue
      }
      set x1 [expr {[$box xMin] / double($dbu)}]
      set y1 [expr {[$box yMin] / double($dbu)}]
      set x2 [expr {[$box xMax] / double($dbu)}]
      set y2 [expr {[$box yMax] / double($dbu)}]
      set size [expr {min($x2 - $x1, $y2 - $y1)}]
      if {$y2 - $y1 >= $x2 - $x1} {
        set x [expr {($x1 + $x2) / 2}]
        for {set y [expr {$y1 + $size / 2}]} {$y <= $y2} {set y [expr {$y + $step}]} {
          puts $channel [format "%.3f, %.3f, %.3f, %.3f" $x $y $size $voltage]
          incr count
        }
      } else {
        set y [expr {($y1 + $y2) / 2}]
        for {set x [expr {$x1 + $size / 2}]} {$x <= $x2} {set x [expr {$x + $step}]} {
          puts $channel [format "%.3f, %.3f, %.3f, %.3f" $x $y $size $voltage]
          incr count
        }
      }
    }
  }
  close $channel
  if {$count == 0} {
    error "power: no $layer_name pin shapes on $net_name"
  }
  return $count
}

# ----------------------------------------------------------------------------
# Drop
# ----------------------------------------------------------------------------

# Worst pin of a voltage file: lowest voltage on a power net, highest on
# ground.
proc worst_pin {voltage_file ground} {
  set channel [open $voltage_file]
  gets $channel
  set worst {}
  while {[gets $channel line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] < 6} {
      continue
    }
    lassign $fields instance pin layer x y voltage
    set voltage [string trim $voltage]
    set key [expr {$ground ? $voltage : -$voltage}]
    if {$worst eq "" || $key > [lindex $worst 0]} {
      set worst [list $key [string trim $instance] [string trim $pin] [string trim $layer] [string trim $x] [string trim $y] $voltage]
    }
  }
  close $channel
  return [lrange $worst 1 end]
}

# The summary goes last, since its presence marks the stage as done.
proc report_supply_drop {base nets layer_name step} {
  set lines {}
  set worst 0.0
  foreach net_name $nets {
    set ground   [expr {[[[ord::get_db_block] findNet $net_name] getSigType] eq "GROUND"}]
    set nominal  [expr {$ground ? 0.0 : $::supply_voltage}]
    set sources  [write_pin_sources $base.$net_name.vsrc $net_name $layer_name $step $nominal]
    tee -file $base.$net_name.log [list analyze_power_grid -net $net_name -vsrc $base.$net_name.vsrc \
      -voltage_file $base.$net_name.voltage.csv -error_file $base.$net_name.errors]
    lassign [worst_pin $base.$net_name.voltage.csv $ground] instance pin layer x y voltage
    set drop    [expr {abs($voltage - $nominal)}]
    set percent [expr {100.0 * $drop / $::supply_voltage}]
    set worst   [expr {max($worst, $percent)}]
    lappend lines [format "%-4s sources %5d  worst %6.2f mV  %5.3f %%  at %s/%s on %s (%s, %s)" \
      $net_name $sources [expr {1000 * $drop}] $percent $instance $pin $layer $x $y]
  }
  lappend lines [format "power %.1f mW, limit %.2f %%" [total_power_mw] $::ir_limit_pct]
  set summary [open $base.summary w]
  puts $summary [join $lines \n]
  close $summary
  if {$worst > $::ir_limit_pct} {
    error [format "power: worst drop %.3f %% is above %.2f %%" $worst $::ir_limit_pct]
  }
}
