# ============================================================================
# route.tcl
# Partition-edge diodes, global and detailed routing of tf_top
# ============================================================================

source flow/common/load.tcl
source flow/common/reports.tcl
source flow/common/closure.tcl
source $::env(PNR_HOOKS)
source flow/common/floorplan.tcl
source flow/tf_top/settings.tcl
source flow/tf_top/channel.tcl
source flow/common/scenes.tcl
source flow/tf_top/port_hold.tcl

set started [clock seconds]
set ::clock_tree_built 1
load_stage cts

# Routing layers ask for 15% over their minimum area while this stage routes
set min_area_layers {Metal2 Metal3 Metal4 Metal5}
set min_area_margin 0.15
raise_min_areas $min_area_layers $min_area_margin
add_scenes
tighten_port_hold
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# ----------------------------------------------------------------------------
# Diodes at the engines' edges
# ----------------------------------------------------------------------------

# The engine's abstract carries no antenna areas, so the router's antenna
# check cannot see the gates behind an engine input, nor the missing
# diffusion behind an engine output. A diode goes beside every engine input
# pin and beside every gate that an engine output drives.
set antenna_diode sg13g2_antennanp
set diode_master  [[ord::get_db] findMaster $antenna_diode]
set block         [ord::get_db_block]
set diode_count   0

proc add_diode {net x y} {
  set name [format "edge_diode_%d" $::diode_count]
  set diode [odb::dbInst_create $::block $::diode_master $name]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  incr ::diode_count
}

set halo_y [expr {round($macro_halo_y * [$block getDbUnitsPerMicron])}]
foreach engine [instances_of $engine_master] {
  set box [$engine getBBox]
  foreach iterm [$engine getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set pin_box [$iterm getBBox]
      set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      if {[$pin_box yMin] > ([$box yMin] + [$box yMax]) / 2} {
        set y [expr {[$box yMax] + $halo_y}]
      } else {
        set y [expr {[$box yMin] - $halo_y - [$diode_master getHeight]}]
      }
      add_diode $net $x $y
    } else {
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {$inst ne $engine && [$load isInputSignal] && ![[$inst getMaster] isBlock]} {
          lassign [$inst getLocation] x y
          add_diode $net $x $y
        }
      }
    }
  }
}
puts "route: $diode_count diodes at the engines' edges"
global_connect
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

set_layer_adjustments $max_routing_layer
close_engine_channel
tee -file [stage_path route route.rpt] \
  [list global_route -congestion_report_file [stage_path route congestion.rpt] -allow_congestion -verbose]
estimate_parasitics -global_routing
puts [format "route: global route setup %.3f ns (TNS %.3f), hold %.3f ns" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

set antenna_margin 30

repair_antennas $antenna_diode -ratio_margin $antenna_margin
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set route_time_limit 2400

detailed_route -droute_time_limit $route_time_limit -verbose 1

# ----------------------------------------------------------------------------
# Timing repair on extracted wires
# ----------------------------------------------------------------------------

# Sign-off extracts with 1.12 times the nominal capacitance at the slow
# corner, which took the first signed-off top from +0.012 ns to -0.062 ns on
# the merge unit's chi2 compare, so setup keeps 0.1 ns in hand. A margin of
# 0.25 ns gained nothing on the worst path, whose cause was its slew (below).
set hold_margin  0.10
set setup_margin 0.10
set rc_rules     $platform/rcx_patterns.rules

repair_extracted_timing $setup_margin $hold_margin $rc_rules
report_scenes "route: after repair"

# ----------------------------------------------------------------------------
# Slew and capacitance with margin
# ----------------------------------------------------------------------------

# Sign-off extracts the slow corner with 1.12 times the nominal capacitance,
# which took two SRAM mask pins of the engine 4 ps over their slew limit
# where the flow's nominal extraction saw none. Slew and capacitance are
# repaired to 10% inside their limits on the extracted wires. A 1.0 ns bound
# on every net's slew, far inside the cells' own limits, also holds the long
# strip nets: a nand4_1 on 111 fF reached 1.99 ns and took the merge's
# candidate entry from +0.10 ns in the flow to -0.10 ns at sign-off, where
# setup repair had left it.
set limit_margin   10
set max_data_slew  1.0

extract_parasitics -for_timing -ext_model_file $rc_rules
set_max_transition $max_data_slew [current_design]
global_route -start_incremental
repair_design -slew_margin $limit_margin -cap_margin $limit_margin

# The faster strip nets took hold from +0.10 to +0.02 ns, so hold is
# repaired once more to its margin.
repair_timing -hold -hold_margin $hold_margin

# Setup repair takes out the buffers of the paths that it rebuilds, and in
# one run took the input buffer of rst_test_n, so that the port met the
# TAP's reset synchronizer directly. Sign-off wants a buffer or pad at each
# port that switches. Every input port other than a clock that still meets
# a cell other than a buffer, inverter, delay cell or diode gets a buffer in
# front of those cells, on the site of the first of them.
set port_buffer_master sg13g2_buf_2

proc restore_port_buffers {master_name clock_ports} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set count  0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net  [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $name in $clock_ports || $net eq "NULL"} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      set cell [[[$iterm getInst] getMaster] getName]
      if {[$iterm isInputSignal] && ![regexp {^sg13g2_(buf|inv|dlygate|antenna)} $cell]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] == 0} {
      continue
    }
    set buffer [odb::dbInst_create $block $master port_buffer_$count]
    set out    [odb::dbNet_create $block port_buffer_net_$count]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $out
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $out
    }
    lassign [[[lindex $loads 0] getInst] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "route: port $name buffered by [$buffer getName] in front of [llength $loads] cells"
    incr count
  }
  global_connect
  return $count
}

puts "route: [restore_port_buffers $port_buffer_master {clk_main clk_cfg clk_test}] port buffers restored"
detailed_placement
global_route -end_incremental

detailed_route -droute_time_limit $route_time_limit -verbose 1

# ----------------------------------------------------------------------------
# Antennas on the routed wires
# ----------------------------------------------------------------------------

# The top's nets run for millimetres, and the detours of detailed routing
# break the ratio on some that passed after global route. Each round puts
# diodes on the routed wires and routes again.
set antenna_rounds 3

for {set round 1} {$round <= $antenna_rounds} {incr round} {
  set antenna_count [check_antennas]
  puts "route: antenna round $round, $antenna_count nets over the ratio"
  if {$antenna_count == 0} {
    break
  }
  repair_antennas $antenna_diode -ratio_margin $antenna_margin
  detailed_placement
  detailed_route -droute_time_limit $route_time_limit -verbose 1
}

# The router's check counts against the kit's own minimum areas, under
# which the pins' own shapes (0.144 um2) are legal.
restore_min_areas
set drc_count      [router_violations [stage_path route drc.rpt]]
set antenna_count  [check_antennas -report_file [stage_path route antenna.rpt]]
set wiring_faults  [wiring_fault_count]

# ----------------------------------------------------------------------------
# Database and reports
# ----------------------------------------------------------------------------

save_stage route
extract_parasitics -for_timing -ext_model_file $rc_rules
report_stage route
report_closure route clk_main $started \
  [dict create router_drc $drc_count antennas $antenna_count wiring_faults $wiring_faults]
