# ============================================================================
# floorplan.tcl
# Outline, engines, pins and power grid of tf_top
# ============================================================================

source flow/common/load.tcl
source flow/common/scan.tcl
source flow/common/reports.tcl
source flow/common/floorplan.tcl
source flow/tf_top/settings.tcl
source flow/tf_top/pins.tcl
source flow/tf_top/links.tcl
source flow/tf_top/regions.tcl

read_physical_libraries
read_slow_libraries
read_verilog $::env(NETLIST)
link_design tf_top
read_constraints

# ----------------------------------------------------------------------------
# Outline from the measured cell area
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
lassign [measured_area] cell_area macro_area

set site_master [find_site $site]
set site_width  [microns [$site_master getWidth]]
set row_height  [microns [$site_master getHeight]]
lassign [master_size $engine_master] engine_width engine_height
lassign [master_size $calib_master]  calib_width calib_height

set engines [instances_of $engine_master]
set calibs  [instances_of $calib_master]
if {[llength $engines] != 4 || [llength $calibs] != 4} {
  error "floorplan: expected 4 engines and 4 calibration SRAMs, found [llength $engines] and [llength $calibs]"
}

if {$engine_channel > $max_engine_channel} {
  error "floorplan: engine channel $engine_channel um is above $max_engine_channel um"
}
set block_width  [expr {2 * $engine_width + $engine_channel}]
set block_height [expr {2 * $engine_height + $engine_channel}]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# E0 and E3 face the south strip, while the units that drive and read them
# sit in the north strip. Every net on their pins runs along the south
# strip, and down the west strip too unless it only joins them to a south
# pin. Nets of the south pins and of the north engines' scan pins cross the
# west strip as well. Global routing closes the channel between the engine
# columns to them.
set south_engines {}
foreach inst $engines {
  if {[regexp {[03]$} [$inst getName]]} {
    lappend south_engines $inst
  }
}
set south_ports [concat [signal_pins $corner_pins] [signal_pins $south_pins]]

proc south_only {net south_engines south_ports} {
  foreach iterm [$net getITerms] {
    if {[lsearch -exact $south_engines [$iterm getInst]] < 0} {
      return 0
    }
  }
  foreach bterm [$net getBTerms] {
    if {[lsearch -exact $south_ports [$bterm getName]] < 0} {
      return 0
    }
  }
  return 1
}

set along_south {}
set down_west   {}
foreach inst $engines {
  set south_row [expr {[lsearch -exact $south_engines $inst] >= 0}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {$south_row} {
      dict set along_south [$net getName] 1
    } elseif {![string match scan_* [[$iterm getMTerm] getName]]} {
      continue
    }
    if {![south_only $net $south_engines $south_ports]} {
      dict set down_west [$net getName] 1
    }
  }
}
foreach name $south_ports {
  set net [[$block findBTerm $name] getNet]
  if {$net ne "NULL" && ![south_only $net $south_engines $south_ports]} {
    dict set down_west [$net getName] 1
  }
}

# ----------------------------------------------------------------------------
# Units by strip
# ----------------------------------------------------------------------------

# The TAP and the clock and reset roots sit by their pins at the southwest
# corner, and the links of E0 and E3 run along the south and west strips.
# Every other unit, the links of E1 and E2 among them, is north-strip logic.
proc unit_strip {inst} {
  set name [$inst getName]
  if {[regexp $::link_pattern $name -> index] && $index in {0 3}} {
    return link
  }
  foreach pattern $::south_units {
    if {[string match $pattern $name]} {
      return south
    }
  }
  foreach pattern $::free_units {
    if {[string match $pattern $name]} {
      return free
    }
  }
  if {[string first . $name] < 0 && [feeds_corner $inst]} {
    return free
  }
  return north
}

# The top's own glue belongs to the north strip, but for the gates behind
# the south reset, which move with its synchronizer. Glue that the rows of the
# south and west strips would hold lay in islands hundreds of microns from
# the logic on either side, and the paths through it went down the west
# strip and back.
proc feeds_corner {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach other [$net getITerms] {
      if {![$other isOutputSignal]} {
        continue
      }
      foreach pattern $::free_units {
        if {[string match $pattern [[$other getInst] getName]]} {
          return 1
        }
      }
    }
  }
  return 0
}

