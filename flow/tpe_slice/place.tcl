# ============================================================================
# place.tcl : timing-driven placement and repair
# ============================================================================
source flow/common/session.tcl
source flow/tpe_slice/config.tcl
set_thread_count $thread_count

open_stage scan

# ----------------------------------------------------------------------------
# Timing setup
# ----------------------------------------------------------------------------
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
global_placement -timing_driven -density $place_density

# ----------------------------------------------------------------------------
# Scan stitching
# ----------------------------------------------------------------------------
# Chains are stitched here, by location, once the flops have places. Until
# that script exists every SI pin reads its own flop's QN.
if {[file exists $scan_stitch_script]} {
  source $scan_stitch_script
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# The scan enable is held by case analysis in this mode, and its net needs a
# buffer tree all the same.
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_design_area

save_stage place
