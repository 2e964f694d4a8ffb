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
