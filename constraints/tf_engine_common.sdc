# ============================================================================
# tf_engine_common.sdc
# Engine derates, port drivers and loads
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
# The timing views of the placed engine are written with timing_views set,
# because the abstract writer folds the clock port's driver into every arc.
if {![info exists ::timing_views] || !$::timing_views} {
    set_driving_cell -lib_cell sg13g2_buf_4 [get_ports {clk_main rst_main_n test_mode scan_en}]
    set_driving_cell -lib_cell sg13g2_buf_2 [get_ports {hit_* par_* sts_req sts_addr* bist_run eng_clear scan_in*}]
}

set_load 0.020 [get_ports {seg_* sts_data* sts_ack bist_done bist_fail eng_busy scan_out*}]
