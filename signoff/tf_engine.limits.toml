# tf_engine: fitting-engine partition, limits from the specification

kind = "block"
kit  = "ihp-sg13g2"

# planned size: twice the engine's 78,000 cells of the trial netlist, which
# replaces the first estimate of 28,000
cells = 156000

[limits]
# 2% at 1.25 times full load is 1.6% at full load; the engine's share is 0.5%
ir_drop_pct = 0.5

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

# main clock in the functional and memory BIST modes
[[timing.clock]]
name           = "clk_main"
modes          = ["func", "mbist"]
period_ns      = 6.25
uncertainty_ns = [0.05, 0.19]

# test clock on the clk_main pin in scan shift
[[timing.clock]]
name           = "clk_test"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.19]

# outline at 62% starting utilization (synthesized cells with scan and 1%
# spare cells over the rows) for the netlist with the window overlap:
# 1645.92 x 1893.78 um (3,117,000 um2), with two rows of margin
[[goal]]
figure = "die_area_um2"
max    = 3130000
