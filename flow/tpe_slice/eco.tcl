# ============================================================================
# eco.tcl : functional ECO of the slice on its routed database
# ============================================================================
source flow/common/session.tcl
source flow/common/route.tcl
source flow/common/eco.tcl
source flow/tpe_slice/config.tcl
source flow/tpe_slice/corners.tcl
set_thread_count $thread_count

# The start is the final stage of the earlier release. The result is this
# release's final stage, under its own build folder.
set start_dir  [env_or ECO_START_DIR build/tpe_slice]
set patch_file [env_or ECO_PATCH build/eco/tpe_slice/patch/patch.tcl]
set eco_dir    $build_dir
set out        [file join $eco_dir final]
file mkdir $out

set build_dir $start_dir
open_stage_corners final
puts "ECO start database: [stage_file final odb]"
set build_dir $eco_dir

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

set ::clock_tree_built 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $signal_layers
lassign [split $signal_layers -] bottom_layer top_layer
set eco_route_options [list -droute_end_iter $route_iterations \
                         -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]

proc worst_slacks {} {
  set slacks {}
  foreach corner $::timing_corners {
    lappend slacks [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]
  }
  return $slacks
}

proc extract_wires {} {
  extract_parasitics -ext_model_file $::rc_rules
  write_spef [file join $::out $::design_name.spef]
  read_spef [file join $::out $::design_name.spef]
}

# ----------------------------------------------------------------------------
# Netlist edits, placement and route
# ----------------------------------------------------------------------------
lassign [eco_apply $patch_file $out] displaced_count routed_count

# ----------------------------------------------------------------------------
# Timing after the change
# ----------------------------------------------------------------------------
# Setup in the functional mode, and hold in both modes with scan_en free.
# A miss that the change leaves stops the stage, since repair here would
# move cells that the ECO keeps.
extract_wires
set func_slacks [worst_slacks]
read_enable_free_sdc
set free_slacks [worst_slacks]
puts "ECO: worst setup and hold at SS and FF, func $func_slacks, scan_en free $free_slacks"
foreach value [concat $func_slacks $free_slacks] {
  if {$value < 0} {
    error "ECO: the change leaves a timing miss: func $func_slacks, scan_en free $free_slacks"
  }
}

# ----------------------------------------------------------------------------
# Fill, database and netlist
# ----------------------------------------------------------------------------
lassign [eco_fill_and_save $out] antenna_violations route_violations
write_verilog -remove_cells [concat $filler_cells $tap_cell] $out/$design_name.v

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
read_sdc $sdc_file
set summary [open $out/summary.txt w]
foreach corner $timing_corners {
  puts $summary [format "%-26s %10.1f ps" "worst setup slack $corner" [sta::worst_slack -max -corner $corner]]
  puts $summary [format "%-26s %10.1f ps" "worst hold slack $corner" [sta::worst_slack -min -corner $corner]]
}
set hold_count 0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr hold_count
  }
}
puts $summary [format "%-26s %10d" "hold buffers" $hold_count]
puts $summary [format "%-26s %10d" "cells added" [llength $::eco_new_cells]]
puts $summary [format "%-26s %10d" "cells removed" [llength $::eco_removed]]
puts $summary [format "%-26s %10d" "fillers displaced" $displaced_count]
puts $summary [format "%-26s %10d" "nets routed" $routed_count]
puts $summary [format "%-26s %10d" "router violations" $route_violations]
puts $summary [format "%-26s %10d" "antenna violations" $antenna_violations]
close $summary
set handle [open $out/summary.txt]
puts [read $handle]
close $handle
