# ============================================================================
# cts.tcl
# Clock tree and timing repair of tf_engine
# ============================================================================

source flow/common/load.tcl
source flow/common/reports.tcl
source flow/common/closure.tcl
source flow/common/floorplan.tcl
source flow/common/scenes.tcl
source flow/tf_engine/settings.tcl

set started [clock seconds]
load_stage groute
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The kit's fanout limit of 8 holds on clock nets too, so leaf clusters stay
# at 8 sinks. Without a skew bound the builder spends skew on data paths; the
# engine keeps 0.25 ns of the 0.7 ns allowed over all clk_main registers.
set tree_buffers   {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set leaf_cluster   8
set tree_max_skew  0.25

clock_tree_synthesis -buf_list $tree_buffers -sink_clustering_size $leaf_cluster -max_skew $tree_max_skew
report_cts -out_file [stage_path cts tree.rpt]

# ----------------------------------------------------------------------------
# Early store clocks
# ----------------------------------------------------------------------------

# The store's 5.59 ns clock to output leaves no room for a store clocked
# after its capture flops, which sit behind clock gates. Each store port's
# clock pins are therefore hung two levels up the tree, which clocks the
# store about 0.3 ns early, or on the nearest level above that with room
# under the fanout limit, or else one level up. Its inputs have ns to spare,
# and hold into it is repaired below. A port's BIST clock moves with its
# functional clock, because the macro reads on whichever of the two BIST
# selects.
set store_clock_levels  {2 3 4 1}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc input_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

proc tree_ancestors {net levels} {
  set ancestors {}
  for {set level 0} {$level < $levels} {incr level} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match clkbuf* [$driver getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
    lappend ancestors $net
  }
  return $ancestors
}

# A tree buffer left without loads goes, and so does its own driver if that
# is left without loads in turn.
proc remove_unloaded_tree {net} {
  while {[input_loads $net] == 0} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match clkbuf* [$driver getName]]} {
      return
    }
    set parent [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $parent
  }
}

foreach store [instances_of $store_master] {
  set ports [dict create]
  foreach iterm [$store getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[string match *_CLK $pin]} {
      dict lappend ports [string index $pin 0] $iterm
    }
  }
  dict for {port pins} $ports {
    set leaf       [[lindex $pins 0] getNet]
    set ancestors  [tree_ancestors $leaf [tcl::mathfunc::max {*}$store_clock_levels]]
    set target     $leaf
    set raised     0
    foreach step $store_clock_levels {
      set ancestor [lindex $ancestors [expr {$step - 1}]]
      if {$ancestor ne "" && [input_loads $ancestor] + [llength $pins] <= $leaf_cluster} {
        set target $ancestor
        set raised $step
        break
      }
    }
    foreach iterm $pins {
      set old [$iterm getNet]
      $iterm disconnect
      $iterm connect $target
      remove_unloaded_tree $old
    }
    puts "cts: [$store getName] port $port clocks raised $raised levels to [$target getName]"
  }
}

# ----------------------------------------------------------------------------
# Constraints with the tree built
# ----------------------------------------------------------------------------

# The port budgets count from the mean arrival at the registers, which the
# constraints find only once the tree exists.
add_scenes
estimate_parasitics -placement
report_scenes "cts: before repair"

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# The SRAMs' data and address pins need 0.1 ns beyond the 0.05 ns
# uncertainty at the fast corner, so the margin is taken everywhere. Shift
# at the fast corner kept only 2 ps at the hit inputs while hold was
# repaired in the functional slow scene alone.
set hold_margin  0.10
set setup_margin 0.05

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
collapse_constant_chains sg13g2_tiehi/L_HI sg13g2_tielo/L_LO $tie_separation
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Database and reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_scenes "cts: after repair"
report_stage cts
report_closure cts clk_main $started
save_stage cts
