# ============================================================================
# route.tcl : global route, repair and detailed route
# ============================================================================
source flow/common/session.tcl
source flow/common/route.tcl
source flow/common/spares.tcl
source flow/tpe_top/config.tcl
source flow/tpe_top/stages.tcl
set_thread_count $thread_count

open_corners clock

read_built_constraints
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers

set out [file join $build_dir route]
file mkdir $out

# ----------------------------------------------------------------------------
# Setup repair on the placement
# ----------------------------------------------------------------------------
# The clock stage's setup repair starts on a miss, buffers its way out and
# takes out only part of the buffers that do not pay; a second call in the
# same session finds nothing to do. A call in a session of its own took out
# another 1,689 of them for 19 ps more setup slack.
#
# Setup repair also mends hold misses of its estimate, where it left 54 and
# 12 spare chains at the egress skid registers, so hold at the slices'
# outputs is set aside while it runs. Other hold chains stay: with hold set
# aside at every register, it took out the south input chains as buffers
# that did not pay, and the hold stage's repair to its margin then left
# flat hold at -2.2 ps there.
proc repair_setup_alone {} {
  set outputs [slice_outputs]
  set_false_path -hold -through $outputs
  repair_timing -setup
  unset_path_exceptions -hold -through $outputs
}

estimate_parasitics -placement
repair_setup_alone
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $out/congestion.rpt -verbose

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------
# Setup only: a design repair on routes buffers the nets that run over the
# slices for edge rates that no limit asks for, thousands of them.
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
global_route -start_incremental
repair_setup_alone
detailed_placement
global_route -end_incremental -congestion_report_file $out/congestion_repaired.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# A call that stops with violations left goes on from its wires in the next
for {set call 1} {$call <= $route_calls_most} {incr call} {
  detailed_route -output_drc $out/route_drc.rpt -or_seed $route_seed -verbose 1
  set violations [route_violations $out/route_drc.rpt]
  puts "detailed route call $call: $violations violations"
  if {$violations == 0} {
    break
  }
}

check_antennas -report_file $out/antennas.rpt

check_kept_cells [ord::get_db_block] [concat $revision_cells $spare_cells_kept]
save_stage route
