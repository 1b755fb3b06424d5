# ============================================================================
# tf_top_shift.sdc
# Top constraints in scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock clk_test
# ----------------------------------------------------------------------------
# With test_mode set the clock multiplexers put clk_test on every flop, so it
# is the only clock of this mode.
create_clock -name clk_test -period 40.0 [get_ports clk_test]
set_clock_uncertainty -setup 0.19 [get_clocks clk_test]
set_clock_uncertainty -hold  0.05 [get_clocks clk_test]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan shift sets both test controls.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] tf_top_common.sdc]

source /opt/signoff/sdc.tcl
set test_edge [at_mean_arrival clk_test]

# ----------------------------------------------------------------------------
# Functional ports on clk_test
# ----------------------------------------------------------------------------
set_input_delay  {*}$test_edge -min  0.00 [get_ports hit_*]
set_input_delay  {*}$test_edge -max  2.50 [get_ports hit_*]

set_input_delay  {*}$test_edge -min  0.00 [get_ports seg_ready]
set_input_delay  {*}$test_edge -max  2.80 [get_ports seg_ready]
set_output_delay {*}$test_edge -min  0.00 [get_ports {seg_valid seg_data*}]
set_output_delay {*}$test_edge -max  2.80 [get_ports {seg_valid seg_data*}]

set_input_delay  {*}$test_edge -min  0.00 [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set_input_delay  {*}$test_edge -max 12.50 [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set_output_delay {*}$test_edge -min  0.00 [get_ports {cfg_rdata* cfg_ack}]
set_output_delay {*}$test_edge -max 12.50 [get_ports {cfg_rdata* cfg_ack}]

# ----------------------------------------------------------------------------
# Test access port on clk_test
# ----------------------------------------------------------------------------
set_input_delay  {*}$test_edge -min  0.00 [get_ports {tap_tms tap_tdi}]
set_input_delay  {*}$test_edge -max 20.00 [get_ports {tap_tms tap_tdi}]

set_output_delay {*}$test_edge -min  0.00 [get_ports tap_tdo]
set_output_delay {*}$test_edge -max 20.00 [get_ports tap_tdo]

# ----------------------------------------------------------------------------
# Scan chains on clk_test
# ----------------------------------------------------------------------------
set_input_delay  {*}$test_edge -min  0.00 [get_ports scan_in*]
set_input_delay  {*}$test_edge -max 20.00 [get_ports scan_in*]
set_output_delay {*}$test_edge -min  0.00 [get_ports scan_out*]
set_output_delay {*}$test_edge -max 20.00 [get_ports scan_out*]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# test_mode passes each reset pin around its synchronizer to the flops'
# clears, so the pins are bound to half a clk_test period with no hold check.
set_max_delay 20.00 -ignore_clock_latency -from [get_ports {rst_main_n rst_cfg_n rst_test_n}]
set_false_path -hold -from [get_ports {rst_main_n rst_cfg_n rst_test_n}]
set_max_delay 20.00 -ignore_clock_latency -from [get_ports rst_main_n] -to [get_pins u_engine*/rst_main_n]