set db [ord::get_db]
set strip_area [dict create north 0.0 south 0.0 link 0.0 free 0.0]
set strip_members [dict create north {} south {} link {} free {}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[dict exists $::scan_equivalents [$master getName]] && ![scan_excluded $inst]} {
    set master [$db findMaster [dict get $::scan_equivalents [$master getName]]]
  }
  set strip [unit_strip $inst]
  dict set strip_area $strip [expr {[dict get $strip_area $strip] + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  dict lappend strip_members $strip $inst
}

# Nets between the TAP at the corner and the north strip's units run up the
# west strip as well.
set north_cells [dict create]
foreach inst [dict get $strip_members north] {
  dict set north_cells $inst 1
}
foreach inst [dict get $strip_members south] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      if {[dict exists $north_cells [$other getInst]]} {
        dict set down_west [$net getName] 1
        break
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Strip sizes
# ----------------------------------------------------------------------------

# Crossing nets may take half of the tracks left by the layer adjustments
# on the layers that run along a strip, and Metal2 stays with the pins of
# the strip's own cells. Along the west strip that is Metal4 (0.48 um
# pitch, 85% left) and TopMetal1 (3.28 um, 85%, less the tracks under its
# 2.2 um straps), 0.98 nets per um. Along the
# south strip it is Metal3 (0.42 um, 50% left) and Metal5 (0.42 um, 85%),
# 1.6 nets per um.
#
# The west and south strips are as wide as their crossing nets. The north
# strip holds its units' rows at the target beside the calibration SRAMs,
# and the south units fill a corner region of their own at the target.
# The links and the cells that repair adds go to islands of rows along the
# west and south strips; the rest of those strips has no rows.
set west_cross    [expr {[dict size $down_west] / $west_tracks_per_um}]
set south_cross   [expr {[dict size $along_south] / $south_tracks_per_um}]
set west_width    [snap_up [expr {$macro_halo_x + $west_cross}] $site_width]
set core_width    [expr {$west_width + $block_width}]
set south_height  [snap_up [expr {$macro_halo_y + $south_cross}] $row_height]
set north_rows    [expr {[dict get $strip_area north] / $target_utilization}]
set calib_blocked [expr {4 * ($calib_width + 2 * $macro_halo_x) * ($calib_height + $macro_halo_y)}]
set north_height  [snap_up [expr {max($calib_height + $macro_halo_y + $min_strip_height,
                                      $macro_halo_y + ($north_rows + $calib_blocked) / $core_width)}] $row_height]
set core_height   [snap_up [expr {$south_height + $block_height + $north_height}] $row_height]
set corner_rows   [expr {[dict get $strip_area south] / $target_utilization}]
set corner_height [snap_down [expr {$corner_rows / ($west_width - $macro_halo_x)}] $row_height]
set corner_width  [snap_up [expr {$corner_rows / $corner_height}] $site_width]

puts [format "strips: %d nets down the west strip (%.1f um), %d along the south strip (%.1f um)" \
  [dict size $down_west] $west_cross [dict size $along_south] $south_cross]
dict for {strip area} $strip_area {
  puts [format "strips: %s units %.0f um2 with scan, %d cells" $strip $area [llength [dict get $strip_members $strip]]]
}

set die_width  [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "outline: core %.2f x %.2f um, west strip %.2f, south strip %.2f, north strip %.2f, corner region %.2f x %.2f" \
  $core_width $core_height $west_width $south_height $north_height $corner_width $corner_height]

initialize_floorplan -die_area "0 0 $die_width $die_height" \
  -core_area "$core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]" \
  -site $site
make_kit_tracks

# ----------------------------------------------------------------------------
# Engines
# ----------------------------------------------------------------------------

# Engine k takes quarter k: E0 southwest, E1 northwest, E2 northeast and E3
# southeast. The south row is mirrored so that every pin edge faces a strip.
set west_x   [expr {$core_margin + $west_width}]
set east_x   [expr {$west_x + $engine_width + $engine_channel}]
set south_y  [expr {$core_margin + $south_height}]
set north_y  [expr {$south_y + $engine_height + $engine_channel}]
set engine_slots [dict create \
  0 [list $west_x $south_y MX] \
  1 [list $west_x $north_y R0] \
  2 [list $east_x $north_y R0] \
  3 [list $east_x $south_y MX]]
foreach inst $engines {
  if {![regexp {(\d+)$} [$inst getName] -> quarter] || ![dict exists $engine_slots $quarter]} {
    error "floorplan: engine [$inst getName] has no quarter number"
  }
  place_macro_at $inst {*}[dict get $engine_slots $quarter]
}

# ----------------------------------------------------------------------------
# Calibration SRAMs
# ----------------------------------------------------------------------------

# A row at the west end of the north strip, beside the hit pins, with the
# pins down towards the dispatcher.
set calib_x [expr {$core_margin}]
set calib_y [expr {[microns [[$block getCoreArea] yMax]] - $calib_height}]
foreach inst $calibs {
  place_macro_at $inst [snap_up $calib_x $site_width] $calib_y R0
  set calib_x [expr {$calib_x + $calib_width + $calib_gap}]
}

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

# The swap makes new instances, so it comes before the groups are filled.
swap_scan_flops

# ----------------------------------------------------------------------------
# Regions of rows
# ----------------------------------------------------------------------------

set dbu       [$block getDbUnitsPerMicron]
set core      [$block getCoreArea]
set core_x1   [microns [$core xMin]]
set core_y1   [microns [$core yMin]]
set core_x2   [microns [$core xMax]]
set core_y2   [microns [$core yMax]]
set north_y1  [expr {$north_y + $engine_height}]
set west_x2   [expr {$west_x - $macro_halo_x}]
set south_y2  [expr {$south_y - $macro_halo_y}]

# Main regions
set north_box  [list $core_x1 $north_y1 $core_x2 $core_y2]
set corner_box [list $core_x1 $core_y1 [expr {$core_x1 + $corner_width}] [expr {$core_y1 + $corner_height}]]
# The clock gates of E0 and E3 and the flops of their enables stand in the
# clock islands at the engines' clock pins, where the trees are built from.
proc net_driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "floorplan: net [$net getName] has no driver"
}
set clock_cells [dict create]
foreach inst $south_engines {
  set gate [net_driver_of [[$inst findITerm clk_main] getNet]]
  set enable_flop [net_driver_of [[$gate findITerm GATE] getNet]]
  dict set clock_cells $inst [list $gate $enable_flop]
}
set island_cells [concat {*}[dict values $clock_cells]]

set strip_members [dict create north {} south {} link {} free {}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && $inst ni $island_cells} {
    dict lappend strip_members [unit_strip $inst] $inst
  }
}
make_region main_north [list $north_box] [dict get $strip_members north]
make_region main_south [list $corner_box] [dict get $strip_members south]

