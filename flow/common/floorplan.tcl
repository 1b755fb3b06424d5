# ============================================================================
# floorplan.tcl
# Outline arithmetic and macro placement helpers
# ============================================================================

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

proc find_site {name} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $name]
    if {$site ne "NULL"} {
      return $site
    }
  }
  error "floorplan: site $name not found"
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "floorplan: master $name not found"
  }
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

# Cell area as it will stand after the scan swap, and the macros' own area.
proc measured_area {} {
  set db [ord::get_db]
  set cell_area  0.0
  set macro_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[dict exists $::scan_equivalents [$master getName]] && ![scan_excluded $inst]} {
      set master [$db findMaster [dict get $::scan_equivalents [$master getName]]]
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  return [list $cell_area $macro_area]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set ordered {}
  foreach entry [lsort -dictionary -index 0 $found] {
    lappend ordered [lindex $entry 1]
  }
  return $ordered
}

proc place_macro_at {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

proc signal_pins {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# ----------------------------------------------------------------------------
# SRAM read capture
# ----------------------------------------------------------------------------

proc capture_flops_of {macro} {
  set prefix [string range [$macro getName] 0 end-[string length u_macro]]rdata
  set flops  {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string equal -length [string length $prefix] $prefix [$inst getName]]} {
      lappend flops $inst
    }
  }
  if {[llength $flops] != 32} {
    error "capture: expected 32 read capture flops at [$macro getName], found [llength $flops]"
  }
  return $flops
}

# The two rows next to the keep-out at the macro's pin edge, nearest first,
# as {y orientation}.
proc capture_rows {macro} {
  set box   [$macro getBBox]
  set halo  [expr {round($::macro_halo_y * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set found {}
  foreach row [[ord::get_db_block] getRows] {
    set y [lindex [$row getOrigin] 1]
    set h [[$row getSite] getHeight]
    if {[$macro getOrient] eq "R0"} {
      set gap [expr {[$box yMin] - $halo - ($y + $h)}]
    } else {
      set gap [expr {$y - ([$box yMax] + $halo)}]
    }
    if {$gap >= 0} {
      lappend found [list $gap $y [$row getOrient]]
    }
  }
  set rows {}
  foreach entry [lrange [lsort -integer -index 0 $found] 0 1] {
    lappend rows [lrange $entry 1 2]
  }
  if {[llength $rows] != 2} {
    error "capture: no two rows next to the keep-out of [$macro getName]"
  }
  return $rows
}

proc place_capture_flops {macro flops} {
  set box      [$macro getBBox]
  set site_dbu [[find_site $::site] getWidth]
  set rows     [capture_rows $macro]
  set entries  {}
  foreach inst $flops {
    set pin_x ""
    foreach iterm [[[$inst findITerm D] getNet] getITerms] {
      if {[$iterm getInst] eq $macro} {
        set pin_box [$iterm getBBox]
        set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      }
    }
    if {$pin_x eq ""} {
      error "capture: [$inst getName] is not driven by [$macro getName]"
    }
    lappend entries [list $pin_x $inst]
  }
  set next_free [list [$box xMin] [$box xMin]]
  set worst 0
  foreach entry [lsort -integer -index 0 $entries] {
    lassign $entry pin_x inst
    set width [[$inst getMaster] getWidth]
    set want  [expr {round(double($pin_x - $width / 2) / $site_dbu) * $site_dbu}]
    set best  ""
    foreach r {0 1} {
      set x [expr {max([lindex $next_free $r], $want)}]
      if {$x + $width <= [$box xMax] && ($best eq "" || $x < [lindex $best 1])} {
        set best [list $r $x]
      }
    }
    if {$best eq ""} {
      error "capture: [$inst getName] does not fit over its pin at [$macro getName]"
    }
    lassign $best r x
    lassign [lindex $rows $r] y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend ::capture_flops $inst
    lset next_free $r [expr {$x + $width}]
    set worst [expr {max($worst, $x - $want)}]
  }
  puts "capture: [$macro getName], 32 flops over their pins, at most\
    [format %.2f [microns $worst]] um aside"
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

proc spare_clusters {} {
  set clusters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^spare_(\d+)_} [$inst getName] -> index]} {
      dict lappend clusters $index $inst
    }
  }
  return $clusters
}

proc box_overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

