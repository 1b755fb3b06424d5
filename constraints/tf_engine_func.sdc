# ============================================================================
# tf_engine_func.sdc
# Engine constraints in functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock clk_main
# ----------------------------------------------------------------------------
create_clock -name clk_main -period 6.25 [get_ports clk_main]
set_clock_uncertainty -setup 0.19 [get_clocks clk_main]
set_clock_uncertainty -hold  0.05 [get_clocks clk_main]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Functional mode holds both test controls low.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] tf_engine_common.sdc]

# ----------------------------------------------------------------------------
# Ports on clk_main
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set main_edge [at_mean_arrival clk_main]

set engine_inputs  [get_ports {hit_* par_* sts_req sts_addr* bist_run eng_clear scan_in*}]
set engine_outputs [get_ports {seg_* sts_data* sts_ack bist_done bist_fail eng_busy scan_out*}]

set_input_delay  {*}$main_edge -min 0.00 $engine_inputs
set_input_delay  {*}$main_edge -max 3.75 $engine_inputs
set_output_delay {*}$main_edge -min 0.00 $engine_outputs
set_output_delay {*}$main_edge -max 3.75 $engine_outputs

# ----------------------------------------------------------------------------
# Asynchronous reset
# ----------------------------------------------------------------------------
# rst_main_n is asynchronous and only reaches the engine's reset synchronizer,
# so its wire gets a bound and no hold check.
set_max_delay 2.00 -ignore_clock_latency -from [get_ports rst_main_n]
set_false_path -hold -from [get_ports rst_main_n]