# Link islands, one a stage of E0's and E3's links, each in its own lane
set strips [lmap strip [list \
  [list $core_x1 $south_y $west_x2 $north_y1] \
  [list [expr {$core_x1 + $corner_width}] $core_y1 $core_x2 $south_y2]] {lmap value $strip {expr {round($value * $dbu)}}}]
set least [expr {round($link_box_side * $dbu)}]
set link_boxes {}
lappend link_boxes {*}[spread_links 0 $strips 0 2 $link_density $least]
lappend link_boxes {*}[spread_links 3 $strips 1 2 $link_density $least]

# Repeater islands across the west and south strips at a fixed pitch, for
# the buffers of the crossing nets, the clock trunk and hold repair
set island_boxes {}
set index 0
for {set y [expr {$south_y + $island_pitch / 2}]} {$y < $north_y1 - $island_pitch / 4} {set y [expr {$y + $island_pitch}]} {
  set y1 [snap_down [expr {$y - $core_y1}] $row_height]
  set box [list $core_x1 [expr {$core_y1 + $y1}] $west_x2 [expr {$core_y1 + $y1 + $west_island_height}]]
  if {[lsearch -exact [lmap link $link_boxes {box_overlaps $box $link}] 1] >= 0} {
    continue
  }
  make_region island_west_$index [list $box] {}
  lappend island_boxes $box
  incr index
}
set index 0
for {set x [expr {$west_x + $island_pitch / 2}]} {$x < $core_x2 - $island_pitch / 4} {set x [expr {$x + $island_pitch}]} {
  set x1 [snap_down [expr {$x - $core_x1 - $south_island_width / 2}] $site_width]
  set box [list [expr {$core_x1 + $x1}] $core_y1 [expr {$core_x1 + $x1 + $south_island_width}] $south_y2]
  if {[lsearch -exact [lmap link [concat $link_boxes [list $corner_box]] {box_overlaps $box $link}] 1] >= 0} {
    continue
  }
  make_region island_south_$index [list $box] {}
  lappend island_boxes $box
  incr index
}

