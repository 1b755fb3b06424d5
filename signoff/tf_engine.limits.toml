# tf_engine: fitting-engine partition, limits from the specification

kind = "block"
kit  = "ihp-sg13g2"

# planned size: twice the engine's estimate of 28,000 cells
cells = 56000

[limits]
# 2% at 1.25 times full load is 1.6% at full load; the engine's share is 0.6%
ir_drop_pct = 0.6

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
