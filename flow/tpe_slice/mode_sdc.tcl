# ============================================================================
# mode_sdc.tcl : one mode's constraints as written for the routed slice
# ============================================================================
source flow/common/session.tcl
source flow/tpe_slice/config.tcl

set mode [env_or SDC_MODE func]
if {$mode ni {func shift}} {
  error "SDC_MODE is $mode, not func or shift"
}

open_stage final

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------
# The port budgets count from the clock's mean arrival on the routed tree, so
# the parasitics are read before the SDC measures it, as in sign-off.
source $platform_dir/setRC.tcl
read_spef [stage_file final spef]

set ::clock_tree_built 1
read_sdc constraints/$design_name.$mode.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Written constraints
# ----------------------------------------------------------------------------
set out [file join $build_dir views]
file mkdir $out
write_sdc -no_timestamp [file join $out $design_name.$mode.sdc]
