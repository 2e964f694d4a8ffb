# tpe_top at the 1 GHz speed grade: spine, AHB-Lite slave and the four slices,
# on the outline and supply of the 800 MHz part

kind = "block"
kit  = "asap7"

# planned size of the top's own logic: twice the estimate of 14,000 cells
cells = 28000

# static drop: 2.0% of the 3% per rail at the top, 1.0% inside each slice
[limits]
ir_drop_pct = 2.0

# the top routes up to M7 and supplies on M8 and M9
[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# longest bound on the clock-domain crossings and asynchronous resets:
# one core period of the grade
[timing]
max_delay_ns = 1.0

# core clock in the functional mode: 1 GHz grade
[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

# fabric clock in the functional mode, 400 MHz as in the 800 MHz part
[[timing.clock]]
name           = ["hclk"]
modes          = ["func"]
period_ns      = 2.5
uncertainty_ns = [0.008, 0.030]

# every clock in scan shift at 100 MHz
[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# south edge: the 800 MHz part's shares of the period (40% in, 44% out)
# at the grade's 1.0 ns
[[timing.port]]
name      = ["arr_*", "post_*", "cpl_*", "rel_*"]
modes     = ["func"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.44]

# east edge: AHB-Lite and its synchronous reset, half of the 2.5 ns fabric period each way
[[timing.port]]
name      = ["ahb_*", "hresetn"]
modes     = ["func"]
input_ns  = [0.0, 1.25]
output_ns = [0.0, 1.25]

# west edge: test ports in the functional mode, held to the south-edge budgets
[[timing.port]]
name      = ["scan_*", "test_mode"]
modes     = ["func"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.44]

# every port in scan shift
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

# clock drivers
[[timing.port]]
name   = ["clk", "hclk"]
driver = "BUFx4_ASAP7_75t_R"

# drivers and loads of the neighbouring blocks
[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# sustained workload: arrival events accepted per cycle, as in the 800 MHz part
[[goal]]
figure = "bench_arrival_rate"
min    = 0.95

# uncontended arrival to completion at the south edge, in clk cycles
[[goal]]
figure = "bench_completion_latency_cycles"
max    = 10

# uncontended completing arrival to released descriptor at the south edge
[[goal]]
figure = "bench_release_latency_cycles"
max    = 15

# the outline of the 800 MHz part: 228.096 x 387.45 um
[[goal]]
figure = "die_area_um2"
min    = 88375
max    = 88376
