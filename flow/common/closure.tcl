# ============================================================================
# closure.tcl
# Clock tree, hold and routing figures of late stages
# ============================================================================

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Earliest and latest rising arrival at the flops' clock pins, early and
# late derates included, their spread, and the earliest arrival at a macro.
# Macros are kept apart because the stores are clocked early on purpose.
proc clock_insertion {clock} {
  set flop_early  {}
  set flop_late   {}
  set macro_early {}
  foreach pin [all_registers -clock_pins -edge_triggered -clock $clock] {
    set early [get_property $pin arrival_min_rise]
    if {[get_property $pin name] eq "CLK"} {
      lappend flop_early $early
      lappend flop_late  [get_property $pin arrival_max_rise]
    } else {
      lappend macro_early $early
    }
  }
  if {[llength $flop_early] == 0} {
    error "closure: no flop on $clock"
  }
  set early [tcl::mathfunc::min {*}$flop_early]
  set late  [tcl::mathfunc::max {*}$flop_late]
  set macro [expr {[llength $macro_early] ? [tcl::mathfunc::min {*}$macro_early] : $early}]
  return [list [format %.3f $early] [format %.3f $late] [format %.3f [expr {$late - $early}]] [format %.3f $macro]]
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# The router's checker returns no count, so its markers are counted.
proc router_violations {report} {
  drt::check_drc -output_file $report
  set category [[ord::get_db_block] findMarkerCategory DRC]
  if {$category eq "NULL"} {
    error "closure: the router's check left no markers to count"
  }
  return [$category getMarkerCount]
}

# ----------------------------------------------------------------------------
# Stage figures
# ----------------------------------------------------------------------------

# Appends hold, clock and routing figures to the summary of report_stage.
# Routing counts are given only by the stages that route.
proc report_closure {stage clock started {routing {}}} {
  set base $::env(LAYOUT_DIR)/$::level/$stage

  report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 3 > $base.hold.rpt
  report_checks -path_delay min -slack_max 0 -group_path_count 200 -endpoint_path_count 1 \
    -format end >> $base.hold.rpt
  report_clock_latency -digits 3 > $base.clock.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $base.electrical.rpt

  lassign [clock_insertion $clock] early late spread macro
  set summary [open $base.summary a]
  puts $summary [format "%-18s %.3f" hold_wns_ns [sta::worst_slack -min]]
  puts $summary [format "%-18s %.3f" hold_tns_ns [sta::total_negative_slack -min]]
  puts $summary [format "%-18s %d" hold_failing [sta::endpoint_violation_count min]]
  puts $summary [format "%-18s %s" clock_early_ns $early]
  puts $summary [format "%-18s %s" clock_late_ns $late]
  puts $summary [format "%-18s %s" clock_skew_ns $spread]
  puts $summary [format "%-18s %s" macro_clock_ns $macro]
  dict for {key value} $routing {
    puts $summary [format "%-18s %s" $key $value]
  }
  puts $summary [format "%-18s %d" runtime_s [expr {[clock seconds] - $started}]]
  close $summary
}

# ----------------------------------------------------------------------------
# Constant nets
# ----------------------------------------------------------------------------

# Setup repair at placement strings buffers and inverters on the nets of tie
# cells, and one such chain of ten cells ended on an x1 inverter whose slew
# at two SRAM pins broke sign-off's limit. Each chain is taken out, its loads
# go back to a tie cell of their constant, and the tie cells are spread
# again to their loads.
proc tie_cell_value {master_name} {
  if {[string match *tiehi* $master_name]} {
    return 1
  }
  if {[string match *tielo* $master_name]} {
    return 0
  }
  return ""
}

proc collapse_constant_chains {tie_high tie_low separation} {
  set block  [ord::get_db_block]
  set roots  [dict create]
  set chain  {}
  set loads  [dict create 0 {} 1 {}]
  set queue  {}
  foreach inst [$block getInsts] {
    set value [tie_cell_value [[$inst getMaster] getName]]
    if {$value eq "" || [$inst isDoNotTouch]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend queue [list [$iterm getNet] $value]
        if {![dict exists $roots $value]} {
          dict set roots $value [$iterm getNet]
        }
      }
    }
  }
  set ports [dict create 0 {} 1 {}]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net value
    set queue [lrange $queue 1 end]
    if {$net ne [dict get $roots $value]} {
      foreach bterm [$net getBTerms] {
        dict lappend ports $value $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
        set output [$inst findITerm [expr {[string match sg13g2_inv_* $master] ? "Y" : "X"}]]
        if {[$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [expr {[string match sg13g2_inv_* $master] ? 1 - $value : $value}]]
        }
        lappend chain $inst
      } elseif {$net ne [dict get $roots $value]} {
        dict lappend loads $value $iterm
      }
    }
  }
  foreach value {0 1} {
    if {[llength [dict get $loads $value]] + [llength [dict get $ports $value]] > 0 && ![dict exists $roots $value]} {
      error "closure: no tie cell of value $value to take back constant loads"
    }
  }
  dict for {value iterms} $loads {
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect [dict get $roots $value]
    }
  }
  dict for {value bterms} $ports {
    foreach bterm $bterms {
      $bterm disconnect
      $bterm connect [dict get $roots $value]
    }
  }
  foreach inst $chain {
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        lappend nets [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach net $nets {
      if {$net ni [dict values $roots] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
  puts "closure: [llength $chain] cells taken off constant nets, [llength [dict get $loads 0]] loads back to 0 and [llength [dict get $loads 1]] to 1"
  repair_tie_fanout -separation $separation $tie_low
  repair_tie_fanout -separation $separation $tie_high
}

# ----------------------------------------------------------------------------
# Early SRAM clocks
# ----------------------------------------------------------------------------

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc input_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

proc tree_ancestors {net levels} {
  set ancestors {}
  for {set level 0} {$level < $levels} {incr level} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match clkbuf* [$driver getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
    lappend ancestors $net
  }
  return $ancestors
}

# A tree buffer left without loads goes, and so does its own driver if that
# is left without loads in turn.
proc remove_unloaded_tree {net} {
  while {[input_loads $net] == 0} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match clkbuf* [$driver getName]]} {
      return
    }
    set parent [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $parent
  }
}

# Each clock pin group of an SRAM port moves from its leaf to the first
# level of the given list, counted up the tree, that has room under the
# fanout limit, which clocks the SRAM ahead of its capture flops. A port's
# BIST clock moves with its functional clock, because the macro reads on
# whichever of the two BIST selects.
proc raise_sram_clocks {master levels cluster} {
  foreach macro [instances_of $master] {
    set ports [dict create]
    foreach iterm [$macro getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[string match *_CLK $pin]} {
        dict lappend ports [string index $pin 0] $iterm
      }
    }
    dict for {port pins} $ports {
      set leaf       [[lindex $pins 0] getNet]
      set ancestors  [tree_ancestors $leaf [tcl::mathfunc::max {*}$levels]]
      set target     $leaf
      set raised     0
      foreach step $levels {
        set ancestor [lindex $ancestors [expr {$step - 1}]]
        if {$ancestor ne "" && [input_loads $ancestor] + [llength $pins] <= $cluster} {
          set target $ancestor
          set raised $step
          break
        }
      }
      foreach iterm $pins {
        set old [$iterm getNet]
        $iterm disconnect
        $iterm connect $target
        remove_unloaded_tree $old
      }
      puts "cts: [$macro getName] port $port clocks raised $raised levels to [$target getName]"
    }
  }
}

# ----------------------------------------------------------------------------
# Minimum area with margin
# ----------------------------------------------------------------------------

# The router patches a via's landing to the layer's minimum area and no
# more: the kit's extra DRC rules found Metal2 pieces at engine via stacks
# that met the 0.144 um2 rule by 0.0009 um2. While routing, the routing
# layers ask for a margin over their minimum area, and the kit's figures
# are put back before the database is saved.
proc raise_min_areas {layers margin} {
  set tech [[ord::get_db] getTech]
  set ::kit_min_areas [dict create]
  foreach name $layers {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL" || ![$layer hasArea]} {
      error "closure: no minimum area on $name"
    }
    dict set ::kit_min_areas $name [$layer getArea]
    $layer setArea [expr {round([$layer getArea] * (1.0 + $margin))}]
  }
}

proc restore_min_areas {} {
  set tech [[ord::get_db] getTech]
  dict for {name area} $::kit_min_areas {
    [$tech findLayer $name] setArea $area
  }
}
