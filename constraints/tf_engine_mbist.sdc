# ============================================================================
# tf_engine_mbist.sdc
# Engine constraints in memory BIST mode
# ============================================================================

# Memory BIST runs on clk_main with both test controls low, so it is timed
# with the functional constraints.
source [file join [file dirname [info script]] tf_engine_func.sdc]
