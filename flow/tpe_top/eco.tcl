# ============================================================================
# eco.tcl : functional ECO of the top on its routed database
# ============================================================================
source flow/common/session.tcl
source flow/common/route.tcl
source flow/common/eco.tcl
source flow/tpe_top/config.tcl
source flow/tpe_top/stages.tcl
set_thread_count $thread_count

# The start is the final stage of the earlier release, read with this
# release's slice views. The result is this release's final stage.
set start_dir  [env_or ECO_START_DIR build/tpe_top]
set patch_file [env_or ECO_PATCH build/eco/tpe_top/patch/patch.tcl]
set eco_dir    $build_dir
set out        [file join $eco_dir final]
file mkdir $out

set build_dir $start_dir
open_corners final
puts "ECO start database: [stage_file final odb], slice views $slice_views"
set build_dir $eco_dir

read_built_constraints
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers
set eco_route_options [list -or_seed $route_seed]

proc worst_slacks {} {
  set slacks {}
  foreach corner $::timing_corners {
    lappend slacks [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]
  }
  return $slacks
}

# ----------------------------------------------------------------------------
# Netlist edits, placement and route
# ----------------------------------------------------------------------------
lassign [eco_apply $patch_file $out] displaced_count routed_count

# ----------------------------------------------------------------------------
# Timing after the change
# ----------------------------------------------------------------------------
# A miss that the change leaves stops the stage, since repair here would
# move cells that the ECO keeps.
extract_parasitics -ext_model_file $rc_rules
write_spef $out/$design_name.spef
read_spef $out/$design_name.spef
set slacks [worst_slacks]
puts "ECO: worst setup and hold at SS and FF: $slacks"
foreach value $slacks {
  if {$value < 0} {
    error "ECO: the change leaves a timing miss: $slacks"
  }
}

# ----------------------------------------------------------------------------
# Fill and database
# ----------------------------------------------------------------------------
lassign [eco_fill_and_save $out] antenna_violations route_violations

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
set summary [open $out/summary.txt w]
foreach corner $timing_corners {
  foreach {side label} {max setup min hold} {
    foreach clock {clk hclk} {
      with_output_to_variable text {
        report_checks -path_delay $side -corner $corner -path_group $clock -format slack_only -digits 3
      }
      if {![regexp "$clock\\s+(-?\[0-9.\]+)" $text -> value]} {
        error "no $label slack of $clock at $corner in: $text"
      }
      puts $summary [format "%-30s %10.1f ps" "worst $label slack $clock $corner" $value]
    }
  }
}
puts $summary [format "%-30s %10d" "cells added" [llength $::eco_new_cells]]
puts $summary [format "%-30s %10d" "cells removed" [llength $::eco_removed]]
puts $summary [format "%-30s %10d" "fillers displaced" $displaced_count]
puts $summary [format "%-30s %10d" "nets routed" $routed_count]
puts $summary [format "%-30s %10d" "router violations" $route_violations]
puts $summary [format "%-30s %10d" "antenna violations" $antenna_violations]
close $summary
set handle [open $out/summary.txt]
puts [read $handle]
close $handle