# Clock islands below the clock pins of E0 and E3, where the engines'
# clock gates are placed before the trees are built
foreach inst $south_engines {
  set pin_box [[$inst findITerm clk_main] getBBox]
  set pin_x   [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  set x1      [expr {$core_x1 + [snap_down [expr {$pin_x - $core_x1 - $south_island_width / 2}] $site_width]}]
  set y1      [expr {$core_y1 + [snap_down [expr {$south_y2 - $clock_island_height - $core_y1}] $row_height]}]
  set box     [list $x1 $y1 [expr {$x1 + $south_island_width}] $south_y2]
  if {[lsearch -exact [lmap other [concat $link_boxes $island_boxes] {box_overlaps $box $other}] 1] >= 0} {
    error "floorplan: the clock island of [$inst getName] overlaps another island"
  }
  make_region island_clock_[$inst getName] [list $box] [dict get $clock_cells $inst]
  lappend island_boxes $box
}

keep_rows_in [concat [list $north_box $corner_box] $link_boxes $island_boxes]

# The kit's cells tie their own wells, so no tap cells are placed. Rows stop
# short of the engines, which leaves the channels to the supply straps.
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# The spare clusters belong to the north strip's units, whose group already
# holds them.
place_spare_clusters [list $north_box]
report_rows_by_region

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

place_top_pins

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Engine columns
set dbu [$block getDbUnitsPerMicron]
proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

set columns [dict create]
foreach inst $engines {
  if {[$inst getOrient] ni {R0 MX}} {
    error "floorplan: [$inst getName] is placed [$inst getOrient], which the engine straps do not follow"
  }
  set outline [$inst getBBox]
  set x [$outline xMin]
  if {![dict exists $columns $x]} {
    dict set columns $x [list $outline [$outline yMin] [$outline yMax] {}]
  }
  lassign [dict get $columns $x] first y1 y2 members
  dict set columns $x [list $first [expr {min($y1, [$outline yMin])}] \
    [expr {max($y2, [$outline yMax])}] [concat $members [list $inst]]]
}

proc pin_columns {master net_name} {
  set found {}
  foreach mpin [[$master findMTerm $net_name] getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[[$shape getTechLayer] getName] eq "TopMetal1"} {
        lappend found [list [$shape xMin] [$shape xMax]]
      }
    }
  }
  return [lsort -integer -index 0 $found]
}

set engine_cell [[ord::get_db] findMaster $engine_master]
set engine_pins [dict create VDD [pin_columns $engine_cell VDD] VSS [pin_columns $engine_cell VSS]]
set reach   [dbu $engine_strap_reach]
set gap     [dbu $ring_spacing]
set columns_x1 [lindex [lsort -integer [dict keys $columns]] 0]
set columns_y1 [tcl::mathfunc::min {*}[lmap {x column} $columns {lindex $column 1}]]
set columns_y2 [tcl::mathfunc::max {*}[lmap {x column} $columns {lindex $column 2}]]

# The TopMetal1 straps start under the first ground pin of the west column,
# so that every engine strap lands on one of them in the halos.
set core      [$block getCoreArea]
set first_pin [lindex [dict get $engine_pins VSS] 0 0]
set strap_offset [expr {fmod(($columns_x1 + $first_pin - [$core xMin]) / double($dbu), $strap_pitch)}]

# pdngen runs TopMetal2 east to west, which would cross the engine straps.
# A blockage over the engine columns keeps it to the strips while it runs.
set tech     [[ord::get_db] getTech]
set top_layer  [$tech findLayer TopMetal2]
set side_layer [$tech findLayer TopMetal1]
set engine_keepout [odb::dbObstruction_create $block $top_layer \
  [expr {$columns_x1 - [dbu $engine_strap_width] - $gap}] [expr {$columns_y1 - $reach - $gap}] \
  [[$block getDieArea] xMax] [expr {$columns_y2 + $reach + $gap}]]

define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $ring_width -spacings $ring_spacing \
  -core_offsets $ring_offset
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing [expr {$strap_pitch / 2 - $strap_width}] \
  -pitch $strap_pitch -offset $strap_offset -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $power_strap_width -spacing $power_strap_spacing \
  -pitch $power_strap_pitch -offset $power_strap_offset -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -spacing $sram_strap_spacing \
  -pitch $sram_strap_pitch -offset $sram_strap_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
odb::dbObstruction_destroy $engine_keepout

# ----------------------------------------------------------------------------
# Engine straps
# ----------------------------------------------------------------------------

