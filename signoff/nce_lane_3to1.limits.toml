# ------------------------------------------------------------------------------
# nce_lane_3to1.limits.toml : lane limits, 3 to 1 engine outline
# ------------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"

# Twice the 26,000-cell lane estimate
cells = 52000

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.800
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.027]

# ------------------------------------------------------------------------------
# Power and routing
# ------------------------------------------------------------------------------

# Lane share of the 3% static drop
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"

# 3 mW per macro at full rate of 1.125 GHz, scaled to 1.25 GHz
[power]
macro_mw = { fakeram7_64x256 = 3.34 }
