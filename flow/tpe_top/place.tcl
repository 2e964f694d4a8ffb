# ============================================================================
# place.tcl : timing-driven placement and repair
# ============================================================================
source flow/common/session.tcl
source flow/tpe_top/config.tcl
set_thread_count $thread_count

open_stage scan

# ----------------------------------------------------------------------------
# Timing setup
# ----------------------------------------------------------------------------
# The SDC carries the uncertainty and the 5% derates
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
global_placement -timing_driven -density $place_density

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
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
