# tf_top: track fitter top level, limits from the specification

kind = "block"
kit  = "ihp-sg13g2"

# planned size of the top's own logic: twice its estimate of 24,000 cells
cells = 48000

[limits]
# 2% at 1.25 times full load is 1.6% at full load; the top's share is 1.1%
ir_drop_pct = 1.1

[routing]
top_layer        = "TopMetal1"
top_supply_layer = "TopMetal2"

# clocks
[[timing.clock]]
name           = "clk_main"
modes          = ["func", "mbist"]
period_ns      = 6.25
uncertainty_ns = [0.05, 0.19]

[[timing.clock]]
name           = "clk_cfg"
modes          = ["func", "mbist"]
period_ns      = 25.0
uncertainty_ns = [0.05, 0.19]

[[timing.clock]]
name           = "clk_test"
modes          = ["func", "shift", "mbist"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.19]

# clocks, resets and static test controls
[[timing.port]]
name      = ["clk_*", "rst_*", "test_mode", "scan_en"]
modes     = ["func", "shift", "mbist"]
driver    = "sg13g2_buf_4"

# hit streams
[[timing.port]]
name      = ["hit_*"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 2.5]
driver    = "sg13g2_buf_2"
load_ff   = 20.0

# segment link
[[timing.port]]
name      = ["seg_*"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 2.8]
output_ns = [0.0, 2.8]
driver    = "sg13g2_buf_2"
load_ff   = 20.0

# register port, half the clk_cfg period each way
[[timing.port]]
name      = ["cfg_*"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 12.5]
output_ns = [0.0, 12.5]
driver    = "sg13g2_buf_2"
load_ff   = 20.0

# test access port, half the clk_test period each way
[[timing.port]]
name      = ["tap_*"]
modes     = ["func", "shift", "mbist"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver    = "sg13g2_buf_2"
load_ff   = 20.0

# scan data, half the clk_test period each way
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["shift"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver    = "sg13g2_buf_2"
load_ff   = 20.0

# throughput of the full-load workload
[[goal]]
figure = "bench_lane_update_interval"
max    = 4.0

[[goal]]
figure = "bench_hits_dropped"
max    = 0

[[goal]]
figure = "bench_windows_late"
max    = 0

# outline at 62% starting utilization: the freeze die of 3.661 x 4.399 mm
# grows by two engine heights of 86.9 um (16.74 mm2); the north strip
# returns between nothing and about 140 um of that, as the top's units are
# placed by strip, and the bound leaves about 60 um of die height above
# the case in which it returns nothing
[[goal]]
figure = "die_area_um2"
max    = 17000000
