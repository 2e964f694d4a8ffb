# ============================================================================
# route.tcl : detailed route
# ============================================================================
source flow/common/session.tcl
source flow/common/spares.tcl
source flow/tpe_slice/config.tcl
source flow/tpe_slice/corners.tcl
set_thread_count $thread_count

open_stage_corners groute

set out [file join $build_dir route]
file mkdir $out

set ::clock_tree_built 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $signal_layers

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $out/route_drc.rpt -droute_end_iter $route_iterations \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# ----------------------------------------------------------------------------
# Hold on extracted wires
# ----------------------------------------------------------------------------
# The global routes foretell hold at FF a few ps too well. Where the
# extracted wires miss the margin, the hold repair pads those ends and many
# that meet it narrowly, so it runs only then, followed by one more round
# of placement, routing and extraction.
proc extract_wires {} {
  extract_parasitics -ext_model_file $::rc_rules
  write_spef $::out/$::design_name.spef
  read_spef $::out/$::design_name.spef
}

extract_wires
read_enable_free_sdc
set worst_hold [sta::worst_slack -min]
set hold_cells 0
if {$worst_hold < $route_hold_margin} {
  set hold_cells [repair_hold $route_hold_margin]
  detailed_placement
  check_placement -verbose
  global_route -start_incremental
  global_route -end_incremental
  detailed_route -output_drc $out/route_drc.rpt -droute_end_iter $route_iterations \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
  extract_wires
}
puts [format "worst hold on extracted wires %.1f ps, %d hold cells added" $worst_hold $hold_cells]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
read_sdc $sdc_file
foreach corner $timing_corners {
  report_checks -path_delay min_max -corner $corner -group_path_count 1 -format end -digits 1
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

check_spares [ord::get_db_block] [expr {$spare_columns * $spare_rows}]
save_stage route