# TopVia2 arrays filling a TopMetal1 to TopMetal2 overlap. Long overlaps are
# cut into pieces, so that the drop analysis joins the layers all along them
# and not only at one centre.
#
# The cuts of every array lie on a 1.96 um grid, anchored at the die origin
# in y and at the centre of its strap in x, so that the pieces of one strap
# abut at exactly the cut spacing. A cut that would come within 1.06 um of a
# TopVia2 cut already in place is left out, and the rest of the piece is
# filled with smaller arrays. This keeps clear of the vias that pdngen puts
# where its thin TopMetal1 straps cross the ring and the bars. The engine
# columns are not on the strap pitch to each other, so in the east column
# those crossings lie off the centre line of the engine straps.
set via_piece     [dbu 50.0]
set cut_size      900
set cut_space     1060
set cut_pitch     [expr {$cut_size + $cut_space}]
set cut_enclosure 500
set cut_bin       [dbu 50.0]
set cut_layer     [$tech findLayer TopVia2]
set cut_boxes     [dict create]

proc add_cut_box {x1 y1 x2 y2} {
  for {set i [expr {$x1 / $::cut_bin}]} {$i <= $x2 / $::cut_bin} {incr i} {
    for {set j [expr {$y1 / $::cut_bin}]} {$j <= $y2 / $::cut_bin} {incr j} {
      dict lappend ::cut_boxes $i,$j [list $x1 $y1 $x2 $y2]
    }
  }
}

proc near_cut_boxes {x1 y1 x2 y2} {
  set found {}
  set reach $::cut_space
  for {set i [expr {($x1 - $reach) / $::cut_bin}]} {$i <= ($x2 + $reach) / $::cut_bin} {incr i} {
    for {set j [expr {($y1 - $reach) / $::cut_bin}]} {$j <= ($y2 + $reach) / $::cut_bin} {incr j} {
      if {![dict exists $::cut_boxes $i,$j]} {
        continue
      }
      foreach box [dict get $::cut_boxes $i,$j] {
        lassign $box bx1 by1 bx2 by2
        if {$bx1 < $x2 + $reach && $bx2 > $x1 - $reach && $by1 < $y2 + $reach && $by2 > $y1 - $reach} {
          lappend found $box
        }
      }
    }
  }
  return [lsort -unique $found]
}

# First and last grid index whose cut, starting at base + index * pitch,
# comes closer than the cut spacing to b1..b2
proc blocked_indices {base b1 b2} {
  set first [expr {($b1 - $::cut_space - $::cut_size - $base) / $::cut_pitch + 1}]
  set last  [expr {-((-($b2 + $::cut_space - $base)) / $::cut_pitch) - 1}]
  return [list $first $last]
}

proc place_cut_array {swire x_base first_column last_column first_row last_row {y_offset 0}} {
  set block [ord::get_db_block]
  set tech  [[ord::get_db] getTech]
  set columns [expr {$last_column - $first_column + 1}]
  set rows    [expr {$last_row - $first_row + 1}]
  set name "topvia2_${columns}x${rows}"
  set via [$block findVia $name]
  if {$via eq "NULL"} {
    set params [odb::dbViaParams]
    $params setBottomLayer [$tech findLayer TopMetal1]
    $params setCutLayer    $::cut_layer
    $params setTopLayer    [$tech findLayer TopMetal2]
    $params setXCutSize    $::cut_size
    $params setYCutSize    $::cut_size
    $params setXCutSpacing $::cut_space
    $params setYCutSpacing $::cut_space
    foreach side {XBottom YBottom XTop YTop} {
      $params set${side}Enclosure $::cut_enclosure
    }
    $params setNumCutCols $columns
    $params setNumCutRows $rows
    set via [odb::dbVia_create $block $name]
    $via setViaParams $params
  }
  set cx1 [expr {$x_base + $first_column * $::cut_pitch}]
  set cy1 [expr {$first_row * $::cut_pitch + $y_offset}]
  set cx2 [expr {$x_base + $last_column * $::cut_pitch + $::cut_size}]
  set cy2 [expr {$last_row * $::cut_pitch + $::cut_size + $y_offset}]
  odb::dbSBox_create $swire $via [expr {($cx1 + $cx2) / 2}] [expr {($cy1 + $cy2) / 2}] STRIPE
  add_cut_box $cx1 $cy1 $cx2 $cy2
}

