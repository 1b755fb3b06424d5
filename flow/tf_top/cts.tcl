# ============================================================================
# cts.tcl
# Branch gates, clock trees and timing repair of tf_top
# ============================================================================

source flow/common/load.tcl
source flow/common/reports.tcl
source flow/common/closure.tcl
source flow/common/floorplan.tcl
source flow/tf_top/settings.tcl
source flow/common/scenes.tcl
source flow/tf_top/port_hold.tcl

set started [clock seconds]
load_stage groute
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# ----------------------------------------------------------------------------
# Branch gates
# ----------------------------------------------------------------------------

# Each engine's clock gate and the flop that drives its enable move to the
# engine's clock pin, just outside the keep-out, so that the gated branch is
# a short wire and the tree balances the engines at their entries.
proc output_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "cts: net [$net getName] has no driver"
}

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set halo_y [expr {round($macro_halo_y * $dbu)}]
foreach engine [instances_of $engine_master] {
  set clock_pin [$engine findITerm clk_main]
  set gate      [output_driver [$clock_pin getNet]]
  if {![string match sg13g2_*lgcp* [[$gate getMaster] getName]]} {
    error "cts: [$engine getName] is clocked by [$gate getName], not a clock gate"
  }
  set enable_flop [output_driver [[$gate findITerm GATE] getNet]]
  while {[string match sg13g2_buf_* [[$enable_flop getMaster] getName]]} {
    set enable_flop [output_driver [[$enable_flop findITerm A] getNet]]
  }

  set pin_box  [$clock_pin getBBox]
  set box      [$engine getBBox]
  set pin_x    [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set height   [[$gate getMaster] getHeight]
  if {[$pin_box yMin] > ([$box yMin] + [$box yMax]) / 2} {
    set y [expr {[$box yMax] + $halo_y}]
  } else {
    set y [expr {[$box yMin] - $halo_y - $height}]
  }
  $gate setLocation $pin_x $y
  $gate setPlacementStatus PLACED
  $enable_flop setLocation [expr {$pin_x + [[$gate getMaster] getWidth]}] $y
  $enable_flop setPlacementStatus PLACED
  puts [format "cts: [$gate getName] and [$enable_flop getName] to (%.1f, %.1f) at [$engine getName]" \
    [microns $pin_x] [microns $y]]
}
detailed_placement

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# The engines' timing views give their own insertion delay, which the
# builder adds at their clock pins, so the top's flops are balanced to the
# engines' flops. The kit's fanout limit of 8 holds on clock nets too.
set tree_buffers   {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set leaf_cluster   8
set tree_max_skew  0.25

clock_tree_synthesis -buf_list $tree_buffers -sink_clustering_size $leaf_cluster -max_skew $tree_max_skew
report_cts -out_file [stage_path cts tree.rpt]

# ----------------------------------------------------------------------------
# Early calibration SRAM clocks
# ----------------------------------------------------------------------------

# The tree clocked the west calibration SRAM 0.44 ns after its capture
# flops, which took the read path to -0.03 ns after routing. Its clock pins
# are raised up the tree as the engine's store clocks are. Raised two
# levels, SRAM 0 was still clocked 0.31 ns after its capture flops, which
# sit behind a clock gate, and its read path kept +0.022 ns in flat timing
# at the slow corner: three levels come first.
set calib_clock_levels  {3 4 2 1}
raise_sram_clocks $calib_master $calib_clock_levels $leaf_cluster

# ----------------------------------------------------------------------------
# Constraints with the tree built
# ----------------------------------------------------------------------------

add_scenes
tighten_port_hold
estimate_parasitics -placement
report_scenes "cts: before repair"

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# The engines' input hold times count from their own clock pins, and flat
# timing inside a partition reads a few ps worse than its view, so hold is
# repaired with the same margin as in the engine.
set hold_margin  0.10
set setup_margin 0.10

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
collapse_constant_chains sg13g2_tiehi/L_HI sg13g2_tielo/L_LO $tie_separation
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Database and reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_scenes "cts: after repair"
report_stage cts
report_closure cts clk_main $started
save_stage cts
