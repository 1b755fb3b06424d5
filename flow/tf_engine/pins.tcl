# ============================================================================
# pins.tcl
# Signal pins of tf_engine over the store passage
# ============================================================================

# Pins sit on the north edge between the upper store macros, where their
# nets can drop through the passage without crossing an SRAM.
proc place_engine_pins {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set west  {}
  set east  {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::store_master || [$inst getOrient] ne "R0"} {
      continue
    }
    set box [$inst getBBox]
    lappend west [$box xMax]
    lappend east [$box xMin]
  }
  set pin_start [expr {[tcl::mathfunc::min {*}$west] / double($dbu) + $::pin_inset}]
  set pin_end   [expr {[tcl::mathfunc::max {*}$east] / double($dbu) - $::pin_inset}]

  set_io_pin_constraint -pin_names [signal_pins *] -region $::pin_edge:$pin_start-$pin_end
  place_pins -hor_layers $::pin_hor_layer -ver_layers $::pin_ver_layer
}
