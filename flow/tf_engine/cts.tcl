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
# and hold into it is repaired below.
set store_clock_levels  {2 3 4 1}
raise_sram_clocks $store_master $store_clock_levels $leaf_cluster

# The hit buffers' 5.46 ns clock to output missed its capture flops by
# 5 ps at this stage with the 1890 um outline, so their clocks go one level
# up as well.
set buffer_clock_levels {1 2}
raise_sram_clocks $buffer_master $buffer_clock_levels $leaf_cluster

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
