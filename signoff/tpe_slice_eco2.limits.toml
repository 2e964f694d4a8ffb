# tpe_slice_eco2: the slice of release 1.3, changed on metal and via layers only from the routed slice of release 1.2; the limits of tpe_slice

kind = "block"
kit  = "asap7"

# planned size: twice the estimate of 24,000 cells
cells = 48000

# static drop: 1.0% of the 3% per rail inside the slice, 2.0% at the top
[limits]
ir_drop_pct = 1.0

# slices route and supply on M1 to M6; the top owns M7 to M9
[routing]
top_layer        = "M6"
top_supply_layer = "M6"

# each SRAM is taken at 3 mW for IR analysis
[power]
macro_mw = { fakeram_256x64 = 3.0, fakeram7_64x256 = 3.0 }

# core clock in the functional mode
[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 1.25
uncertainty_ns = [0.008, 0.030]

# scan shift at 100 MHz
[[timing.clock]]
name           = ["clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# outline fixed at RTL freeze: 89.856 x 188.73 um, 53% utilization
[[goal]]
figure = "die_area_um2"
min    = 16958
max    = 16959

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
