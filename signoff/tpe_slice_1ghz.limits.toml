# tpe_slice at the 1 GHz speed grade: the reassembly slice, hardened once and
# placed four times, on the outline and supply of the 800 MHz part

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

# each SRAM is taken at 3 mW at 800 MHz for IR analysis; its power follows
# its access rate, so 3.75 mW at 1 GHz
[power]
macro_mw = { fakeram_256x64 = 3.75, fakeram7_64x256 = 3.75 }

# core clock in the functional mode: 1 GHz grade
[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

# scan shift at 100 MHz, as in the 800 MHz part
[[timing.clock]]
name           = ["clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# the outline of the 800 MHz part, fixed at RTL freeze: 89.856 x 188.73 um
[[goal]]
figure = "die_area_um2"
min    = 16958
max    = 16959
