# ============================================================================
# links.tcl
# Spread the engine links' pipeline registers along the strips
# ============================================================================

# ----------------------------------------------------------------------------
# Netlist tracing
# ----------------------------------------------------------------------------

proc is_register {inst} {
  return [string match sg13g2_*df* [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $name] || [string match sg13g2_inv_* $name]}]
}

proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
}

proc driver_of {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# The first cell behind a net that is not a repeater.
proc source_of {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_repeater $driver]} {
      return $driver
    }
    set net [net_of $driver A]
  }
  return NULL
}

# The top's registers have no clock gates, so a register with a load enable
# takes its data through a gate that also reads its own output. The data
# net is the gate input driven by another register.
proc data_source {register} {
  set gate [source_of [net_of $register D]]
  if {$gate eq "NULL" || [is_register $gate]} {
    return $gate
  }
  set own [net_of $register Q]
  if {[lsearch -exact [input_nets $gate] $own] < 0} {
    return $gate
  }
  foreach net [input_nets $gate] {
    if {$net eq $own} {
      continue
    }
    set source [source_of $net]
    if {$source ne "NULL" && [is_register $source]} {
      return $source
    }
  }
  return $gate
}

# Whether a register's output reaches the instance, forward through repeaters.
proc feeds {register target} {
  set frontier [list [net_of $register Q]]
  for {set depth 0} {$depth < 16 && [llength $frontier] > 0} {incr depth} {
    set following {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {$inst eq $target} {
          return 1
        }
        if {[is_repeater $inst]} {
          lappend following [net_of $inst [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]]
        }
      }
    }
    set frontier $following
  }
  return 0
}

# ----------------------------------------------------------------------------
# Link registers
# ----------------------------------------------------------------------------

# Registers are taken by name for each engine and link, and ranked by their
# distance in stages from the engine's pins: a register whose data comes
# from another register of the same link is one stage behind it.
proc link_ranks {engine_index} {
  set links [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $::link_pattern [$inst getName] -> index link] && $index == $engine_index && [is_register $inst]} {
      dict lappend links $link $inst
    }
  }

  set ranks [dict create]
  set engine [[ord::get_db_block] findInst [format $::engine_name $engine_index]]
  dict for {link members} $links {
    set stage [dict create]
    foreach inst $members {
      dict set stage $inst 0
    }
    for {set pass 0} {$pass < [llength $members]} {incr pass} {
      set moved 0
      foreach inst $members {
        set source [data_source $inst]
        if {[dict exists $stage $source] && [dict get $stage $inst] != [dict get $stage $source] + 1} {
          dict set stage $inst [expr {[dict get $stage $source] + 1}]
          set moved 1
        }
      }
      if {!$moved} {
        break
      }
    }
    set last [tcl::mathfunc::max {*}[dict values $stage]]
    set towards_engine 0
    dict for {inst depth} $stage {
      if {$depth == $last && [feeds $inst $engine]} {
        set towards_engine 1
      }
    }
    dict for {inst depth} $stage {
      dict lappend ranks [expr {$towards_engine ? $last - $depth : $depth}] $inst
    }
    puts "links: [$engine getName] [string trim $link .] has [llength $members] registers in [expr {$last + 1}] stages,\
      [expr {$towards_engine ? "towards" : "from"}] the engine"
  }
  return [list $engine $ranks]
}

# ----------------------------------------------------------------------------
# Paths along the strips
# ----------------------------------------------------------------------------

proc path_length {points} {
  set length 0.0
  foreach first [lrange $points 0 end-1] second [lrange $points 1 end] {
    set length [expr {$length + abs([lindex $second 0] - [lindex $first 0]) + abs([lindex $second 1] - [lindex $first 1])}]
  }
  return $length
}

proc point_along {points distance} {
  foreach first [lrange $points 0 end-1] second [lrange $points 1 end] {
    lassign $first x1 y1
    lassign $second x2 y2
    set step [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    if {$distance <= $step && $step > 0} {
      set share [expr {$distance / $step}]
      return [list [expr {$x1 + $share * ($x2 - $x1)}] [expr {$y1 + $share * ($y2 - $y1)}]]
    }
    set distance [expr {$distance - $step}]
  }
  return [lindex $points end]
}

# The strip that holds a point, with the slice of it that one lane takes.
# Lanes are counted from the engines' side of the strip.
proc lane_slice {point strips lane lanes} {
  lassign $point x y
  foreach strip $strips {
    lassign $strip x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      break
    }
  }
  if {$x2 - $x1 < $y2 - $y1} {
    set step [expr {($x2 - $x1) / double($lanes)}]
    return [list [expr {$x2 - ($lane + 1) * $step}] $y1 [expr {$x2 - $lane * $step}] $y2]
  }
  set step [expr {($y2 - $y1) / double($lanes)}]
  return [list $x1 [expr {$y2 - ($lane + 1) * $step}] $x2 [expr {$y2 - $lane * $step}]]
}

