# ============================================================================
# image.tcl
# Layout and congestion pictures of a stage DEF
# ============================================================================

set kit_ref  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set base     $::env(LAYOUT_DIR)/$::env(LEVEL)/$::env(STAGE)

# Pictures go into the run records, so they are kept to a few hundred kB.
# The viewer leaves out cells narrower than a few pixels, so the top's
# picture shows its outline, macros and pins only.
set layout_pixels     500.0
set congestion_pixels 450.0

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_lef $kit_ref/sg13g2_sram/lef/$macro.lef
}
foreach lef $::env(EXTRA_LEFS) {
  read_lef $lef
}
read_def $base.def

# Display controls only take effect inside the viewer, so the pictures are
# drawn from a procedure that the viewer runs.
proc draw_pictures {} {
  set block      [ord::get_db_block]
  set die        [$block getDieArea]
  set size       [expr {max([$die dx], [$die dy]) / double([$block getDbUnitsPerMicron])}]

  gui::fit
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Shape Types/Pins" visible false
  save_image -resolution [expr {$size / $::layout_pixels}] $::base.png

  # Estimated routing demand from the placed nets, since a DEF carries no
  # global routes.
  if {$::env(STAGE) ne "floorplan"} {
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Instances/*" visible false
    gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
    gui::set_heatmap RUDY ShowLegend 1
    save_image -resolution [expr {$size / $::congestion_pixels}] $::base.congestion.png
  }
}

gui::show draw_pictures false