proc via_array {swire anchor x1 y1 x2 y2} {
  set x_base [expr {$anchor - $::cut_size / 2}]
  set first_column [expr {-((-($x1 + $::cut_enclosure - $x_base)) / $::cut_pitch)}]
  set last_column  [expr {($x2 - $::cut_enclosure - $::cut_size - $x_base) / $::cut_pitch}]
  if {$first_column > $last_column} {
    return
  }
  for {set y $y1} {$y < $y2} {set y [expr {$y + $::via_piece}]} {
    set top [expr {min($y + $::via_piece, $y2)}]
    set first_row [expr {-((-($y + $::cut_enclosure)) / $::cut_pitch)}]
    set last_row  [expr {($top - $::cut_enclosure - $::cut_size) / $::cut_pitch}]
    if {$first_row > $last_row} {
      continue
    }

    # Blocked grid ranges
    set blocked {}
    set edges [list $first_row [expr {$last_row + 1}]]
    set px1 [expr {$x_base + $first_column * $::cut_pitch}]
    set px2 [expr {$x_base + $last_column * $::cut_pitch + $::cut_size}]
    set py1 [expr {$first_row * $::cut_pitch}]
    set py2 [expr {$last_row * $::cut_pitch + $::cut_size}]
    foreach box [near_cut_boxes $px1 $py1 $px2 $py2] {
      lassign $box bx1 by1 bx2 by2
      lassign [blocked_indices $x_base $bx1 $bx2] c1 c2
      lassign [blocked_indices 0 $by1 $by2] r1 r2
      set r1 [expr {max($r1, $first_row)}]
      set r2 [expr {min($r2, $last_row)}]
      if {$c1 > $last_column || $c2 < $first_column || $r1 > $r2} {
        continue
      }
      lappend blocked [list $c1 $c2 $r1 $r2]
      lappend edges $r1 [expr {$r2 + 1}]
    }

    # Free column runs in each band of rows
    set edges [lsort -integer -unique $edges]
    for {set band 0} {$band < [llength $edges] - 1} {incr band} {
      set row1 [lindex $edges $band]
      set row2 [expr {[lindex $edges [expr {$band + 1}]] - 1}]
      set in_band {}
      foreach range $blocked {
        if {[lindex $range 2] <= $row1 && [lindex $range 3] >= $row2} {
          lappend in_band $range
        }
      }
      set column $first_column
      foreach range [lsort -integer -index 0 $in_band] {
        lassign $range c1 c2
        if {$c1 > $column} {
          place_cut_array $swire $x_base $column [expr {min($c1 - 1, $last_column)}] $row1 $row2
        }
        set column [expr {max($column, $c2 + 1)}]
      }
      if {$column <= $last_column} {
        place_cut_array $swire $x_base $column $last_column $row1 $row2
      }
    }
  }
}

# One row of cuts with its bottom edge at cut_y, off the grid, across the
# columns that no other cut comes near
proc link_row {swire anchor x1 x2 cut_y} {
  set x_base [expr {$anchor - $::cut_size / 2}]
  set first_column [expr {-((-($x1 + $::cut_enclosure - $x_base)) / $::cut_pitch)}]
  set last_column  [expr {($x2 - $::cut_enclosure - $::cut_size - $x_base) / $::cut_pitch}]
  set px1 [expr {$x_base + $first_column * $::cut_pitch}]
  set px2 [expr {$x_base + $last_column * $::cut_pitch + $::cut_size}]
  set column $first_column
  foreach box [lsort -integer -index 0 [near_cut_boxes $px1 $cut_y $px2 [expr {$cut_y + $::cut_size}]]] {
    lassign [blocked_indices $x_base [lindex $box 0] [lindex $box 2]] c1 c2
    if {$c1 > $column} {
      place_cut_array $swire $x_base $column [expr {min($c1 - 1, $last_column)}] 0 0 $cut_y
    }
    set column [expr {max($column, $c2 + 1)}]
  }
  if {$column <= $last_column} {
    place_cut_array $swire $x_base $column $last_column 0 0 $cut_y
  }
}

# TopVia2 cuts of the grid
set via_cuts [dict create]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      set name [$via getName]
      if {![dict exists $via_cuts $name]} {
        set cuts {}
        foreach shape [$via getBoxes] {
          if {[$shape getTechLayer] eq $cut_layer} {
            lappend cuts [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          }
        }
        if {$cuts ne {}} {
          set cuts [list \
            [tcl::mathfunc::min {*}[lmap cut $cuts {lindex $cut 0}]] \
            [tcl::mathfunc::min {*}[lmap cut $cuts {lindex $cut 1}]] \
            [tcl::mathfunc::max {*}[lmap cut $cuts {lindex $cut 2}]] \
            [tcl::mathfunc::max {*}[lmap cut $cuts {lindex $cut 3}]]]
        }
        dict set via_cuts $name $cuts
      }
      set cuts [dict get $via_cuts $name]
      if {$cuts ne {}} {
        lassign [$box getViaXY] x y
        lassign $cuts cx1 cy1 cx2 cy2
        add_cut_box [expr {$x + $cx1}] [expr {$y + $cy1}] [expr {$x + $cx2}] [expr {$y + $cy2}]
      }
    }
  }
}

