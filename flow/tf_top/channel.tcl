# ============================================================================
# channel.tcl
# Routing capacity of the channel between engine columns
# ============================================================================

# The channel between the engine columns is the shortest way from the north
# strip to E3's pins, and the router crowds it far past its 55 tracks. Its
# capacity is taken away, so that these nets go round the west strip, which
# is sized for them. With nine tenths taken, 3,700 tracks still overflowed
# there.
proc close_engine_channel {} {
  set block    [ord::get_db_block]
  set dbu      [$block getDbUnitsPerMicron]
  set middle_x [expr {[[$block getCoreArea] xMax] / 2}]
  set west_x2  0
  set east_x1  [[$block getDieArea] xMax]
  set low_y    $east_x1
  set high_y   0
  foreach engine [instances_of $::engine_master] {
    set box [$engine getBBox]
    if {[$box xMin] < $middle_x} {
      set west_x2 [expr {max($west_x2, [$box xMax])}]
    } else {
      set east_x1 [expr {min($east_x1, [$box xMin])}]
    }
    set low_y  [expr {min($low_y, [$box yMin])}]
    set high_y [expr {max($high_y, [$box yMax])}]
  }
  set channel [lmap value [list $west_x2 $low_y $east_x1 $high_y] {expr {double($value) / $dbu}}]
  foreach layer {Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    set_global_routing_region_adjustment $channel -layer $layer -adjustment $::channel_adjustment
  }
  lassign $channel channel_x1 channel_y1 channel_x2 channel_y2
  puts [format "channel: x %.1f to %.1f um, y %.1f to %.1f um, %.0f%% of the tracks taken" \
    $channel_x1 $channel_x2 $channel_y1 $channel_y2 [expr {100 * $::channel_adjustment}]]
}
