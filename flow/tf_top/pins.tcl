# ============================================================================
# pins.tcl
# Signal pin edges of tf_top
# ============================================================================

# Clocks and resets at the southwest corner with the test pins beside them,
# hit streams on the west edge beside the north strip below the calibration
# SRAMs, and the segment link and register port on the north edge east of
# the SRAMs.
proc place_top_pins {} {
  set block  [ord::get_db_block]
  set die    [$block getDieArea]
  set width  [microns [$die xMax]]
  set height [microns [$die yMax]]

  set calib_end    0.0
  set calib_bottom $height
  foreach inst [instances_of $::calib_master] {
    set calib_end    [expr {max($calib_end, [microns [[$inst getBBox] xMax]])}]
    set calib_bottom [expr {min($calib_bottom, [microns [[$inst getBBox] yMin]])}]
  }

  set corner_end [expr {$::core_margin + $::corner_pin_span}]
  set south_end  [expr {$corner_end + $::south_pin_span}]
  # The hit pins stay beside the north strip, so that no hit net runs down
  # the west strip beside an engine.
  set engine_top 0.0
  foreach inst [instances_of $::engine_master] {
    set engine_top [expr {max($engine_top, [microns [[$inst getBBox] yMax]])}]
  }
  set west_end   [expr {min($height - $::core_margin, $calib_bottom - $::macro_halo_y)}]
  set west_start [expr {max($west_end - $::west_pin_span, $engine_top + $::macro_halo_y)}]
  set north_end  [expr {$width - $::core_margin}]

  set_io_pin_constraint -pin_names [signal_pins $::corner_pins] -region bottom:$::core_margin-$corner_end
  set_io_pin_constraint -pin_names [signal_pins $::south_pins]  -region bottom:$corner_end-$south_end
  set_io_pin_constraint -pin_names [signal_pins $::west_pins]   -region left:$west_start-$west_end
  set_io_pin_constraint -pin_names [signal_pins $::north_pins]  -region top:$calib_end-$north_end
  # A pin's shape is its layer's minimum area by default, so a pin without a
  # wire (hit_data bits 24 to 31, which the calibration never reads) met the
  # rule with nothing to spare: the shapes are drawn 0.84 um long, 17% over.
  set_pin_length -hor_length $::pin_length -ver_length $::pin_length
  place_pins -hor_layers $::pin_hor_layer -ver_layers $::pin_ver_layer
}
