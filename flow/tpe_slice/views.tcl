# ============================================================================
# views.tcl : abstract LEF and one corner's timing view
# ============================================================================
source flow/common/session.tcl
source flow/tpe_slice/config.tcl
set_thread_count $thread_count

# One corner a session: with several loaded, every view takes the slow
# corner's clock-to-output and hides hold misses at the top.
set corner [env_or VIEW_CORNER SS]
if {$corner ni {SS TT FF}} {
  error "VIEW_CORNER is $corner, not one of SS, TT and FF"
}
set cell_libs [string map [list _SS_ _${corner}_] $cell_libs]
foreach lib $cell_libs {
  if {![file exists $lib]} {
    error "no $corner view $lib"
  }
}

open_stage final

set out [file join $build_dir views]
file mkdir $out

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# The routed slice has wires on M1 to M6 over its whole area, so the
# abstract blocks every one of them and leaves M7 to the top.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers [file join $out $design_name.lef]
}

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------
# The top's own cells drive the slice pins, so the view is written without
# the SDC's driving cells, which would count into every arc. The top derates
# the slice as one cell, so the view carries no derate of its own.
set views_without_drivers 1
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
unset_timing_derate
source $platform_dir/setRC.tcl
read_spef [stage_file final spef]

write_timing_model -library_name ${design_name}_$corner -cell_name $design_name \
  [file join $out ${design_name}_$corner.lib]
