# ============================================================================
# spare_slacks.tcl : slacks of the nets a spare-cell patch may tap
# ============================================================================
# Reads the start's final database and extracted parasitics, and writes for
# each candidate net its worst setup slack at SS, worst hold slack at FF,
# load count and driver place. The planner picks the nets from these.
source eco/spare_eco.tcl

set level     $::env(ECO_LEVEL)
set start_dir $::env(ECO_START_DIR)
set nets_file $::env(ECO_NETS)
set out_file  $::env(ECO_SLACKS)

spare_eco_open $level $start_dir
read_spef [file join $start_dir final $design_name.spef]

set handle [open $nets_file]
set names [split [string trim [read $handle]] \n]
close $handle

set result [open $out_file w]
puts $result "# net setup_ps hold_ps loads x_um y_um"
foreach name $names {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL" || $net eq ""} {
    error "ECO: no net $name in the start"
  }
  lassign [spare_eco_net_slacks $name] setup hold
  lassign [spare_eco_driver_place $net] x y
  set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
  puts $result [format "%s %s %s %d %.3f %.3f" $name $setup $hold $loads $x $y]
}
close $result
puts "ECO: slacks of [llength $names] candidate nets in $out_file"
