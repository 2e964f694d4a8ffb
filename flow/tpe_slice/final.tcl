# ============================================================================
# final.tcl : fill, final checks, database and hand-off files
# ============================================================================
source flow/common/session.tcl
source flow/common/spares.tcl
source flow/common/route.tcl
source flow/tpe_slice/config.tcl
source flow/tpe_slice/corners.tcl
set_thread_count $thread_count

open_stage_corners route

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set out   [file join $build_dir final]
file mkdir $out

# ----------------------------------------------------------------------------
# Fill and checks
# ----------------------------------------------------------------------------
lassign [fill_and_count_violations $out] antenna_violations route_violations

# ----------------------------------------------------------------------------
# Database and netlist
# ----------------------------------------------------------------------------
set spare_count [check_spares $block [expr {$spare_columns * $spare_rows}]]
save_stage final
write_verilog -remove_cells [concat $filler_cells $tap_cell] $out/$design_name.v

# ----------------------------------------------------------------------------
# Parasitics and timing
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $rc_rules
write_spef $out/$design_name.spef
read_spef $out/$design_name.spef

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout input_pins} -digits 1 > $out/timing_paths.rpt

set slacks {}
foreach corner $timing_corners {
  foreach {side label} {max setup min hold} {
    with_output_to_variable text {
      report_checks -path_delay $side -corner $corner -group_path_count 1 -format slack_only -digits 3
    }
    if {![regexp {clk\s+(-?[0-9.]+)} $text -> value]} {
      error "no $label slack at $corner in: $text"
    }
    lappend slacks [list $corner $label $value]
  }
}

# The limits are read with scan_en free, since a held enable hides the slew
# of its buffer tree
read_enable_free_sdc
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
set limit_violations 0
set handle [open $out/electrical.rpt]
foreach line [split [read $handle] \n] {
  if {[string match "*(VIOLATED)*" $line]} {
    incr limit_violations
  }
}
close $handle

# ----------------------------------------------------------------------------
# Cells and area
# ----------------------------------------------------------------------------
set counts [dict create cells 0 hold 0 clock 0 taps 0 fill 0 macros 0]
set areas  [dict create cells 0.0 taps 0.0 fill 0.0 macros 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set kind macros
  } elseif {$name eq $tap_cell} {
    set kind taps
  } elseif {$name in $filler_cells} {
    set kind fill
  } else {
    set kind cells
    if {[string match hold* [$inst getName]]} {
      dict incr counts hold
    }
    if {[string match clkbuf* [$inst getName]]} {
      dict incr counts clock
    }
  }
  dict incr counts $kind
  dict set areas $kind [expr {[dict get $areas $kind] + $area}]
}
set core_box  [$block getCoreArea]
set core_area [expr {[$core_box dx] * [$core_box dy] / double($dbu * $dbu)}]
set utilization [expr {100.0 * ([dict get $areas cells] + [dict get $areas taps] \
                                + [dict get $areas macros]) / $core_area}]

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
set summary [open $out/summary.txt w]
foreach entry $slacks {
  lassign $entry corner label value
  puts $summary [format "%-26s %10.1f ps" "worst $label slack $corner" $value]
}
puts $summary [format "%-26s %10d" "cells" [dict get $counts cells]]
puts $summary [format "%-26s %10d" "hold buffers" [dict get $counts hold]]
puts $summary [format "%-26s %10d" "clock buffers" [dict get $counts clock]]
puts $summary [format "%-26s %10d" "spare cells" $spare_count]
puts $summary [format "%-26s %10d" "taps" [dict get $counts taps]]
puts $summary [format "%-26s %10d" "fillers" [dict get $counts fill]]
puts $summary [format "%-26s %10.1f um2" "cell area" [dict get $areas cells]]
puts $summary [format "%-26s %10.1f um2" "tap area" [dict get $areas taps]]
puts $summary [format "%-26s %10.1f um2" "macro area" [dict get $areas macros]]
puts $summary [format "%-26s %10.1f um2" "core area" $core_area]
puts $summary [format "%-26s %10.1f %%" "utilization" $utilization]
puts $summary [format "%-26s %10d" "router violations" $route_violations]
puts $summary [format "%-26s %10d" "antenna violations" $antenna_violations]
puts $summary [format "%-26s %10d" "slew and load violations" $limit_violations]
close $summary
set handle [open $out/summary.txt]
puts [read $handle]
close $handle
