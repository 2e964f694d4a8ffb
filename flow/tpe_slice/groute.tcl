# ============================================================================
# groute.tcl : global route and timing repair on its wires
# ============================================================================
source flow/common/session.tcl
source flow/common/spares.tcl
source flow/tpe_slice/config.tcl
source flow/tpe_slice/corners.tcl
set_thread_count $thread_count

open_stage_corners cts

set out [file join $build_dir groute]
file mkdir $out

# ----------------------------------------------------------------------------
# Timing setup
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $signal_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Without -allow_congestion an overflow stops the stage. The router writes
# its congestion report only where gcells overflow.
file delete $out/congestion.rpt $out/congestion_repaired.rpt
global_route -congestion_iterations $route_rounds -congestion_report_file $out/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
read_enable_free_sdc
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin -cap_margin $slew_margin

read_sdc $sdc_file
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $groute_setup_margin
set hold_cells [repair_functional_hold $groute_hold_margin]

read_enable_free_sdc
estimate_parasitics -global_routing
set shift_hold_cells [repair_hold $shift_hold_margin]
detailed_placement
check_placement -verbose

# An incremental route of the repaired nets left a few gcells over their
# adjusted capacity beside the post and release logic. A full route of the
# repaired placement, with the router's rounds not cut short, clears them.
global_route -congestion_iterations $route_rounds \
  -congestion_report_file $out/congestion_repaired.rpt -verbose

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
read_sdc $sdc_file
estimate_parasitics -global_routing
puts "hold cells at global route: $hold_cells in the functional mode, $shift_hold_cells in scan shift"
report_sram_gates
foreach corner $timing_corners {
  report_checks -path_delay min_max -corner $corner -group_path_count 1 -format end -digits 1
}
report_checks -path_delay max -group_path_count 5 -digits 1 > $out/timing_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
report_clock_skew
report_design_area

# Detailed routing starts only from a route without overflow that nearly
# meets setup
foreach report {congestion.rpt congestion_repaired.rpt} {
  if {[file exists $out/$report] && [file size $out/$report] > 0} {
    error "global route overflows, see $out/$report"
  }
}
set worst_setup [sta::worst_slack -max]
puts [format "worst setup slack at global route %.1f ps" $worst_setup]
if {$worst_setup < $groute_slack_limit} {
  error [format "setup misses by %.1f ps at global route, more than the limit of %.1f ps" \
           [expr {-$worst_setup}] [expr {-$groute_slack_limit}]]
}

check_spares [ord::get_db_block] [expr {$spare_columns * $spare_rows}]
save_stage groute