# Each cluster goes into one row at a point of an even grid over the given
# boxes, clear of the macros by their keep-out and two rows more, where the
# read capture flops and pin buffers stand. The cells are fixed and keep
# their tie nets whole, so that placement and repair leave them as drawn.
proc place_spare_clusters {boxes} {
  set block    [ord::get_db_block]
  set dbu      [$block getDbUnitsPerMicron]
  set clusters [spare_clusters]
  set count    [dict size $clusters]
  if {$count == 0} {
    error "spare: the netlist holds no spare clusters"
  }
  set site_width [[find_site $::site] getWidth]
  set row_height [[find_site $::site] getHeight]

  set blocked {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set dx [expr {round($::macro_halo_x * $dbu)}]
      set dy [expr {round($::macro_halo_y * $dbu) + 2 * $row_height}]
      lappend blocked [list [expr {[$box xMin] - $dx}] [expr {[$box yMin] - $dy}] \
        [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
    }
  }

  set width 0
  foreach inst [lindex [dict values $clusters] 0] {
    incr width [[$inst getMaster] getWidth]
  }

  set box_area 0.0
  set boxes_dbu {}
  foreach box $boxes {
    set box [lmap value $box {expr {round($value * $dbu)}}]
    lappend boxes_dbu $box
    lassign $box x1 y1 x2 y2
    set box_area [expr {$box_area + double($x2 - $x1) * ($y2 - $y1)}]
  }

  # Candidate points on a grid that is refined until it holds every cluster
  set pitch [expr {sqrt($box_area / $count)}]
  for {set attempt 0} {$attempt < 8} {incr attempt} {
    set points {}
    set taken  $blocked
    foreach box $boxes_dbu {
      lassign $box bx1 by1 bx2 by2
      for {set y [expr {$by1 + $pitch / 2}]} {$y < $by2} {set y [expr {$y + $pitch}]} {
        for {set x [expr {$bx1 + $pitch / 2}]} {$x < $bx2} {set x [expr {$x + $pitch}]} {
          set spot [spare_spot $block $x $y $width $taken $boxes_dbu $site_width $row_height]
          if {$spot ne ""} {
            lappend points $spot
            lassign $spot sx sy
            lappend taken [list [expr {$sx - $site_width}] $sy [expr {$sx + $width + $site_width}] [expr {$sy + $row_height}]]
          }
        }
      }
    }
    if {[llength $points] >= $count} {
      break
    }
    set pitch [expr {$pitch * 0.85}]
  }
  if {[llength $points] < $count} {
    error "spare: room for [llength $points] of $count clusters"
  }

  set step [expr {double([llength $points]) / $count}]
  set index 0
  foreach key [lsort -integer [dict keys $clusters]] {
    lassign [lindex $points [expr {int($index * $step)}]] x y orient
    foreach inst [dict get $clusters $key] {
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      $inst setDoNotTouch 1
      incr x [[$inst getMaster] getWidth]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
          $net setDoNotTouch 1
        }
      }
    }
    incr index
  }
  puts [format "spare: %d clusters of %d cells, %.1f um wide, on a %.0f um grid" $count \
    [llength [lindex [dict values $clusters] 0]] [microns $width] [microns $pitch]]
}

# The row origin nearest to a point where a cluster fits, as {x y orient}
proc spare_spot {block x y width blocked boxes site_width row_height} {
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {abs([$box yMin] - $y) > 4 * $row_height} {
      continue
    }
    set origin [lindex [$row getOrigin] 0]
    set cx [expr {$origin + round(double($x - $width / 2 - $origin) / $site_width) * $site_width}]
    set cx [expr {max($cx, [$box xMin])}]
    if {$cx + $width > [$box xMax]} {
      continue
    }
    set cluster [list $cx [$box yMin] [expr {$cx + $width}] [$box yMax]]
    set inside 0
    foreach area $boxes {
      lassign $area ax1 ay1 ax2 ay2
      if {$cx >= $ax1 && $cx + $width <= $ax2 && [$box yMin] >= $ay1 && [$box yMax] <= $ay2} {
        set inside 1
      }
    }
    if {!$inside} {
      continue
    }
    set clear 1
    foreach keepout $blocked {
      if {[box_overlaps $cluster $keepout]} {
        set clear 0
        break
      }
    }
    set distance [expr {abs([$box yMin] - $y) + abs($cx + $width / 2 - $x)}]
    if {$clear && ($best eq "" || $distance < [lindex $best 0])} {
      set best [list $distance $cx [$box yMin] [$row getOrient]]
    }
  }
  return [lrange $best 1 end]
}
