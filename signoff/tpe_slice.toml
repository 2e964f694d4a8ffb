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
# The first entry that names a port binds it, so the input groups with a
# least input delay of their own stand ahead of the entries for every port.

# arrivals in func, least input delay from the top's earliest arrival
# (Caxito-TPE specification, section 7.1)
[[timing.port]]
name      = ["arr_valid", "arr_data*"]
modes     = ["func"]
input_ns  = [0.030, 0.9]

# posts in func, least input delay from the top's earliest arrival
# (Caxito-TPE specification, section 7.1)
[[timing.port]]
name      = ["post_valid", "post_data*"]
modes     = ["func"]
input_ns  = [0.040, 0.9]

# completion ready in func, least input delay from the top's earliest arrival
# (Caxito-TPE specification, section 7.1)
[[timing.port]]
name      = ["cpl_ready"]
modes     = ["func"]
input_ns  = [0.005, 0.9]

# release ready in func, least input delay from the top's earliest arrival
# (Caxito-TPE specification, section 7.1)
[[timing.port]]
name      = ["rel_ready"]
modes     = ["func"]
input_ns  = [0.015, 0.9]

# configuration requests in func, least input delay from the top's earliest arrival
# (Caxito-TPE specification, section 7.1)
[[timing.port]]
name      = ["cfg_req_valid", "cfg_req_write", "cfg_req_addr*", "cfg_req_wdata*"]
modes     = ["func"]
input_ns  = [0.030, 0.9]

# reset in func, least input delay from the top's earliest arrival
# (Caxito-TPE specification, section 7.1)
[[timing.port]]
name      = ["rst_n"]
modes     = ["func"]
input_ns  = [0.080, 0.9]

# arrivals in shift, least input delay from the top's earliest arrival
# (Caxito-TPE specification, section 7.1)
[[timing.port]]
name      = ["arr_valid", "arr_data*"]
modes     = ["shift"]
input_ns  = [0.030, 3.0]

# posts in shift, least input delay from the top's earliest arrival
# (Caxito-TPE specification, section 7.1)
[[timing.port]]
name      = ["post_valid", "post_data*"]
modes     = ["shift"]
input_ns  = [0.040, 3.0]

# completion ready in shift, least input delay from the top's earliest arrival
# (Caxito-TPE specification, section 7.1)
[[timing.port]]
name      = ["cpl_ready"]
modes     = ["shift"]
input_ns  = [0.005, 3.0]

# release ready in shift, least input delay from the top's earliest arrival
# (Caxito-TPE specification, section 7.1)
[[timing.port]]
name      = ["rel_ready"]
modes     = ["shift"]
input_ns  = [0.015, 3.0]

# configuration requests in shift, least input delay from the top's earliest arrival
# (Caxito-TPE specification, section 7.1)
[[timing.port]]
name      = ["cfg_req_valid", "cfg_req_write", "cfg_req_addr*", "cfg_req_wdata*"]
modes     = ["shift"]
input_ns  = [0.030, 3.0]

# reset in shift, least input delay from the top's earliest arrival
# (Caxito-TPE specification, section 7.1)
[[timing.port]]
name      = ["rst_n"]
modes     = ["shift"]
input_ns  = [0.080, 3.0]

# Every slice port keeps 350 ps inside the slice for an input and 400 ps for
# an output at both speed grades, and leaves the rest of the 1.25 ns period
# to the top, in each of the four placed copies. The scan and test inputs
# keep a least input delay of 0, as at the top.
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.9]
output_ns = [0.0, 0.85]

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
names  = ["cfg_req_wdata[21]", "cfg_req_wdata[22]", "cfg_req_wdata[23]", "cfg_req_wdata[24]", "cfg_req_wdata[25]", "cfg_req_wdata[26]", "cfg_req_wdata[27]", "cfg_req_wdata[28]", "cfg_req_wdata[29]", "cfg_req_wdata[30]", "cfg_req_wdata[31]"]
reason = "a COUNT write sets only the count and the overflow bit, bits 20 to 0 (Caxito-TPE interface, section 8.2)"

# ----------------------------------------------------------------------------
# Extra benches
# ----------------------------------------------------------------------------
# Posts beyond the credit on one counter of slice 0 with rel_ready low fill
# the release queue, which the main bench never does. The bench drives the
# top, as the main bench does.
[[extra_bench]]
top      = "tpe_queue_tb"
files    = [
  "rtl/tpe_sync.sv", "rtl/tpe_reset_sync.sv", "rtl/tpe_station.sv", "rtl/tpe_io_south.sv", "rtl/tpe_dispatch.sv",
  "rtl/tpe_merge.sv", "rtl/tpe_revision.sv", "rtl/tpe_ahb_slave.sv", "rtl/tpe_cdc_bridge.sv", "rtl/tpe_cfg.sv",
  "rtl/tpe_top.sv", "tests/queue/tpe_queue_tb.sv",
]
plusargs = ["+ready=steady", "+ready=random +seed=1"]

# Release bursts on up to 64 counters of slice 0 beside arrival streams,
# posts that join or walk, and COUNT reads, which the main bench never makes
[[extra_bench]]
top      = "tpe_burst_tb"
files    = [
  "rtl/tpe_sync.sv", "rtl/tpe_reset_sync.sv", "rtl/tpe_station.sv", "rtl/tpe_io_south.sv", "rtl/tpe_dispatch.sv",
  "rtl/tpe_merge.sv", "rtl/tpe_revision.sv", "rtl/tpe_ahb_slave.sv", "rtl/tpe_cdc_bridge.sv", "rtl/tpe_cfg.sv",
  "rtl/tpe_top.sv", "tests/bursts/tpe_burst_tb.sv",
]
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