proc same_net_metal {net layer} {
  set found {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer} {
        lappend found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $found
}

proc ring_rail {net layer side} {
  set core [[ord::get_db_block] getCoreArea]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getWireShapeType] ne "RING" || [[$box getTechLayer] getName] ne $layer} {
        continue
      }
      switch $side {
        north { set outside [expr {[$box yMin] >= [$core yMax]}] }
        south { set outside [expr {[$box yMax] <= [$core yMin]}] }
        east  { set outside [expr {[$box xMin] >= [$core xMax]}] }
      }
      if {$outside} {
        return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  error "floorplan: no $side ring rail of [$net getName] on $layer"
}

# Parts of y1..y2 left after taking out the given intervals
proc y_pieces {y1 y2 cuts} {
  set pieces {}
  set start $y1
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut c1 c2
    if {$c1 > $start} {
      lappend pieces [list $start [expr {min($c1, $y2)}]]
    }
    set start [expr {max($start, $c2)}]
    if {$start >= $y2} {
      break
    }
  }
  if {$start < $y2} {
    lappend pieces [list $start $y2]
  }
  return $pieces
}

# Each strap runs over one engine pin through both rows of its column and
# on through the strips to the ring rail of its net, merging with the bars
# of its net and stopping short of the other net's. In the strips a
# TopMetal1 strap of the same width lies under it from the engine edge to
# the ring, narrowed where other TopMetal1 comes near, and carries the
# current past those gaps.
set half_width [expr {[dbu $engine_strap_width] / 2}]
set clearance  [dbu $engine_tm1_clearance]
foreach net_name {VDD VSS} {
  set net    [$block findNet $net_name]
  set other  [$block findNet [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]]
  set other_bars   [same_net_metal $other $top_layer]
  set other_ladder [same_net_metal $other $side_layer]
  set bottom [lindex [ring_rail $net TopMetal2 south] 1]
  set top    [lindex [ring_rail $net TopMetal2 north] 3]
  set swire  [odb::dbSWire_create $net ROUTED]
  dict for {x column} $columns {
    lassign $column outline y1 y2 members
    foreach pin [dict get $engine_pins $net_name] {
      lassign $pin pin_x1 pin_x2
      set centre [expr {$x + ($pin_x1 + $pin_x2) / 2}]
      set sx1 [expr {$centre - $half_width}]
      set sx2 [expr {$centre + $half_width}]

      set crossings {}
      foreach box $other_bars {
        lassign $box bx1 by1 bx2 by2
        if {$bx1 < $sx2 && $bx2 > $sx1 && $by2 > $bottom && $by1 < $top} {
          lappend crossings [list [expr {$by1 - $gap}] [expr {$by2 + $gap}]]
        }
      }
      set segments [y_pieces $bottom $top $crossings]
      foreach segment $segments {
        odb::dbSBox_create $swire $top_layer $sx1 [lindex $segment 0] $sx2 [lindex $segment 1] STRIPE
      }

      # TopMetal1 under the strap, strip by strip, up to the engines'
      # obstruction plus the spacing
      set pieces [list [list $bottom [expr {$y1 - $clearance}]] [list [expr {$y2 + $clearance}] $top]]
      foreach piece $pieces {
        lassign $piece py1 py2
        set tx1 $sx1
        set tx2 $sx2
        foreach box $other_ladder {
          lassign $box ox1 oy1 ox2 oy2
          if {$oy1 < $py2 + $gap && $oy2 > $py1 - $gap && $ox1 < $tx2 + $gap && $ox2 > $tx1 - $gap} {
            if {$ox1 + $ox2 > 2 * $centre} {
              set tx2 [expr {min($tx2, $ox1 - $gap)}]
            } else {
              set tx1 [expr {max($tx1, $ox2 + $gap)}]
            }
          }
        }
        if {$tx2 - $tx1 < [dbu 4.0]} {
          error "floorplan: no room for $net_name TopMetal1 under the strap at [expr {$centre / $dbu}] um"
        }
        odb::dbSBox_create $swire $side_layer $tx1 $py1 $tx2 $py2 STRIPE
        # The drop solver joins an array to the strap over the engine only
        # from a node close to the strap's first one, and it puts nodes on
        # every third cut row of an array. So the end next to the engine
        # gets a row of cuts of its own, right at the edge of the piece.
        foreach segment $segments {
          set oy1 [expr {max([lindex $segment 0], $py1)}]
          set oy2 [expr {min([lindex $segment 1], $py2)}]
          if {$oy1 >= $oy2} {
            continue
          }
          if {$oy2 == $y1 - $clearance} {
            via_array $swire $centre $tx1 $oy1 $tx2 [expr {$oy2 - $cut_pitch}]
            link_row $swire $centre $tx1 $tx2 [expr {$oy2 - $cut_enclosure - $cut_size}]
          } elseif {$oy1 == $y2 + $clearance} {
            link_row $swire $centre $tx1 $tx2 [expr {$oy1 + $cut_enclosure}]
            via_array $swire $centre $tx1 [expr {$oy1 + $cut_pitch}] $tx2 $oy2
          } else {
            via_array $swire $centre $tx1 $oy1 $tx2 $oy2
          }
        }
      }

      # The drop analysis joins the strip's last row of cuts to the strap
      # over the engine only through a cut within about 4.5 um of it. The
      # engine's cuts lie on the 1.96 um grid from the die origin, so their
      # first row fell 5.94 um from it with the 1890 um engine, and the south
      # engines were fed from the north alone (1.18% against 1.1%). A row of
      # cuts at each end of the column keeps that gap at 4.2 um.
      link_row $swire $centre [expr {$x + $pin_x1}] [expr {$x + $pin_x2}] [expr {$y1 + $cut_enclosure}]
      link_row $swire $centre [expr {$x + $pin_x1}] [expr {$x + $pin_x2}] [expr {$y2 - $cut_enclosure - $cut_size}]
      foreach inst $members {
        set bounds [$inst getBBox]
        via_array $swire $centre [expr {$x + $pin_x1}] [$bounds yMin] [expr {$x + $pin_x2}] [$bounds yMax]
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Supply taps
# ----------------------------------------------------------------------------

# Each rail is fed at five taps, two on the north side, two on the south and
# one on the east, so that the drop analysis sees the package's feeds and
# not a ring held at the supply all round. The sign-off feeds a net only on
# the highest layer of its pins, so every tap lies on TopMetal2.
# The kit draws on a 5 nm grid, and a tap centred at a share of the core
# came off it (32 markers of topmetal2_pin_Offgrid in the first DRC run).
proc on_grid {value} {
  set grid 10
  return [expr {($value / $grid) * $grid}]
}

proc add_tap {bterm layer x1 y1 x2 y2} {
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin $layer $x1 $y1 $x2 $y2
  $pin setPlacementStatus FIRM
}

# The north and south taps sit at a quarter and three quarters of the
# engine columns, which draw nearly all of the current. The east side of
# the ring is TopMetal1, so its tap is a TopMetal2 pad on vias, level with
# the foot of the engines. The ground pad starts 5 um clear of the last
# power strap, which runs over the inner rail.
set tap_length [dbu $ring_tap_length]
set tap_half   [expr {$tap_length / 2}]
set columns_x2 [[$block getCoreArea] xMax]
foreach net_name {VDD VSS} {
  set net   [$block findNet $net_name]
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  foreach side {north south} {
    lassign [ring_rail $net TopMetal2 $side] x1 y1 x2 y2
    foreach share {0.25 0.75} {
      set centre [on_grid [expr {$columns_x1 + round($share * ($columns_x2 - $columns_x1))}]]
      add_tap $bterm $top_layer [expr {$centre - $tap_half}] $y1 [expr {$centre + $tap_half}] $y2
    }
  }
  lassign [ring_rail $net TopMetal1 east] x1 y1 x2 y2
  set tap_y1 [on_grid [expr {$columns_y1 - $reach}]]
  set tap_y2 [expr {$tap_y1 + $tap_length}]
  foreach box [same_net_metal [$block findNet [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]] $top_layer] {
    lassign $box bx1 by1 bx2 by2
    if {$by1 < $tap_y2 && $by2 > $tap_y1 && $bx1 < $x2 && $bx2 + $gap > $x1} {
      set x1 [on_grid [expr {$bx2 + $gap + 9}]]
    }
  }
  set swire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $swire $top_layer $x1 $tap_y1 $x2 $tap_y2 STRIPE
  via_array $swire [on_grid [expr {($x1 + $x2) / 2}]] $x1 $tap_y1 $x2 $tap_y2
  add_tap $bterm $top_layer $x1 $tap_y1 $x2 $tap_y2
}

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

report_stage floorplan
save_stage floorplan
