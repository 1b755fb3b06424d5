# ============================================================================
# handoff.tcl
# Parasitics, constraints and abstract of a routed level
# ============================================================================

source flow/common/load.tcl
source flow/$::env(LEVEL)/settings.tcl

set out $::env(HANDOFF_DIR)
read_db [stage_path final odb]
read_slow_libraries

# ----------------------------------------------------------------------------
# Constraints of each mode
# ----------------------------------------------------------------------------

# Each mode's constraints are written flat, with the sign-off helper's port
# budgets resolved against the built tree. A mode is read in a session of
# its own, because constraints read later add to those before.
set ::clock_tree_built 1
set mode $::env(MODE)
read_sdc constraints/${level}_$mode.sdc
set_propagated_clock [all_clocks]
write_sdc $out/${level}_$mode.sdc

# ----------------------------------------------------------------------------
# Parasitics and abstract
# ----------------------------------------------------------------------------

if {$mode eq "func"} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/$level.spef
  if {$level eq "tf_top"} {
    write_abstract_lef -bloat_occupied_layers $out/${level}_abstract.lef
  }
}
