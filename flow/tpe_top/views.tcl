# ============================================================================
# views.tcl : hand-off views of the routed top
# ============================================================================
source flow/common/session.tcl
source flow/tpe_top/config.tcl
source flow/tpe_top/stages.tcl
set_thread_count $thread_count

# One corner a session, so that each view keeps its own corner's delays
set corner [env_or VIEW_CORNER SS]
if {$corner ni {SS TT FF}} {
  error "VIEW_CORNER is $corner, not one of SS, TT and FF"
}
set cell_libs  [lrange [corner_libs $corner] 0 end-1]
set macro_libs [lrange [corner_libs $corner] end end]

open_stage final

set out [file join $build_dir views]
file mkdir $out

# ----------------------------------------------------------------------------
# Abstract, netlist and constraints
# ----------------------------------------------------------------------------
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers [file join $out $design_name.lef]
  write_verilog -remove_cells [concat $filler_cells $tap_cell] [file join $out $design_name.v]
}

read_built_constraints
if {$corner eq "SS"} {
  write_sdc -no_timestamp [file join $out $design_name.sdc]
}

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------
source $platform_dir/setRC.tcl
read_spef [stage_file final spef]
write_timing_model -library_name ${design_name}_$corner -cell_name $design_name \
  [file join $out ${design_name}_$corner.lib]
