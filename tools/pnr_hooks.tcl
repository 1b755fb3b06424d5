# ============================================================================
# pnr_hooks.tcl
# Routed-design commands of the router's own
# ============================================================================

# Setup and hold repair on extracted wires, ending with a detailed route
proc repair_extracted_timing {setup_margin hold_margin rc_rules} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rc_rules]
}

# Opens, shorts and wires outside the die, as one count
proc wiring_fault_count {} {
  return [check_wiring]
}
