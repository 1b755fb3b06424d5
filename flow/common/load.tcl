# ============================================================================
# load.tcl
# Library reading and stage databases shared by both levels
# ============================================================================

set kit_ref  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The technology and cell LEFs are the flow platform's copies, which
# sign-off reads too. The kit's own tech LEF names its via rules differently,
# so a DEF written with it cannot be read back there.
proc read_physical_libraries {} {
  read_lef $::platform/lef/sg13g2_tech.lef
  read_lef $::platform/lef/sg13g2_stdcell.lef
  foreach macro $::sram_masters {
    read_lef $::kit_ref/sg13g2_sram/lef/$macro.lef
  }
  foreach lef $::block_lefs {
    read_lef $lef
  }
}

# Each corner's cells and SRAMs, and the timing views of hardened blocks
set corner_cells {
  slow  sg13g2_stdcell_slow_1p08V_125C
  typ   sg13g2_stdcell_typ_1p20V_25C
  fast  sg13g2_stdcell_fast_1p32V_m40C
}
set corner_srams {
  slow  slow_1p08V_125C
  typ   typ_1p20V_25C
  fast  fast_1p32V_m55C
}

proc read_corner_libraries {corner} {
  read_liberty $::kit_ref/sg13g2_stdcell/lib/[dict get $::corner_cells $corner].lib
  foreach macro $::sram_masters {
    read_liberty $::kit_ref/sg13g2_sram/lib/${macro}_[dict get $::corner_srams $corner].lib
  }
  foreach view $::block_views {
    read_liberty [string map [list CORNER $corner] $view]
  }
}

proc read_slow_libraries {} {
  read_corner_libraries slow
}

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------

proc read_constraints {} {
  read_sdc $::env(SDC_FILE)
  source $::platform/setRC.tcl
  set_dont_use $::dont_use_cells
}

# ----------------------------------------------------------------------------
# Routing grid
# ----------------------------------------------------------------------------

# The platform's tracks miss the cells' grid. A 0.48 by 0.42 grid on all
# thin layers matches it, and detailed routing then takes a third of the time.
proc make_kit_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

# Metal2 and Metal3 carry the pin access, so global routing leaves more of
# their tracks to the detailed router, which then runs in half the time.
proc set_layer_adjustments {top_layer} {
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4-$top_layer 0.15
}

# ----------------------------------------------------------------------------
# Stage databases
# ----------------------------------------------------------------------------

proc stage_path {stage suffix} {
  return $::env(LAYOUT_DIR)/$::level/$stage.$suffix
}

proc load_stage {stage} {
  read_db [stage_path $stage odb]
  read_slow_libraries
  read_constraints
}

# The database goes last, since its presence marks the stage as done.
proc save_stage {stage} {
  write_def     [stage_path $stage def]
  write_verilog [stage_path $stage v]
  write_db      [stage_path $stage odb]
}
