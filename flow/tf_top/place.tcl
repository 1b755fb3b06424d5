# ============================================================================
# place.tcl
# Scan stitching, placement and timing repair of tf_top
# ============================================================================

source flow/common/load.tcl
source flow/common/scan.tcl
source flow/common/reports.tcl
source flow/common/floorplan.tcl
source flow/tf_top/settings.tcl
source flow/tf_top/pins.tcl
source flow/tf_top/links.tcl

load_stage floorplan
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# ----------------------------------------------------------------------------
# SRAM read capture
# ----------------------------------------------------------------------------

# Left to the placer, the read capture flops of the east calibration SRAM
# ended up to 1 mm west of their pins and missed setup by 0.24 ns after
# routing. Each is set over its own pin and held through both global
# placements, as in the engine.
set ::capture_flops {}
foreach calib [instances_of $calib_master] {
  place_capture_flops $calib [capture_flops_of $calib]
}

# ----------------------------------------------------------------------------
# First placement and pins
# ----------------------------------------------------------------------------

global_placement -skip_io -density $place_density
place_top_pins

# ----------------------------------------------------------------------------
# Reset synchronizers
# ----------------------------------------------------------------------------

# The placer leaves each reset synchronizer by the corner pins, because it
# skips the synchronizer's high-fanout output. The north strip's reset then
# crosses the west strip and most of the north strip, over 25 buffers, and
# misses recovery. Each synchronizer and the gates behind it move to the
# middle of the registers that its released reset clears. The register
# port's and the TAP's synchronizers stay by their pins, because their slow
# clocks leave the released reset ample time to cross the die.
proc single_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc reset_release_net {stage2 moved_name} {
  upvar $moved_name moved
  set net [single_output_net $stage2]
  for {set depth 0} {$depth < 4} {incr depth} {
    set loads [lsearch -all -inline -not -exact [lmap iterm [$net getITerms] {
      expr {[$iterm isInputSignal] ? [$iterm getInst] : ""}}] ""]
    if {[llength $loads] != 1 || [[lindex $loads 0] isBlock]} {
      return $net
    }
    set gate [lindex $loads 0]
    lappend moved $gate
    set net [single_output_net $gate]
  }
  return $net
}

# The middle of the loads may lie over an engine or in a channel without
# rows, where global placement drifted the synchronizer's cells apart, so
# they are fixed at the nearest row.
proc nearest_row_site {x y width} {
  set best ""
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    if {[$box xMax] - [$box xMin] < $width} {
      continue
    }
    set row_x [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
    set row_x [expr {[$box xMin] + (($row_x - [$box xMin]) / $site_width) * $site_width}]
    set distance [expr {abs($row_x - $x) + abs([$box yMin] - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $row_x [$box yMin] [$row getOrient]]
    }
  }
  return [lrange $best 1 3]
}

foreach synchronizer $centred_resets {
  set first  [[ord::get_db_block] findInst "$synchronizer.stage1\$_DFF_PN0_"]
  set second [[ord::get_db_block] findInst "$synchronizer.stage2\$_DFF_PN0_"]
  if {$first eq "NULL" || $second eq "NULL"} {
    error "place: no reset synchronizer $synchronizer"
  }
  set moved [list $first $second]
  set net [reset_release_net $second moved]
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  set width 0
  foreach inst $moved {
    incr width [[$inst getMaster] getWidth]
  }
  lassign [nearest_row_site [expr {$sum_x / $count}] [expr {$sum_y / $count}] $width] x y orient
  foreach inst $moved {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr x [[$inst getMaster] getWidth]
  }
  puts [format "place: %s and %d cells to (%.1f, %.1f), the middle of %d loads of %s" [$first getName] \
    [expr {[llength $moved] - 1}] [microns $x] [microns $y] $count [$net getName]]
}

# ----------------------------------------------------------------------------
# BIST data register
# ----------------------------------------------------------------------------

# The BIST's data bit drives the data inputs of all four calibration SRAMs
# along the north strip. Left by the controller at the strip's west end, its
# chain of buffers missed setup by 0.33 ns at placement, so the register
# starts in the middle of the pins that it drives.
foreach name $centred_registers {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "place: no register $name"
  }
  set net [single_output_net $inst]
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  $inst setLocation $x $y
  puts [format "place: %s to (%.1f, %.1f), the middle of %d loads" $name [microns $x] [microns $y] $count]
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -routability_driven -skip_initial_place -density $place_density

# The regions hold the units and link stages through global placement only.
# The legalizer keeps every cell outside a group out of the group's region,
# so with the groups in place the repair and port buffers and the clock tree
# would find no rows in the north strip or beside the link stages.
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Stitched before the timing-driven placement, the chains of the north strip
# came out at 57.7 um a link (654 mm in all), because that placement moved
# the flops far from where the first one had put them. They are stitched
# by where the flops stand now.
stitch_scan_chains $scan_in_ports $scan_out_ports $scan_band_height

# Timing-driven placement left the BIST data net as a string of 26 buffers,
# one behind the other with five or six SRAM pins on each, which missed
# setup by 0.70 ns and which setup repair could not undo. The buffers behind
# the centred registers are removed, so that repair_design builds their
# fanout tree afresh.
set chain_buffers {}
foreach name $centred_registers {
  set queue [list [single_output_net [$block findInst $name]]]
  while {[llength $queue] > 0} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend chain_buffers [$inst getName]
        lappend queue [single_output_net $inst]
      }
    }
  }
}
puts "place: [llength $chain_buffers] buffers removed behind the centred registers"
if {[llength $chain_buffers] > 0} {
  remove_buffers {*}$chain_buffers
}

