# tpe_top_eco2: the top of release 1.3, with the changed slice, changed on metal and via layers only from the routed top of release 1.2; the limits of tpe_top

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

# longest bound on the clock-domain crossings and asynchronous resets
[timing]
max_delay_ns = 1.25

# core clock in the functional mode
[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 1.25
uncertainty_ns = [0.008, 0.030]

# fabric clock in the functional mode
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

# south edge: arrivals, posts, completions and releases
[[timing.port]]
name      = ["arr_*", "post_*", "cpl_*", "rel_*"]
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.55]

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
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.55]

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

# sustained workload: arrival events accepted per cycle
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

# outline fixed at RTL freeze: 228.096 x 387.45 um, from the slice outline,
# the 48.384 um spine and the 9.99 um channel
[[goal]]
figure = "die_area_um2"
min    = 88375
max    = 88376

# metal-only change: every cell of the start stays, of the same size, in the same place
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0
