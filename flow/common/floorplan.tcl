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
