# ============================================================================
# final_sdf.tcl
# Delays of a routed level for gate-level simulation
# ============================================================================

set kit_ref  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner   $::env(SDF_CORNER)
set level    $::env(SDF_LEVEL)

set_thread_count $::env(SDF_THREADS)

# ----------------------------------------------------------------------------
# Database and libraries
# ----------------------------------------------------------------------------
read_db $::env(SDF_DB)

set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]

read_liberty $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
foreach sram {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $kit_ref/sg13g2_sram/lib/${sram}_$sram_corner.lib
}

# The engines are annotated from their own file, so the top reads the
# engine's view only to time the nets at its pins.
if {$level eq "tf_top"} {
  read_liberty $::env(SDF_ENGINE_VIEW)
}

# ----------------------------------------------------------------------------
# Parasitics and delays
# ----------------------------------------------------------------------------
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_parasitic_annotation

write_sdf -digits 4 -no_timestamp -compute_unused_arcs $::env(SDF_OUT).full

# ----------------------------------------------------------------------------
# Engine cells
# ----------------------------------------------------------------------------

# The top's file also times each engine at its pins from the engine's view.
# Those cells are left out, because a simulator would add them to the delays
# inside the engine.
set full    [open $::env(SDF_OUT).full]
set written [open $::env(SDF_OUT) w]
set block   {}
set dropped 0
while {[gets $full line] >= 0} {
  if {$line eq " (CELL"} {
    set block [list $line]
    continue
  }
  if {[llength $block] == 0} {
    puts $written $line
    continue
  }
  lappend block $line
  if {$line eq " )"} {
    if {$level eq "tf_top" && [regexp {\(CELLTYPE "tf_engine"\)} [lindex $block 1]]} {
      incr dropped
    } else {
      puts $written [join $block \n]
    }
    set block {}
  }
}
close $full
close $written
file delete $::env(SDF_OUT).full

if {$level eq "tf_top" && $dropped != 4} {
  error "final sdf: $dropped engine cells in the top's file, expected 4"
}
puts "final sdf: $level $corner written to $::env(SDF_OUT), $dropped engine cells left out"
