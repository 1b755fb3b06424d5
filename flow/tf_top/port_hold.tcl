# ============================================================================
# port_hold.tcl
# Extra hold on chosen outputs of tf_top during repair
# ============================================================================

# The settings may ask for more hold on some outputs than the constraints
# give, as a list of entries {mode clock extra ports}: after add_scenes,
# that mode's minimum output delay on those ports is set again at minus the
# extra (ns), against the same reference as the constraints take, so that
# repair works to it. The constraint files, which sign-off reads, stay as
# they are.
proc tighten_port_hold {} {
  if {![info exists ::port_hold_extra]} {
    return
  }
  foreach entry $::port_hold_extra {
    lassign $entry mode clock extra patterns
    set ports [get_ports $patterns]
    if {[llength $ports] == 0} {
      error "port hold: $mode names no port in $patterns"
    }
    set_mode $mode
    set_output_delay {*}[at_mean_arrival $clock] -min [expr {-$extra}] $ports
    puts [format "port hold: %s, %d ports repaired for %.3f ns more hold on %s" \
      $mode [llength $ports] $extra $clock]
  }
  set_mode [lindex $::repair_modes 0]
}
