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
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  foreach inst $moved {
    $inst setLocation $x $y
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
# Engine links
# ----------------------------------------------------------------------------

# The link registers move to their regions before the chains are stitched,
# so that the scan order follows where they will stay.
set block  [ord::get_db_block]
set core   [$block getCoreArea]
set halo_x [expr {round($macro_halo_x * [$block getDbUnitsPerMicron])}]
set halo_y [expr {round($macro_halo_y * [$block getDbUnitsPerMicron])}]
set engine_x1 [$core xMax]
set engine_y1 [$core yMax]
set engine_y2 [$core yMin]
foreach engine [instances_of $engine_master] {
  set box [$engine getBBox]
  set engine_x1 [expr {min($engine_x1, [$box xMin])}]
  set engine_y1 [expr {min($engine_y1, [$box yMin])}]
  set engine_y2 [expr {max($engine_y2, [$box yMax])}]
}
set strips [list \
  [list [$core xMin] $engine_y1 [expr {$engine_x1 - $halo_x}] $engine_y2] \
  [list [$core xMin] [$core yMin] [$core xMax] [expr {$engine_y1 - $halo_y}]]]
set least [expr {$link_box_side * [$block getDbUnitsPerMicron]}]

# E0 takes the lane nearer the engines
spread_links 0 $strips 0 2 $link_density $least
spread_links 3 $strips 1 2 $link_density $least

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

stitch_scan_chains $scan_in_ports $scan_out_ports $scan_band_height

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -routability_driven -skip_initial_place -density $place_density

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
