# ============================================================================
# mode_sdc.tcl : one mode's constraints as written for a routed level
# ============================================================================
# Runs in OpenROAD on the routed DEF, as the timer of sign-off does. The port
# budgets count from a register picked near the clock's mean arrival, and
# the layout tool picked registers that the timer reaches only on the
# falling edge in shift mode, which left the shift SDC's ports untimed.
source flow/common/session.tcl

set level [env_or SDC_LEVEL ""]
if {$level ni {tpe_slice tpe_top}} {
  error "SDC_LEVEL is '$level', not tpe_slice or tpe_top"
}
source flow/$level/config.tcl

set mode [env_or SDC_MODE func]
if {$mode ni {func shift}} {
  error "SDC_MODE is $mode, not func or shift"
}
set grade [env_or SDC_GRADE ""]
if {$grade ni {"" _1ghz}} {
  error "SDC_GRADE is $grade, not empty or _1ghz"
}

# The routed layout is the final stage's unless SDC_DEF and SDC_SPEF name
# another, and the SDC goes to the level's views unless SDC_DIR names a folder
set def_file  [env_or SDC_DEF [stage_file final def]]
set spef_file [env_or SDC_SPEF [stage_file final spef]]
set out       [env_or SDC_DIR [file join $build_dir views]]
puts "layout: $def_file"
puts "parasitics: $spef_file"

read_kit
read_def $def_file

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------
# The parasitics are read before the SDC measures the mean arrival on the
# routed tree, and again after it, whose port loads are otherwise timed
# without them.
source $platform_dir/setRC.tcl
read_spef $spef_file

set ::clock_tree_built 1
read_sdc constraints/$design_name$grade.$mode.sdc
set_propagated_clock [all_clocks]
read_spef $spef_file

# ----------------------------------------------------------------------------
# Written constraints
# ----------------------------------------------------------------------------
file mkdir $out
write_sdc -no_timestamp [file join $out $design_name$grade.$mode.sdc]
