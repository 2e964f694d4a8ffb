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

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------
[[coverage.exclude]]
module = "tpe_slice_defer"
text   = ["end else if (slot_post_resolve) begin"]
reason = "the post enters K1 at the edge that grants it, so it always resolves in the first cycle of POST_SLOT and the state never waits there"

[[coverage.exclude]]
module = "tpe_slice_defer"
text   = ["if (!queue_full) begin"]
reason = "the release queue is full only with all 64 store entries released and none read out, but the first release is read into the empty egress at once, and the credit rule keeps every other posted descriptor of the slice within the same 64 (Caxito-TPE interface, section 7.3)"
