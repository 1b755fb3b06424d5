# ============================================================================
# tf_engine_shift.sdc
# Engine constraints in scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock clk_test
# ----------------------------------------------------------------------------
# In shift the top's clock multiplexers put clk_test on the engine's clk_main pin.
create_clock -name clk_test -period 40.0 [get_ports clk_main]
set_clock_uncertainty -setup 0.19 [get_clocks clk_test]
set_clock_uncertainty -hold  0.05 [get_clocks clk_test]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan shift sets both test controls.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] tf_engine_common.sdc]

# ----------------------------------------------------------------------------
# Ports on clk_test
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set test_edge [at_mean_arrival clk_test]

set engine_inputs  [get_ports {hit_* par_* sts_req sts_addr* bist_run eng_clear}]
set engine_outputs [get_ports {seg_* sts_data* sts_ack bist_done bist_fail eng_busy}]

set_input_delay  {*}$test_edge -min 0.00 $engine_inputs
set_input_delay  {*}$test_edge -max 3.75 $engine_inputs
set_output_delay {*}$test_edge -min 0.00 $engine_outputs
set_output_delay {*}$test_edge -max 3.75 $engine_outputs

set_input_delay  {*}$test_edge -min  0.00 [get_ports scan_in*]
set_input_delay  {*}$test_edge -max 20.00 [get_ports scan_in*]
set_output_delay {*}$test_edge -min  0.00 [get_ports scan_out*]
set_output_delay {*}$test_edge -max 20.00 [get_ports scan_out*]

# ----------------------------------------------------------------------------
# Asynchronous reset
# ----------------------------------------------------------------------------
# test_mode passes rst_main_n around the synchronizer to every flop's clear,
# so the pin is bound to half a clk_test period and has no hold check.
set_max_delay 20.00 -ignore_clock_latency -from [get_ports rst_main_n]
set_false_path -hold -from [get_ports rst_main_n]
