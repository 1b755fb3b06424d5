# ============================================================================
# tf_top_common.sdc
# Top derates, port drivers and loads
# ============================================================================

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------
set_max_fanout 8 [current_design]

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 [get_ports {clk_* rst_* test_mode scan_en}]
set_driving_cell -lib_cell sg13g2_buf_2 [get_ports {hit_* seg_ready cfg_req cfg_we cfg_addr* cfg_wdata* tap_tms tap_tdi scan_in*}]

set_load 0.020 [get_ports {hit_* seg_* cfg_* tap_* scan_in* scan_out*}]
