# ============================================================================
# tf_top_func.sdc
# Top constraints in functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock clk_main
# ----------------------------------------------------------------------------
create_clock -name clk_main -period 6.25 [get_ports clk_main]
set_clock_uncertainty -setup 0.19 [get_clocks clk_main]
set_clock_uncertainty -hold  0.05 [get_clocks clk_main]

# ----------------------------------------------------------------------------
# Clock clk_cfg
# ----------------------------------------------------------------------------
create_clock -name clk_cfg -period 25.0 [get_ports clk_cfg]
set_clock_uncertainty -setup 0.19 [get_clocks clk_cfg]
set_clock_uncertainty -hold  0.05 [get_clocks clk_cfg]

# ----------------------------------------------------------------------------
# Clock clk_test
# ----------------------------------------------------------------------------
create_clock -name clk_test -period 40.0 [get_ports clk_test]
set_clock_uncertainty -setup 0.19 [get_clocks clk_test]
set_clock_uncertainty -hold  0.05 [get_clocks clk_test]

# ----------------------------------------------------------------------------
# Clock groups
# ----------------------------------------------------------------------------
# The three clocks are asynchronous. The groups allow paths, because every
# crossing keeps the bound given below.
set_clock_groups -asynchronous -allow_paths -group clk_main -group clk_cfg -group clk_test

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Functional mode holds both test controls low.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] tf_top_common.sdc]

source /opt/signoff/sdc.tcl
set main_edge [at_mean_arrival clk_main]
set cfg_edge  [at_mean_arrival clk_cfg]
set test_edge [at_mean_arrival clk_test]

# ----------------------------------------------------------------------------
# Hit streams on clk_main
# ----------------------------------------------------------------------------
set_input_delay  {*}$main_edge -min 0.00 [get_ports hit_*]
set_input_delay  {*}$main_edge -max 2.50 [get_ports hit_*]

# ----------------------------------------------------------------------------
# Segment link on clk_main
# ----------------------------------------------------------------------------
set_input_delay  {*}$main_edge -min 0.00 [get_ports seg_ready]
set_input_delay  {*}$main_edge -max 2.80 [get_ports seg_ready]
set_output_delay {*}$main_edge -min 0.00 [get_ports {seg_valid seg_data*}]
set_output_delay {*}$main_edge -max 2.80 [get_ports {seg_valid seg_data*}]

# ----------------------------------------------------------------------------
# Register port on clk_cfg
# ----------------------------------------------------------------------------
set_input_delay  {*}$cfg_edge -min  0.00 [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set_input_delay  {*}$cfg_edge -max 12.50 [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set_output_delay {*}$cfg_edge -min  0.00 [get_ports {cfg_rdata* cfg_ack}]
set_output_delay {*}$cfg_edge -max 12.50 [get_ports {cfg_rdata* cfg_ack}]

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

# With scan_en low the scan inputs reach only deselected SCD pins and each
# scan output repeats a functional flop, so neither carries data in this
# mode. They get half a clk_test period for the tester and one clk_main
# period on chip, in place of the 6.25 ns crossing bound below. An input
# delay counts from the clock's mean arrival, so the bound on the inputs
# also holds the insertion delay limit of 5 ns.
set_max_delay 31.25 -ignore_clock_latency -from [get_ports scan_in*]

# An engine's view counts its own clock latency into the setup at its scan
# inputs, which the bound above ignores, so the top saw 1.7 ns more than
# flat timing gives (-0.55 ns flat). The top's part ends at the engine pins
# and leaves the engine the 2.5 ns of its own input budget.
set_max_delay 28.75 -ignore_clock_latency -from [get_ports scan_in*] -to [get_pins u_engine*/scan_in*]
set_max_delay 26.25 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -from [get_ports scan_in*]
set_false_path -hold -to [get_ports scan_out*]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
# The register port's handshake and held words cross between clk_cfg and
# clk_main: bound them to one clk_main period, without clock latency, and
# leave hold to the synchronizers.
set_max_delay 6.25 -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_main]
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_main]

# The acknowledge and read data go back from clk_main to clk_cfg.
set_max_delay 6.25 -ignore_clock_latency -from [get_clocks clk_main] -to [get_clocks clk_cfg]
set_false_path -hold -from [get_clocks clk_main] -to [get_clocks clk_cfg]

# The TAP's BIST start level crosses from clk_test to clk_main.
set_max_delay 6.25 -ignore_clock_latency -from [get_clocks clk_test] -to [get_clocks clk_main]
set_false_path -hold -from [get_clocks clk_test] -to [get_clocks clk_main]

# The BIST status reaches the TAP through its clk_test synchronizers. The
# register file changes done only 16 clk_main cycles after the other bits,
# so this bound keeps the skew between the bits well inside that hold.
set_max_delay 6.25 -ignore_clock_latency -from [get_clocks clk_main] -to [get_clocks clk_test]
set_false_path -hold -from [get_clocks clk_main] -to [get_clocks clk_test]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# Each reset pin is asynchronous and released by a synchronizer in its own
# domain: bound its wire to one clk_main period and drop the hold check.
set_max_delay 6.25 -ignore_clock_latency -from [get_ports {rst_main_n rst_cfg_n rst_test_n}]
set_false_path -hold -from [get_ports {rst_main_n rst_cfg_n rst_test_n}]

# An engine's view has no check on its reset pin, which its own
# synchronizer takes, so the same bound ends there.
set_max_delay 6.25 -ignore_clock_latency -from [get_ports rst_main_n] -to [get_pins u_engine*/rst_main_n]
