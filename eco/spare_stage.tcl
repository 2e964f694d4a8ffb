# ============================================================================
# spare_stage.tcl : metal-only ECO of one level on its routed database
# ============================================================================
# The start is the earlier release's final stage of the level. The plan's
# edits rewire spare cells and move loads, and only the nets whose pins
# change are routed, each keeping its wire so that the router adds or trims
# the branch. No cell is added, removed, resized or moved, so there is no
# placement, repair or fill here: a timing miss stops the stage.
source eco/spare_eco.tcl

proc env_or_default {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set level      $::env(ECO_LEVEL)
set start_dir  $::env(ECO_START_DIR)
set edit_file  $::env(ECO_EDITS)
set eco_dir    $::env(ECO_BUILD_DIR)

set step [env_or_default ECO_STEP edit]
set out  [file join $eco_dir final]
file mkdir $out
if {$step eq "edit"} {
  spare_eco_open $level $start_dir
} else {
  spare_eco_open $level $start_dir [file join $out spliced.def]
}
set build_dir $eco_dir
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Edits and route
# ----------------------------------------------------------------------------
# The edits are made on the start's database and written as a DEF. The
# changed nets are routed in a session of their own (spare_route.tcl), in
# which every other net is held as special wiring, and their routes are
# spliced into that DEF, which this session then reads back.
set cell_count_before [llength [$block getInsts]]
if {$step eq "edit"} {
  source $edit_file
  set touched [spare_eco_touched_nets]
  set handle [open [file join $out touched_nets.txt] w]
  puts $handle [join $touched \n]
  close $handle
  write_def [file join $out patched.def]
  puts "ECO: [llength $touched] nets to route, [llength $spare_eco_new_nets] of them new"
  exit
}

# Routed result: the spliced DEF, read in place of the start's database
set handle [open [file join $out touched_nets.txt]]
set touched [split [string trim [read $handle]] \n]
close $handle
set spare_eco_new_nets [lsearch -all -inline $touched "${::env(ECO_PREFIX)}_*"]
set route_violations [route_violations [file join $out route_drc.rpt]]
set antenna_violations [check_antennas -report_file [file join $out antenna.rpt]]

# ----------------------------------------------------------------------------
# Timing on the extracted routes
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $rc_rules
write_spef [file join $out $design_name.spef]
read_spef [file join $out $design_name.spef]

set summary [open [file join $out summary.txt] w]
set misses {}
foreach corner $timing_corners {
  set setup [expr {[sta::worst_slack -max -corner $corner] * 1.0}]
  set hold  [expr {[sta::worst_slack -min -corner $corner] * 1.0}]
  puts $summary [format "%-30s %10.1f ps" "worst setup slack $corner" $setup]
  puts $summary [format "%-30s %10.1f ps" "worst hold slack $corner" $hold]
  if {$setup < 0 || $hold < 0} {
    lappend misses "$corner setup $setup hold $hold"
  }
}
with_output_to_variable paths {
  report_checks -path_delay max -through [get_nets $spare_eco_new_nets] -group_path_count 10 -endpoint_path_count 1 -format end
  report_checks -path_delay min -through [get_nets $spare_eco_new_nets] -group_path_count 10 -endpoint_path_count 1 -format end
}
set handle [open [file join $out new_paths.rpt] w]
puts $handle $paths
close $handle
# Cells and hold cells, counted as the level's final stage counts them
set cell_count 0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || [$master getName] eq $tap_cell
      || [$master getName] in $filler_cells || [string match fakeram* [$master getName]]} {
    continue
  }
  incr cell_count
  if {$level eq "tpe_slice" ? [string match hold* [$inst getName]]
      : ([regexp {^hold[0-9]} [$inst getName]] || [string match HB* [$master getName]])} {
    incr hold_count
  }
}
puts $summary [format "%-30s %10d" "cells" $cell_count]
puts $summary [format "%-30s %10d" [expr {$level eq "tpe_slice" ? "hold buffers" : "hold cells"}] $hold_count]
puts $summary [format "%-30s %10d" "nets routed" [llength $touched]]
puts $summary [format "%-30s %10d" "new nets" [llength $spare_eco_new_nets]]
puts $summary [format "%-30s %10d" "router violations" $route_violations]
puts $summary [format "%-30s %10d" "antenna violations" $antenna_violations]
close $summary
set handle [open [file join $out summary.txt]]
puts [read $handle]
close $handle
if {$misses ne {}} {
  error "ECO: the change leaves a timing miss: $misses"
}

# ----------------------------------------------------------------------------
# Database, netlist
# ----------------------------------------------------------------------------
save_stage final
if {$level eq "tpe_slice"} {
  write_verilog -remove_cells [concat $filler_cells $tap_cell] [file join $out $design_name.v]
}
