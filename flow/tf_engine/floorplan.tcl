# ============================================================================
# floorplan.tcl
# Outline, macros, pins and power grid of tf_engine
# ============================================================================

source flow/common/load.tcl
source flow/common/scan.tcl
source flow/common/reports.tcl
source flow/common/floorplan.tcl
source flow/tf_engine/settings.tcl
source flow/tf_engine/pins.tcl

read_physical_libraries
read_slow_libraries
read_verilog $::env(NETLIST)
link_design tf_engine
read_constraints
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Outline from the measured cell area
# ----------------------------------------------------------------------------

lassign [measured_area] cell_area macro_area

set site_master [find_site $site]
set site_width  [microns [$site_master getWidth]]
set row_height  [microns [$site_master getHeight]]
lassign [master_size $store_master]  store_width store_height
lassign [master_size $buffer_master] buffer_width buffer_height

# Rows under the macros and their keep-outs hold no cells. The macros sit
# at fixed places along the width, so the area they block does not depend
# on the height.
set store_blocked  [expr {($store_width + $macro_halo_x) * ($store_height + $macro_halo_y)}]
set buffer_blocked [expr {($buffer_width + 2 * $macro_halo_x) * ($buffer_height + 2 * $macro_halo_y)}]
set blocked_area   [expr {4 * $store_blocked + 2 * $buffer_blocked}]

set core_width    [snap_up [expr {2 * $store_width + $store_passage}] $site_width]
set area_height   [expr {($blocked_area + $cell_area / $target_utilization) / $core_width}]
set stack_height  [expr {2 * $store_height + $buffer_height + 4 * $macro_halo_y}]

puts [format "outline: cells %.0f um2 with scan, macros %.0f um2 blocking %.0f um2, %.2f um wide (area %.1f, stack %.1f um high)" \
  $cell_area $macro_area $blocked_area $core_width $area_height $stack_height]

set core_height [snap_up [expr {max($area_height, $stack_height)}] $row_height]
set utilization [expr {$cell_area / ($core_width * $core_height - $blocked_area)}]
puts [format "outline: %.2f x %.2f um, starting utilization %.3f (target %.2f)" \
  $core_width $core_height $utilization $target_utilization]

initialize_floorplan -die_area "0 0 $core_width $core_height" -core_area "0 0 $core_width $core_height" -site $site
make_kit_tracks

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set stores  [instances_of $store_master]
set buffers [instances_of $buffer_master]
if {[llength $stores] != 4 || [llength $buffers] != 2} {
  error "floorplan: expected 4 store and 2 hit buffer macros, found [llength $stores] and [llength $buffers]"
}

# Store rows face each other across the logic: the upper row keeps its pins
# at the bottom (R0), the lower row is mirrored (MX) to turn them up.
set east_x  [snap_down [expr {$core_width - $store_width}] $site_width]
set upper_y [expr {$core_height - $store_height}]
place_macro_at [lindex $stores 0] 0       $upper_y R0
place_macro_at [lindex $stores 1] $east_x $upper_y R0
place_macro_at [lindex $stores 2] 0       0        MX
place_macro_at [lindex $stores 3] $east_x 0        MX

set passage [expr {$east_x - $store_width}]
if {$passage < $min_store_passage} {
  error "floorplan: store passage $passage um is below $min_store_passage um"
}

# Hit buffers at the west and east edges, halfway up, pins up towards the
# ingress at the pin edge. Side by side in the middle with 100 um between
# them, they left the north-south wires a quarter of the crossing, and global
# routing overflowed by 469 tracks in that gap. At the edges the middle is
# one 813 um crossing, and the overflow fell to 38 scattered tracks.
set band_bottom [expr {$store_height + $macro_halo_y}]
set band_top    [expr {$upper_y - $macro_halo_y}]
set buffer_y    [snap_down [expr {($band_bottom + $band_top - $buffer_height) / 2}] $row_height]
place_macro_at [lindex $buffers 0] 0 $buffer_y MX
place_macro_at [lindex $buffers 1] [snap_down [expr {$core_width - $buffer_width}] $site_width] $buffer_y MX

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------

# The kit's cells tie their own wells, so no tap cells are placed; this
# step only clears the rows under the macros and their keep-outs.
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

place_spare_clusters [list [list 0 0 $core_width $core_height]]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

place_engine_pins

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

swap_scan_flops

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

define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers [list Metal1 $strap_layer]

# The SRAMs bring their supplies up on Metal4 only; Metal5 straps across
# each macro pick them up and hand them to the straps above.
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer $sram_strap_layer -width $sram_strap_width -spacing $sram_strap_spacing \
  -pitch $sram_strap_pitch -offset $sram_strap_offset
add_pdn_connect -grid sram -layers [list Metal4 $sram_strap_layer]
add_pdn_connect -grid sram -layers [list $sram_strap_layer $strap_layer]

pdngen

# Rails and SRAM straps that touch the outline come out as pin shapes too;
# the top joins the engine on its strap layer only, so the pins are rebuilt
# from those shapes alone.
foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  foreach pin [$bterm getBPins] {
    set kept {}
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] eq $supply_pin_layer} {
        lappend kept [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    odb::dbBPin_destroy $pin
    if {[llength $kept] > 0} {
      set pin [odb::dbBPin_create $bterm]
      foreach shape $kept {
        odb::dbBox_create $pin {*}$shape
      }
      $pin setPlacementStatus FIRM
    }
  }
}

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

report_stage floorplan
save_stage floorplan
