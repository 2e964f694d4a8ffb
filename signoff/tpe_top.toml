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
report = "build/signoff/tpe_slice/report.json"

[[mode]]
name = "func"
sdc  = ["constraints/tpe_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tpe_top.shift.sdc"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the top's chains 20 to 25 are stitched by location after placement, where the RTL ties their outputs low and leaves their inputs unread; the slices' chains are wired in the RTL"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["cpl_data[63]"]
reason = "bit 63 of a completion event is 0 (Caxito-TPE interface, section 5.3)"

[[allow]]
what   = "unread_input"
names  = [
  "arr_data[59]", "arr_data[60]", "arr_data[61]", "arr_data[62]", "arr_data[63]", "arr_data[64]", "arr_data[65]", "arr_data[66]",
  "arr_data[67]", "arr_data[68]", "arr_data[69]", "arr_data[70]", "arr_data[71]", "arr_data[72]", "arr_data[73]", "arr_data[74]",
  "arr_data[75]", "arr_data[76]", "arr_data[77]", "arr_data[78]", "arr_data[79]", "arr_data[80]", "arr_data[81]", "arr_data[82]",
  "arr_data[83]", "arr_data[84]", "arr_data[85]", "arr_data[86]", "arr_data[87]", "arr_data[88]", "arr_data[89]", "arr_data[90]",
  "arr_data[91]", "arr_data[92]", "arr_data[93]", "arr_data[94]", "arr_data[95]", "arr_data[96]", "arr_data[97]", "arr_data[98]",
  "arr_data[99]", "arr_data[100]", "arr_data[101]", "arr_data[102]", "arr_data[103]", "arr_data[104]", "arr_data[105]", "arr_data[106]",
  "arr_data[107]", "arr_data[108]", "arr_data[109]", "arr_data[110]", "arr_data[111]", "arr_data[112]", "arr_data[113]", "arr_data[114]",
  "arr_data[115]", "arr_data[116]", "arr_data[117]", "arr_data[118]", "arr_data[119]", "arr_data[120]", "arr_data[121]", "arr_data[122]",
  "arr_data[123]", "arr_data[124]", "arr_data[125]", "arr_data[126]", "arr_data[127]",
]
reason = "arrival bits 127 to 59 are not used and are ignored (Caxito-TPE interface, section 5.1)"

[[allow]]
what   = "unread_input"
names  = ["ahb_trans[0]"]
reason = "only NONSEQ and SEQ start a transfer, and both have HTRANS[1] set; every other type is idle (Caxito-TPE interface, section 8.1)"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
# Core reset: asserted asynchronously into the reset synchronizer, which
# releases it on clk. In test mode it bypasses the synchronizer.
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset_sync.meta", "u_reset_sync.stage"]
modes  = ["func"]
reason = "rst_n asserts the two synchronizer flops asynchronously and is released through them on clk (Caxito-TPE interface, section 9.1)"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["func"]
reason = "synthesis builds the test-mode bypass of the core reset as OA222 (A !test_mode|!rst_n, B test_mode|timed, C !rst_n|timed); with test_mode = 0 it gives timed & (timed | !rst_n) = timed, so the C term is a consensus term that reaches the core registers structurally and carries no function"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "in test mode rst_n reaches every core register directly from its pin, as the interface allows, and is held inactive during shift (Caxito-TPE interface, section 12)"

# Bridge handshake: request and resynchronization toggles from the fabric
# side, response, acknowledge and core-ready levels from the core side,
# each through a two-flop synchronizer
[[crossing]]
scheme = "synchroniser"
from   = ["u_bridge.req_toggle", "u_bridge.resync_req", "u_bridge.rsp_toggle", "u_bridge.resync_ack", "u_cfg.core_ready"]
reason = "level and toggle handshake of the bridge; each toggle changes only after the other side has seen the previous one"

# Bridge data: held until the far side has taken it
[[crossing]]
scheme = "qualified"
from   = ["u_bridge.core_target", "u_bridge.core_addr", "u_bridge.core_write", "u_bridge.core_wdata"]
reason = "the request registers load only with a new request toggle and hold until the core side has seen it through u_bridge.u_req_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg.result"]
reason = "the result register loads before the response toggle changes and holds until the fabric side has seen it through u_bridge.u_rsp_sync"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# Feed points as the power grid stage writes them: each bump stands over a
# crossing of an M9 strap and an M8 strap of its own net, and each rail's
# bumps form a 40 um lattice whose lowest row lies next to the south edge
# (VDD from 15 um, VSS from 5 um). Each slice counts with its own run's
# power, in which every SRAM is taken at 3 mW.
[power]
sources.VDD = [
  ["M9", 14.048, 15.000], ["M9", 14.048, 55.000], ["M9", 14.048, 95.000],
  ["M9", 14.048, 135.000], ["M9", 14.048, 175.000], ["M9", 14.048, 215.000],
  ["M9", 14.048, 255.000], ["M9", 14.048, 295.000], ["M9", 14.048, 335.000],
  ["M9", 14.048, 375.000], ["M9", 54.048, 15.000], ["M9", 54.048, 55.000],
  ["M9", 54.048, 95.000], ["M9", 54.048, 135.000], ["M9", 54.048, 175.000],
  ["M9", 54.048, 215.000], ["M9", 54.048, 255.000], ["M9", 54.048, 295.000],
  ["M9", 54.048, 335.000], ["M9", 54.048, 375.000], ["M9", 94.048, 15.000],
  ["M9", 94.048, 55.000], ["M9", 94.048, 95.000], ["M9", 94.048, 135.000],
  ["M9", 94.048, 175.000], ["M9", 94.048, 215.000], ["M9", 94.048, 255.000],
  ["M9", 94.048, 295.000], ["M9", 94.048, 335.000], ["M9", 94.048, 375.000],
  ["M9", 134.048, 15.000], ["M9", 134.048, 55.000], ["M9", 134.048, 95.000],
  ["M9", 134.048, 135.000], ["M9", 134.048, 175.000], ["M9", 134.048, 215.000],
  ["M9", 134.048, 255.000], ["M9", 134.048, 295.000], ["M9", 134.048, 335.000],
  ["M9", 134.048, 375.000], ["M9", 174.048, 15.000], ["M9", 174.048, 55.000],
  ["M9", 174.048, 95.000], ["M9", 174.048, 135.000], ["M9", 174.048, 175.000],
  ["M9", 174.048, 215.000], ["M9", 174.048, 255.000], ["M9", 174.048, 295.000],
  ["M9", 174.048, 335.000], ["M9", 174.048, 375.000], ["M9", 214.048, 15.000],
  ["M9", 214.048, 55.000], ["M9", 214.048, 95.000], ["M9", 214.048, 135.000],
  ["M9", 214.048, 175.000], ["M9", 214.048, 215.000], ["M9", 214.048, 255.000],
  ["M9", 214.048, 295.000], ["M9", 214.048, 335.000], ["M9", 214.048, 375.000],
]
sources.VSS = [
  ["M9", 34.048, 5.000], ["M9", 34.048, 45.000], ["M9", 34.048, 85.000],
  ["M9", 34.048, 125.000], ["M9", 34.048, 165.000], ["M9", 34.048, 205.000],
  ["M9", 34.048, 245.000], ["M9", 34.048, 285.000], ["M9", 34.048, 325.000],
  ["M9", 34.048, 365.000], ["M9", 74.048, 5.000], ["M9", 74.048, 45.000],
  ["M9", 74.048, 85.000], ["M9", 74.048, 125.000], ["M9", 74.048, 165.000],
  ["M9", 74.048, 205.000], ["M9", 74.048, 245.000], ["M9", 74.048, 285.000],
  ["M9", 74.048, 325.000], ["M9", 74.048, 365.000], ["M9", 114.048, 5.000],
  ["M9", 114.048, 45.000], ["M9", 114.048, 85.000], ["M9", 114.048, 125.000],
  ["M9", 114.048, 165.000], ["M9", 114.048, 205.000], ["M9", 114.048, 245.000],
  ["M9", 114.048, 285.000], ["M9", 114.048, 325.000], ["M9", 114.048, 365.000],
  ["M9", 154.048, 5.000], ["M9", 154.048, 45.000], ["M9", 154.048, 85.000],
  ["M9", 154.048, 125.000], ["M9", 154.048, 165.000], ["M9", 154.048, 205.000],
  ["M9", 154.048, 245.000], ["M9", 154.048, 285.000], ["M9", 154.048, 325.000],
  ["M9", 154.048, 365.000], ["M9", 194.048, 5.000], ["M9", 194.048, 45.000],
  ["M9", 194.048, 85.000], ["M9", 194.048, 125.000], ["M9", 194.048, 165.000],
  ["M9", 194.048, 205.000], ["M9", 194.048, 245.000], ["M9", 194.048, 285.000],
  ["M9", 194.048, 325.000], ["M9", 194.048, 365.000],
]

