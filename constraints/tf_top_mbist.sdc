# ============================================================================
# tf_top_mbist.sdc
# Top constraints in memory BIST mode
# ============================================================================

# Memory BIST runs on the functional clocks with both test controls low, so
# it is timed with the functional constraints.
source [file join [file dirname [info script]] tf_top_func.sdc]
