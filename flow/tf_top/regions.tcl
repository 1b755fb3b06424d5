# ============================================================================
# regions.tcl
# Regions of rows of tf_top
# ============================================================================

# A region with a group of the same name, boxes in microns
proc make_region {name boxes members} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]
  }
  if {[llength $members] > 0} {
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
      $group addInst $inst
    }
  }
  return $region
}

# Keeps the parts of every row that lie inside one of the boxes (microns),
# whole sites only, and removes the rest.
proc keep_rows_in {boxes} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set boxes [lmap box $boxes {lmap value $box {expr {round($value * $dbu)}}}]
  set kept  0
  foreach row [$block getRows] {
    set site    [$row getSite]
    set spacing [$row getSpacing]
    set orient  [$row getOrient]
    set name    [$row getName]
    lassign [$row getOrigin] origin_x origin_y
    set bounds  [$row getBBox]
    set spans {}
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      if {$y1 <= [$bounds yMin] && [$bounds yMax] <= $y2} {
        set start [expr {max($x1, [$bounds xMin])}]
        set end   [expr {min($x2, [$bounds xMax])}]
        set start [expr {$origin_x + (($start - $origin_x + $spacing - 1) / $spacing) * $spacing}]
        set end   [expr {$origin_x + (($end - $origin_x) / $spacing) * $spacing}]
        if {$end > $start} {
          lappend spans [list $start $end]
        }
      }
    }
    odb::dbRow_destroy $row

    set merged {}
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span start end
      if {[llength $merged] > 0 && $start <= [lindex $merged end 1]} {
        lset merged end 1 [expr {max([lindex $merged end 1], $end)}]
      } else {
        lappend merged [list $start $end]
      }
    }
    set piece 0
    foreach span $merged {
      lassign $span start end
      odb::dbRow_create $block ${name}_$piece $site $start $origin_y $orient HORIZONTAL \
        [expr {($end - $start) / $spacing}] $spacing
      incr piece
      incr kept
    }
  }
  puts "rows: $kept row pieces kept in [llength $boxes] boxes"
}

proc row_area_in {box} {
  lassign $box x1 y1 x2 y2
  set area 0.0
  foreach row [[ord::get_db_block] getRows] {
    set bounds [$row getBBox]
    if {[$bounds yMin] >= $y1 && [$bounds yMax] <= $y2} {
      set width [expr {min($x2, [$bounds xMax]) - max($x1, [$bounds xMin])}]
      if {$width > 0} {
        set area [expr {$area + [microns $width] * [microns [expr {[$bounds yMax] - [$bounds yMin]}]]}]
      }
    }
  }
  return $area
}

# Starting utilization of each region: its group's cells, scan flops as
# they will stand, over the rows inside its boxes
proc report_rows_by_region {} {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set total_rows 0.0
  foreach row [$block getRows] {
    set bounds [$row getBBox]
    set total_rows [expr {$total_rows + [microns [expr {[$bounds xMax] - [$bounds xMin]}]] * [microns [expr {[$bounds yMax] - [$bounds yMin]}]]}]
  }
  set region_rows 0.0
  foreach region [$block getRegions] {
    set rows 0.0
    foreach box [$region getBoundaries] {
      set rows [expr {$rows + [row_area_in [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]}]
    }
    set region_rows [expr {$region_rows + $rows}]
    set cells 0.0
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        set master [$inst getMaster]
        if {[dict exists $::scan_equivalents [$master getName]] && ![scan_excluded $inst]} {
          set master [$db findMaster [dict get $::scan_equivalents [$master getName]]]
        }
        set cells [expr {$cells + [microns [$master getWidth]] * [microns [$master getHeight]]}]
      }
    }
    puts [format "rows: %-28s rows %9.0f um2, cells %9.0f um2, %.3f" [$region getName] $rows $cells \
      [expr {$rows > 0 ? $cells / $rows : 0.0}]]
  }
  puts [format "rows: all %.0f um2, %.0f um2 outside the regions" $total_rows [expr {$total_rows - $region_rows}]]
}