# A box of the given area around a point, across the whole of its lane and
# no shorter than the least side along it.
proc link_box {point area least slice} {
  lassign $point x y
  lassign $slice x1 y1 x2 y2
  set width  [expr {$x2 - $x1}]
  set height [expr {$y2 - $y1}]
  if {$width < $height} {
    set box_height [expr {min($height, max($least, $area / $width))}]
    set box_y [expr {min(max($y - $box_height / 2, $y1), $y2 - $box_height)}]
    return [list $x1 $box_y $x2 [expr {$box_y + $box_height}]]
  }
  set box_width [expr {min($width, max($least, $area / $height))}]
  set box_x [expr {min(max($x - $box_width / 2, $x1), $x2 - $box_width)}]
  return [list $box_x $y1 [expr {$box_x + $box_width}] $y2]
}

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

# Each rank of a south engine's link registers goes into one region at its
# share of the way from the engine's pins, along the south strip and up the
# west strip, to the north strip where the units are. The last rank stands
# at the top of the west strip, so that its hop into the north strip's
# units is no longer than the others. The two south engines
# take separate lanes of these strips, so that their regions never meet.
# The link's clock gates and ties join the rank whose registers they feed.
# The north engines' links run straight along the north strip, where the
# placer spreads them well.
proc spread_links {engine_index strips lane lanes density least} {
  lassign [link_ranks $engine_index] engine ranks
  if {[dict size $ranks] == 0} {
    puts "links: [$engine getName] has no link registers"
    return
  }
  set block [ord::get_db_block]
  set boxes {}

  set rank_of [dict create]
  dict for {rank members} $ranks {
    foreach inst $members {
      dict set rank_of $inst $rank
    }
  }
  foreach inst [$block getInsts] {
    if {![regexp $::link_pattern [$inst getName] -> index] || $index != $engine_index || [dict exists $rank_of $inst]} {
      continue
    }
    set votes [dict create]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {[dict exists $rank_of [$load getInst]]} {
          dict incr votes [dict get $rank_of [$load getInst]]
        }
      }
    }
    if {[dict size $votes] > 0} {
      set rank [lindex [lsort -integer -decreasing -stride 2 -index 1 $votes] 0]
      dict lappend ranks $rank $inst
    }
  }

  set engine_box [$engine getBBox]
  set pin_x [expr {([$engine_box xMin] + [$engine_box xMax]) / 2}]
  lassign [lindex $strips 0] west_x1 west_y1 west_x2 west_y2
  lassign [lindex $strips 1] south_x1 south_y1 south_x2 south_y2
  set lane_x [expr {$west_x2 - ($lane + 0.5) * ($west_x2 - $west_x1) / double($lanes)}]
  set lane_y [expr {$south_y2 - ($lane + 0.5) * ($south_y2 - $south_y1) / double($lanes)}]
  set points [list [list $pin_x $lane_y] [list $lane_x $lane_y] [list $lane_x $west_y2]]

  set length [path_length $points]
  set count  [dict size $ranks]
  foreach rank [lsort -integer [dict keys $ranks]] {
    set members [dict get $ranks $rank]
    set area 0.0
    foreach inst $members {
      set master [$inst getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set point [point_along $points [expr {$length * ($rank + 1.0) / $count}]]
    set slice [lane_slice $point $strips $lane $lanes]
    set box   [lmap value [link_box $point [expr {$area / $density}] $least $slice] {expr {round($value)}}]
    set name  "island_[$engine getName]_link_$rank"
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region $name]
    set box_x [expr {([lindex $box 0] + [lindex $box 2]) / 2}]
    set box_y [expr {([lindex $box 1] + [lindex $box 3]) / 2}]
    foreach inst $members {
      $group addInst $inst
      $inst setLocation $box_x $box_y
    }
    puts [format "links: %s rank %d, %d cells in %.0f x %.0f um at (%.0f, %.0f)" [$engine getName] $rank \
      [llength $members] [microns [expr {[lindex $box 2] - [lindex $box 0]}]] [microns [expr {[lindex $box 3] - [lindex $box 1]}]] \
      [microns $box_x] [microns $box_y]]
    lappend boxes [lmap value $box {microns $value}]
  }
  return $boxes
}
