# ============================================================================
# tpe_top.toml : sign-off configuration of the top level
# ============================================================================
include = "signoff/tpe_top.limits.toml"
design  = "designs/tpe_top.json"

[files]
synth = "build/tpe_top/synth/tpe_top.v"
def   = "build/tpe_top/final/tpe_top.def"
gds   = "build/tpe_top/final/tpe_top.gds"

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "tpe_slice"
lef  = "build/tpe_slice/views/tpe_slice.lef"
gds  = "build/tpe_slice/final/tpe_slice.gds"
lib  = { slow = "build/tpe_slice/views/tpe_slice_SS.lib", typical = "build/tpe_slice/views/tpe_slice_TT.lib", fast = "build/tpe_slice/views/tpe_slice_FF.lib" }

[[mode]]
name = "func"
sdc  = ["constraints/tpe_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tpe_top.shift.sdc"]
