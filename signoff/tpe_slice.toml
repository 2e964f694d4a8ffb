# ============================================================================
# tpe_slice.toml : sign-off configuration of the slice partition
# ============================================================================
include = "signoff/tpe_slice.limits.toml"
design  = "designs/tpe_slice.json"

[files]
synth = "build/tpe_slice/synth/tpe_slice.v"
def   = "build/tpe_slice/final/tpe_slice.def"
gds   = "build/tpe_slice/final/tpe_slice.gds"

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[mode]]
name = "func"
sdc  = ["constraints/tpe_slice.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tpe_slice.shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Every slice port keeps 40% of the 1.25 ns period inside the slice and
# leaves 60% to the top, in each of the four placed copies
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.75]
output_ns = [0.0, 0.75]

# every port in scan shift, as at the top
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

# clock driver, as at the top's pins
[[timing.port]]
name   = ["clk"]
driver = "BUFx4_ASAP7_75t_R"

# drivers and loads of the top's port registers
[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched by location after global placement; the RTL ties scan_out low and leaves scan_in unread"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the slice holds no synchronizer or clock mux for test_mode to bypass; the port is kept so that every slice has the top's full test interface"
