# ============================================================================
# reports.tcl
# Timing, area and cell reports of a stage
# ============================================================================

proc area_um2 {width height} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double($width) * $height / $dbu / $dbu}]
}

proc cell_counts {} {
  set counts [dict create macros 0 cells 0 logic 0 buffers 0 ties 0 flops 0 scan_flops 0 cell_area 0.0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      dict incr counts macros
      continue
    }
    dict incr counts cells
    set area [area_um2 [$master getWidth] [$master getHeight]]
    dict set counts cell_area [format %.1f [expr {[dict get $counts cell_area] + $area}]]
    if {[string match *_buf_* $name] || [string match *_dlygate* $name]} {
      dict incr counts buffers
    } elseif {[string match *_tie* $name]} {
      dict incr counts ties
    } else {
      dict incr counts logic
    }
    if {[string match sg13g2_sdf* $name]} {
      dict incr counts scan_flops
    } elseif {[string match sg13g2_df* $name]} {
      dict incr counts flops
    }
  }
  return $counts
}

# Cell area over the rows that are left once macros and keep-outs are cut
# out, which is what the placer has to fill.
proc row_utilization {} {
  set row_area 0.0
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [area_um2 [$box dx] [$box dy]]}]
  }
  return [expr {[dict get [cell_counts] cell_area] / $row_area}]
}

# Total overflow from the router's closing congestion table, in tracks.
proc route_overflow {route_report} {
  set text [read [set channel [open $route_report]]]
  close $channel
  if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $text -> horizontal vertical total]} {
    error "reports: no congestion table in $route_report"
  }
  return $total
}

# Endpoints that no constraint reaches. An input port that drives nothing,
# such as a reserved hit bit, ends no path and is not counted. A block pin
# without a check in the block's view (an engine's reset pin) is listed by
# the timer even where a path delay ends on it, so a pin with a timed path
# is not counted either.
proc unconstrained_endpoints {report} {
  tee -file $report {check_setup -unconstrained_endpoints -verbose}
  set block [ord::get_db_block]
  set count 0
  foreach line [split [read [set channel [open $report]]] "\n"] {
    if {![regexp {^  (\S+)$} $line -> name]} {
      continue
    }
    set port [$block findBTerm $name]
    if {$port ne "NULL" && [llength [[$port getNet] getITerms]] == 0} {
      continue
    }
    set pins [get_pins -quiet $name]
    if {$pins ne "" && [llength [find_timing_paths -to $pins -path_delay max]] > 0} {
      continue
    }
    incr count
  }
  close $channel
  return $count
}

# Supply pins of placed cells and macros that no supply net reaches
proc unconnected_supplies {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr count
      }
    }
  }
  return $count
}

proc report_stage {stage} {
  set base $::env(LAYOUT_DIR)/$::level/$stage

  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 3 > $base.timing.rpt
  report_checks -path_delay max -slack_max 0 -group_path_count 200 -endpoint_path_count 1 \
    -format end > $base.failing.rpt
  report_tns -digits 3 >> $base.timing.rpt
  report_wns -digits 3 >> $base.timing.rpt
  report_design_area > $base.area.rpt

  set summary [open $base.summary w]
  puts $summary [format "%-18s %s" stage $stage]
  puts $summary [format "%-18s %.3f" wns_ns [sta::worst_slack -max]]
  puts $summary [format "%-18s %.3f" tns_ns [sta::total_negative_slack -max]]
  puts $summary [format "%-18s %d" failing_endpoints [sta::endpoint_violation_count max]]
  puts $summary [format "%-18s %.3f" utilization [row_utilization]]
  puts $summary [format "%-18s %d" unconstrained [unconstrained_endpoints $base.unconstrained.rpt]]
  puts $summary [format "%-18s %d" unconnected_supply [unconnected_supplies]]
  if {[file exists $base.route.rpt]} {
    puts $summary [format "%-18s %s" overflow [route_overflow $base.route.rpt]]
  }
  dict for {key value} [cell_counts] {
    puts $summary [format "%-18s %s" $key $value]
  }
  close $summary
}
