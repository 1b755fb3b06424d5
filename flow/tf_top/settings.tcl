# ============================================================================
# settings.tcl
# Layout settings of the tf_top level
# ============================================================================

set level tf_top

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set calib_master     RM_IHPSG13_1P_256x32_c2_bm_bist
set engine_master    tf_engine
set sram_masters     [list $calib_master]
set block_lefs       [list $::env(ENGINE_LEF)]
set block_views      [list [file rootname $::env(ENGINE_LEF)]_CORNER.lib]
set dont_use_cells   {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set target_utilization   0.62
set site                 CoreSite
set core_margin          50.4
set min_strip_height     60.0
set engine_channel       20.16
set max_engine_channel   30.0
set calib_gap            20.16
set macro_halo_x         10.0
set macro_halo_y         20.0

# Units by strip. The TAP, the clock multiplexers and the reset
# synchronizers of the configuration and test clocks stay at the southwest
# corner by their pins. The south reset synchronizer and the warm-up counter
# behind it serve the links of E0 and E3 along the south and west strips,
# so they belong to no region and move to their loads. The rest of the
# clock and reset unit serves the north strip.
set south_units          {u_tap.* u_clk_rst.u_main_mux.* u_clk_rst.u_cfg_mux.* u_clk_rst.u_cfg_reset.* u_clk_rst.u_test_reset.*}
set free_units           {u_clk_rst.u_south_reset.* u_clk_rst.south_warmup_count*}

# Islands of rows outside the main regions
set island_pitch         400.0
set west_island_height   22.68
set south_island_width   60.48
set clock_island_height  22.68

# Crossing nets a micron of strip, derived in the floorplan script
set west_tracks_per_um   0.98
set south_tracks_per_um  1.6

# ----------------------------------------------------------------------------
# Port hold in repair
# ----------------------------------------------------------------------------

# Output budgets are set against the register nearest the mean clock
# arrival. Flat timing finds that register inside an engine, whose clock
# path leaves the top's flops' at the tree's root, so the common-path credit
# is about 0.04 ns; the top alone finds one in its own units, which shares
# the tree down to its last levels (0.10 to 0.15 ns), and whose clock comes
# about 0.07 ns earlier. On the first routed 1.2 top, seg_data[8] kept
# +0.23 ns of hold in the top and +0.047 ns in flat timing at the fast
# corner; with the segment outputs repaired, cfg_rdata[24] kept +0.047 ns
# flat in shift, where the register port's outputs are timed on clk_test.
# Repair holds these outputs 0.20 ns beyond their minimum output delay, so
# that flat timing keeps about 0.1 ns. Entries: mode, clock, extra hold in
# ns, ports.
set port_hold_extra {
  {func  clk_main 0.20 {seg_valid seg_data*}}
  {shift clk_test 0.20 {seg_valid seg_data* cfg_rdata* cfg_ack}}
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pin_hor_layer        Metal3
set pin_ver_layer        Metal4
set pin_length           0.84
set corner_pins          {clk_main clk_cfg rst_main_n rst_cfg_n}
set corner_pin_span      60.0
set south_pins           {clk_test rst_test_n tap_* test_mode scan_en scan_in* scan_out*}
set south_pin_span       400.0
set west_pins            {hit_*}
set west_pin_span        700.0
set north_pins           {seg_* cfg_*}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# Core ring, 47 um a side with its offset
set ring_width           19.0
set ring_spacing         5.0
set ring_offset          4.0
set ring_tap_length      30.0

# Each rail joins the TopMetal1 straps through a via stack that closes
# tracks on all thin layers, so the straps stay narrow. They lie under the
# engine straps, one pair to each pair of engine pins.
set rail_width           0.44
set strap_width          2.2
set strap_pitch          50.4

# TopMetal2 runs north to south over the engines, one strap on each engine
# pin, from ring to ring. In the strips it also runs east to west, so that
# the taps spread along them, and TopMetal1 under the straps carries them
# past the other net's bars. Lines over 5 um wide that run side by side for
# more than 50 um must keep 5 um apart.
set engine_strap_width   16.0
set engine_strap_reach   40.0
set engine_tm1_clearance 2.3
set power_strap_width    15.0
set power_strap_spacing  10.0
set power_strap_pitch    50.0
set power_strap_offset   5.0

# SRAM straps
set sram_strap_width     2.0
set sram_strap_spacing   4.0
set sram_strap_pitch     12.0
set sram_strap_offset    3.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_in_ports          {scan_in[16] scan_in[17] scan_in[18] scan_in[19]}
set scan_out_ports         {scan_out[16] scan_out[17] scan_out[18] scan_out[19]}
set scan_enable_port       scan_en
set scan_exclude_patterns  {u_tap.* u_tap/* spare_*}
set scan_band_height       37.8

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The north strip's rows start at 61%, and at a density target of 0.70
# the merge logic at its east end packed tight enough to overflow 274
# horizontal tracks there after global routing.
set place_density        0.66
set link_density         0.5
set link_box_side        60.0
set engine_name          u_engine%d
set link_pattern         {^g_link\\\[(\d+)\\\]\.(u_\w+_link)\.}
set tie_separation       5.0
set trunk_buffer         sg13g2_buf_8
set trunk_step           600.0
set centred_resets       {u_clk_rst.u_north_reset u_clk_rst.u_south_reset}
set centred_registers    {u_mbist.bist_data$_DFFE_PP_}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set min_routing_layer    Metal2
set max_routing_layer    TopMetal1
set channel_adjustment   1.0
