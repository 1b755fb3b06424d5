# ============================================================================
# port_hold.tcl
# Extra hold on chosen outputs of tf_top during repair
# ============================================================================

# The settings may ask for more hold on some outputs than the constraints
# give, as a dict of ports, extra hold in ns and a clock for each mode.
# After add_scenes, each mode's minimum output delay on those ports is set
# again at minus the extra, against the same reference as the constraints
# take, so that repair works to it. The constraint files, which sign-off
# reads, stay as they are.
proc tighten_port_hold {} {
  if {![info exists ::port_hold_extra]} {
    return
  }
  set ports [get_ports [dict get $::port_hold_extra ports]]
  if {[llength $ports] == 0} {
    error "port hold: port_hold_extra names no port"
  }
  set extra [dict get $::port_hold_extra extra]
  dict for {mode clock} [dict get $::port_hold_extra clocks] {
    set_mode $mode
    set_output_delay {*}[at_mean_arrival $clock] -min [expr {-$extra}] $ports
    puts [format "port hold: %s, %d ports repaired for %.3f ns more hold on %s" \
      $mode [llength $ports] $extra $clock]
  }
  set_mode [lindex $::repair_modes 0]
}
