# ------------------------------------------------------------------------------
# nce_top_3to1.limits.toml : engine limits, 3 to 1 engine outline
# ------------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"

# Twice the 17,000-cell top estimate
cells = 34000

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
# Port budgets, functional mode
# ------------------------------------------------------------------------------

# The neighbours' delays are those of the 1.125 GHz engine, so the budgets
# stay in ps and the engine's own share of each port path shrinks

# Slice data ports, adjacent arrays
[[timing.port]]
name      = ["srd_*", "swr_*"]
modes     = ["func"]
input_ns  = [0.0, 0.360]
output_ns = [0.0, 0.360]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5

# Coherent-write reports from the tag pipeline
[[timing.port]]
name      = "cwr_*"
modes     = ["func"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5

# Register, translation and completion ports, distant mesh stop
[[timing.port]]
name      = ["reg_*", "ptw_*", "cpl_*"]
modes     = ["func"]
input_ns  = [0.0, 0.480]
output_ns = [0.0, 0.480]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

# Reset and scan ports in functional mode
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.480]
output_ns = [0.0, 0.480]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

# ------------------------------------------------------------------------------
# Port budgets, scan shift at 100 MHz
# ------------------------------------------------------------------------------

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

# ------------------------------------------------------------------------------
# Power and routing
# ------------------------------------------------------------------------------

# Top share of the 3% static drop
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

# 3 mW per macro at full rate of 1.125 GHz, scaled to 1.25 GHz
[power]
macro_mw = { fakeram7_64x256 = 3.34, fakeregfile_128x64 = 3.34, fakeregfile_64x64 = 3.34 }

# ------------------------------------------------------------------------------
# Throughput from the testbench workload
# ------------------------------------------------------------------------------

# Lines per 1,000 cycles over 4,096 steady-state cycles, single-source stream
[[goal]]
figure = "bench_single_lines_per_kcycle"
min    = 1000

# Lines per 1,000 cycles over 4,096 steady-state cycles, two-source stream
[[goal]]
figure = "bench_dual_lines_per_kcycle"
min    = 500

# ------------------------------------------------------------------------------
# Outline of the derivative's slice
# ------------------------------------------------------------------------------

# 543.024 x 180.900 um strip, 3.0 to 1: 10,056 sites by 670 rows
[[goal]]
figure = "die_width_um"
min    = 543.02
max    = 543.03

[[goal]]
figure = "die_height_um"
min    = 180.89
max    = 180.91

[[goal]]
figure = "die_area_um2"
min    = 98232
max    = 98234

# ------------------------------------------------------------------------------
# Power at the workload, 1.25 GHz
# ------------------------------------------------------------------------------

# Engine with its four lanes, as the low-power revision, the 3.34 mW per
# macro of the drop assumption included
[[goal]]
figure = "power_mw"
max    = 180