foreach inst $::capture_flops {
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_tie_fanout -separation $tie_separation sg13g2_tielo/L_LO
repair_tie_fanout -separation $tie_separation sg13g2_tiehi/L_HI
buffer_ports -inputs -outputs

# ----------------------------------------------------------------------------
# Scan enable trunk
# ----------------------------------------------------------------------------

# Repair buffered scan_en from the south pins towards the north strip at
# points over the engines, which legalized into the south strip, and about
# 900 nets then ran from there straight to the north strip's scan flops. A
# trunk of buffers up the west strip's rows carries the enable to the north
# strip first, and repair then builds each side's tree from its own end.
proc net_from_port {name} {
  set net   [[[ord::get_db_block] findBTerm $name] getNet]
  set loads [lsearch -all -inline -not -exact [lmap iterm [$net getITerms] {
    expr {[$iterm isInputSignal] ? $iterm : ""}}] ""]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return [[$inst findITerm X] getNet]
    }
  }
  return $net
}

set trunk_net   [net_from_port $scan_enable_port]
set dbu         [$block getDbUnitsPerMicron]
set engine_top  0
set engine_west [[$block getCoreArea] xMax]
foreach engine [instances_of $engine_master] {
  set engine_top  [expr {max($engine_top, [[$engine getBBox] yMax])}]
  set engine_west [expr {min($engine_west, [[$engine getBBox] xMin])}]
}
# The timing-driven placement has already buffered the enable; that tree is
# taken out first.
set tree_buffers {}
set queue [list $trunk_net]
while {[llength $queue] > 0} {
  set net   [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend tree_buffers [$inst getName]
      lappend queue [[$inst findITerm X] getNet]
    }
  }
}
if {[llength $tree_buffers] > 0} {
  remove_buffers {*}$tree_buffers
}
set trunk_net [net_from_port $scan_enable_port]

set north_loads {}
foreach iterm [$trunk_net getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getBBox] yMax] >= $engine_top} {
    lappend north_loads $iterm
  }
}

set trunk_master [[ord::get_db] findMaster $trunk_buffer]
set trunk_x      [expr {([[$block getCoreArea] xMin] + $engine_west - round($macro_halo_x * $dbu)) / 2}]
set trunk_step   [expr {round($trunk_step * $dbu)}]
set trunk_points {}
for {set y [expr {[[$block getCoreArea] yMin] + $trunk_step}]} {$y < $engine_top} {incr y $trunk_step} {
  lappend trunk_points [list $trunk_x $y]
}
lappend trunk_points [list $trunk_x [expr {$engine_top + round($macro_halo_y * $dbu) + 4 * [[find_site $site] getHeight]}]]

set driver_net $trunk_net
set index 0
foreach point $trunk_points {
  set buffer [odb::dbInst_create $block $trunk_master scan_en_trunk_buf_$index]
  set out    [odb::dbNet_create $block scan_en_trunk_$index]
  [$buffer findITerm A] connect $driver_net
  [$buffer findITerm X] connect $out
  lassign [nearest_row_site {*}$point [$trunk_master getWidth]] x y orient
  $buffer setOrient $orient
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set driver_net $out
  incr index
}
foreach iterm $north_loads {
  $iterm disconnect
  $iterm connect $driver_net
}
global_connect
puts [format "place: scan_en tree of %d buffers replaced by a trunk of %d up the west strip, %d loads in the north strip" \
  [llength $tree_buffers] $index [llength $north_loads]]

# scan_en stands under case analysis in every mode's constraints, and the
# timer gives a constant net no slew, so repair left its tree to the scan
# flops unbuffered: the first signed-off top had 40 scan-enable pins at up to
# 3.6 ns. The constant is lifted while the design rules are repaired.
unset_case_analysis [get_ports scan_en]
repair_design -case_ports
set_case_analysis 0 [get_ports scan_en]

# Engine 1's scan outputs leave its north edge for the ports at the south
# edge, 4.4 mm away, and met setup by less than the wire estimate's error:
# -0.09 ns here and +0.24 ns after global routing. Setup is repaired with
# the margin of the later stages.
set setup_margin 0.10
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Database and reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_stage place
save_stage place
