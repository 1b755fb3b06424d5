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
# Strip sizes
# ----------------------------------------------------------------------------

# Crossing nets may take half of the tracks left by the layer adjustments
# on the layers that run along a strip, and Metal2 stays with the pins of
# the strip's own cells. Along the west strip that is Metal4 (0.48 um
# pitch, 85% left) and TopMetal1 (3.28 um, 85%), 1.0 net per um. Along the
# south strip it is Metal3 (0.42 um, 50% left) and Metal5 (0.42 um, 85%),
# 1.6 nets per um.
#
# The TAP, the clock and reset roots and the link registers of E0 and E3 go
# to the south and west strips, by the shares in the settings; every other
# cell goes north beside the calibration SRAMs. Each strip holds its cells
# at the target utilization on top of its crossing width and keep-out. With
# 195 nets down the west strip and 183 along the south strip, the first top
# netlist with the smaller engine came out at 222, 147 and 495 um.
set logic_area    [expr {$cell_area / $target_utilization}]
set west_cross    [expr {[dict size $down_west] / $west_tracks_per_um}]
set south_cross   [expr {[dict size $along_south] / $south_tracks_per_um}]
set west_width    [snap_up [expr {$macro_halo_x + $west_cross + $west_share * $logic_area / $block_height}] $site_width]
set core_width    [expr {$west_width + $block_width}]
set south_height  [snap_up [expr {$macro_halo_y + $south_cross + $south_share * $logic_area / $core_width}] $row_height]
set calib_blocked [expr {4 * ($calib_width + 2 * $macro_halo_x) * ($calib_height + $macro_halo_y)}]
set north_area    [expr {(1.0 - $west_share - $south_share) * $logic_area + $calib_blocked}]
set north_height  [snap_up [expr {max($calib_height + $macro_halo_y + $min_strip_height,
                                      $macro_halo_y + $north_area / $core_width)}] $row_height]
set core_height   [snap_up [expr {$south_height + $block_height + $north_height}] $row_height]

puts [format "strips: %d nets down the west strip (%.1f um), %d along the south strip (%.1f um)" \
  [dict size $down_west] $west_cross [dict size $along_south] $south_cross]
puts [format "strips: cells %.0f um2 with scan, %.0f um2 of rows at %.2f" $cell_area $logic_area $target_utilization]

set die_width  [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "outline: core %.2f x %.2f um, west strip %.2f, south strip %.2f, north strip %.2f" \
  $core_width $core_height $west_width $south_height $north_height]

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
set calib_y [expr {$core_margin + $core_height - $calib_height}]
foreach inst $calibs {
  place_macro_at $inst [snap_up $calib_x $site_width] $calib_y R0
  set calib_x [expr {$calib_x + $calib_width + $calib_gap}]
}

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------

# The kit's cells tie their own wells, so no tap cells are placed. Rows stop
# short of the engines, which leaves the channels to the supply straps.
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

place_top_pins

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

define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $ring_width -spacings $ring_spacing \
  -core_offsets $ring_offset
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing $strap_spacing \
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

# The engines bring their supplies up as TopMetal1 pins; the TopMetal2
# straps that cross them only need the vias.
define_pdn_grid -name engine -macro -cells $engine_master -voltage_domains CORE
add_pdn_connect -grid engine -layers {TopMetal1 TopMetal2}

pdngen

# ----------------------------------------------------------------------------
# Supply taps
# ----------------------------------------------------------------------------

# Each rail is fed at five taps, two on the north side, two on the south and
# one on the east, so that the drop analysis sees the package's feeds and
# not a ring held at the supply all round.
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

set tech       [[ord::get_db] getTech]
set top_layer  [$tech findLayer TopMetal2]
set side_layer [$tech findLayer TopMetal1]
set tap_half   [expr {round($ring_tap_length * [$block getDbUnitsPerMicron] / 2)}]
set core       [$block getCoreArea]
foreach net_name {VDD VSS} {
  set net   [$block findNet $net_name]
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  foreach side {north south} {
    lassign [ring_rail $net TopMetal2 $side] x1 y1 x2 y2
    foreach share {0.33 0.67} {
      set centre [on_grid [expr {[$core xMin] + round($share * [$core dx])}]]
      add_tap $bterm $top_layer [expr {$centre - $tap_half}] $y1 [expr {$centre + $tap_half}] $y2
    }
  }
  lassign [ring_rail $net TopMetal1 east] x1 y1 x2 y2
  set centre [on_grid [expr {[$core yMin] + [$core dy] / 2}]]
  add_tap $bterm $side_layer $x1 [expr {$centre - $tap_half}] $x2 [expr {$centre + $tap_half}]
}

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

report_stage floorplan
save_stage floorplan