# ----------------------------------------------------------------------------
# Extra benches
# ----------------------------------------------------------------------------
# Posts beyond the credit on one counter of slice 0 with rel_ready low fill
# the release queue, which the main bench never does
[[extra_bench]]
top      = "tpe_queue_tb"
files    = ["tests/queue/tpe_queue_tb.sv"]
plusargs = ["+ready=steady", "+ready=random +seed=1"]

# Release bursts on up to 64 counters of slice 0 beside arrival streams,
# posts that join or walk, and COUNT reads, which the main bench never makes
[[extra_bench]]
top      = "tpe_burst_tb"
files    = ["tests/bursts/tpe_burst_tb.sv"]
plusargs = ["+test=rate", "+test=overflow", "+test=stream", "+test=walks", "+test=reads"]

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------
[[coverage.exclude]]
module = "tpe_slice_defer"
text   = ["end else if (slot_post_resolve) begin"]
reason = "the post enters K1 at the edge that grants it, so it always resolves in the first cycle of POST_SLOT and the state never waits there"

# ----------------------------------------------------------------------------
# Latency
# ----------------------------------------------------------------------------
# The cycle counts that integrators have, below the specification's bounds
# of 10 and 15, so that no change adds a cycle unseen
[[goal]]
figure = "bench_completion_latency_cycles"
max    = 8

[[goal]]
figure = "bench_release_latency_cycles"
max    = 12
