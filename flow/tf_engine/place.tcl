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
# SRAM read capture
# ----------------------------------------------------------------------------

# An SRAM's clock to output leaves about 0.1 ns for the wire to its capture
# flops: at the slow corner the store reads out at 5.55 ns with 0.01 pF on
# the pin and at 5.61 ns with 0.04 pF. With the flops fenced into a band
# along the macro's edge, the placer still pulled them up to 150 um along it
# towards their loads, and repair then put a buffer in front of the flop
# (-0.038 ns after placement). Each capture flop is therefore set in one of
# the two rows next to the keep-out, over its own pin, and held there
# through both global placements. The pins stand 17.68 um apart and a
# capture flop is 17.28 um wide.
#
# Capture flops that feed the lanes directly would drag those paths across
# the engine instead, so a store's flops are set only when the netlist has
# its read stage, the registers behind the capture flops. Bits that are
# always zero have no read stage, and the memory BIST compare reads every
# capture flop.
proc feeds_read_stage {inst} {
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D"
        && [string match $::store_read_stage [[$iterm getInst] getName]]} {
      return 1
    }
  }
  return 0
}

set ::capture_flops {}
foreach store [instances_of $store_master] {
  set flops  [capture_flops_of $store]
  set staged 0
  foreach inst $flops {
    incr staged [feeds_read_stage $inst]
  }
  if {$staged == 0} {
    puts "capture: [$store getName] left free, no read stage behind its capture flops"
    continue
  }
  place_capture_flops $store $flops
}
foreach buffer [instances_of $buffer_master] {
  place_capture_flops $buffer [capture_flops_of $buffer]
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

# The capture flops are free again for repair and legalization.
foreach inst $::capture_flops {
  $inst setPlacementStatus PLACED
}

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
