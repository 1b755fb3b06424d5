# ============================================================================
# settings.tcl
# Layout settings of the tf_engine partition
# ============================================================================

set level tf_engine

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set store_master     RM_IHPSG13_2P_256x32_c2_bm_bist
set buffer_master    RM_IHPSG13_1P_256x32_c2_bm_bist
set sram_masters     [list $store_master $buffer_master]
set block_lefs       {}
set block_views      {}
set dont_use_cells   {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set target_utilization   0.62
set site                 CoreSite
set store_passage        240.0
set min_store_passage    200.0

# Macros face each other only across y, so the wide keep-out runs there.
set macro_halo_x         10.0
set macro_halo_y         40.0

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pin_edge             top
set pin_hor_layer        Metal3
set pin_ver_layer        Metal4
set pin_inset            10.0

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# Each rail joins the straps through a via stack that closes tracks on all
# thin layers, so the straps stay narrow. The drop is mostly along the
# Metal1 rails, so the pitch was brought from 75.6 to 50.4 um and the first
# strap to 6.3 um from the edge, which took the worst drop from 0.40 to
# 0.16% at no cost in overflow. A trial at 37.8 um, with hold also repaired
# in shift, routed at +0.007 ns of setup against +0.051 ns at 50.4 um, and the
# top feeds every strap along its length, so the pitch stays.
set rail_width           0.44
set strap_layer          TopMetal1
set strap_width          2.2
set strap_spacing        23.0
set strap_pitch          50.4
set strap_offset         6.3
set supply_pin_layer     TopMetal1

# SRAM straps across the macros' Metal4 supply pins
set sram_strap_layer     Metal5
set sram_strap_width     2.0
set sram_strap_spacing   4.0
set sram_strap_pitch     12.0
set sram_strap_offset    3.0

# Static drop at the measured full load, against the 1.2 V supply
set supply_voltage       1.2
set engine_power_mw      187.0
set ir_limit_pct         0.5
set ir_source_step       10.0
set ir_stage             place

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_in_ports          {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}
set scan_out_ports         {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}
set scan_enable_port       scan_en
set scan_exclude_patterns  {spare_*}
set scan_band_height       37.8

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density        0.70
set store_read_stage     {u_store.read_data*}
set tie_separation       5.0

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set min_routing_layer    Metal2
set max_routing_layer    Metal5
