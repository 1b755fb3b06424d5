# ============================================================================
# scenes.tcl
# Functional and shift timing at both corners for repair
# ============================================================================

# Hold in shift and at the fast corner is repaired with the functional slow
# corner, because the first routed top missed hold by 0.40 ns in shift
# (status synchronizers and scan data on clk_test) and kept only 7 ps on an
# output at the fast corner. The memory BIST mode times as the functional
# one and gets no scene of its own.
set repair_modes   {func shift}
set repair_corners {slow fast}

proc corner_library_files {corner} {
  set files [list $::kit_ref/sg13g2_stdcell/lib/[dict get $::corner_cells $corner].lib]
  foreach macro $::sram_masters {
    lappend files $::kit_ref/sg13g2_sram/lib/${macro}_[dict get $::corner_srams $corner].lib
  }
  foreach view $::block_views {
    lappend files [string map [list CORNER $corner] $view]
  }
  return $files
}

# Adds the other corners' libraries to a loaded stage, reads each mode's
# constraints as they stand once the clock tree is built, and makes one
# scene of each pair. The first scene replaces the stage's default one.
proc add_scenes {} {
  foreach corner $::repair_corners {
    if {$corner ne "slow"} {
      read_corner_libraries $corner
    }
  }
  set ::clock_tree_built 1
  set sdc_dir [file dirname $::env(SDC_FILE)]
  foreach mode $::repair_modes {
    read_sdc -mode $mode [file join $sdc_dir ${::level}_$mode.sdc]
  }
  foreach mode $::repair_modes {
    foreach corner $::repair_corners {
      define_scene ${mode}_$corner -mode $mode -liberty [corner_library_files $corner]
    }
  }
  foreach mode $::repair_modes {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  set_mode [lindex $::repair_modes 0]
}

proc report_scenes {label} {
  foreach mode $::repair_modes {
    foreach corner $::repair_corners {
      set scene ${mode}_$corner
      puts [format "%s: %s setup %.3f ns, hold %.3f ns" $label $scene \
        [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
    }
  }
}
