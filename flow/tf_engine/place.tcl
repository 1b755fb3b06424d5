# ============================================================================
# place.tcl
# Scan stitching, placement and timing repair of tf_engine
# ============================================================================

source flow/common/load.tcl
source flow/common/scan.tcl
source flow/common/reports.tcl
source flow/common/floorplan.tcl
source flow/tf_engine/settings.tcl
source flow/tf_engine/pins.tcl

load_stage floorplan
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Store read capture
# ----------------------------------------------------------------------------

# The 2P SRAM's clock to output leaves about 0.1 ns for the wire to its
# capture flops, so each store's flops are fenced into the first rows past
# the keep-out at its pin edge. Capture flops that feed the lanes directly
# would drag those paths across the engine instead, so a store is fenced
# only when the netlist has its read stage, the registers behind the
# capture flops. Bits that are always zero have no read stage, and the
# memory BIST compare reads every capture flop.
proc feeds_read_stage {inst} {
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D"
        && [string match $::store_read_stage [[$iterm getInst] getName]]} {
      return 1
    }
  }
  return 0
}

set row_height [microns [[find_site $site] getHeight]]
set band_depth [expr {round(($macro_halo_y + $capture_band_rows * $row_height) * $dbu)}]
set halo_depth [expr {round($macro_halo_y * $dbu)}]
foreach store [instances_of $store_master] {
  set prefix  [string range [$store getName] 0 end-[string length u_macro]]rdata
  set flops   {}
  set staged  0
  foreach inst [$block getInsts] {
    if {[string equal -length [string length $prefix] $prefix [$inst getName]]} {
      lappend flops $inst
      if {[feeds_read_stage $inst]} {
        incr staged
      }
    }
  }
  if {[llength $flops] != 32} {
    error "capture: expected 32 read capture flops at [$store getName], found [llength $flops]"
  }
  if {$staged == 0} {
    puts "capture: [$store getName] not fenced, no read stage behind its capture flops"
    continue
  }

  set box [$store getBBox]
  if {[$store getOrient] eq "R0"} {
    set y1 [expr {[$box yMin] - $band_depth}]
    set y2 [expr {[$box yMin] - $halo_depth}]
  } else {
    set y1 [expr {[$box yMax] + $halo_depth}]
    set y2 [expr {[$box yMax] + $band_depth}]
  }
  set region [odb::dbRegion_create $block "[$store getName]_capture"]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [$box xMin] $y1 [$box xMax] $y2
  set group [odb::dbGroup_create $region "[$store getName]_capture"]
  foreach inst $flops {
    $group addInst $inst
  }
  puts "capture: [$store getName] fenced, 32 flops ($staged with a read stage) in\
    [format %.1f [microns [expr {$y2 - $y1}]]] um at y [format %.1f [microns $y1]]"
}

# ----------------------------------------------------------------------------
# First placement and pins
# ----------------------------------------------------------------------------

global_placement -skip_io -density $place_density
place_engine_pins

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

stitch_scan_chains $scan_in_ports $scan_out_ports $scan_band_height

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -routability_driven -skip_initial_place -density $place_density

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_tie_fanout -separation $tie_separation sg13g2_tielo/L_LO
repair_tie_fanout -separation $tie_separation sg13g2_tiehi/L_HI
buffer_ports -inputs -outputs
# Repair to zero left lane paths at -0.03 ns once the rows were legalized,
# so setup keeps the margin of the tree stage.
set setup_margin 0.05

repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Database and reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_stage place
save_stage place
