# ============================================================================
# final.tcl : fill, checks, final database and parasitics
# ============================================================================
source flow/common/session.tcl
source flow/common/route.tcl
source flow/common/spares.tcl
source flow/tpe_top/config.tcl
source flow/tpe_top/stages.tcl
set_thread_count $thread_count

open_corners hold

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set out   [file join $build_dir final]
file mkdir $out

# ----------------------------------------------------------------------------
# Fill and checks
# ----------------------------------------------------------------------------
lassign [fill_and_count_violations $out hold] antenna_violations route_violations
if {$route_violations > 0} {
  error "the route left $route_violations violations"
}

check_kept_cells $block [concat $revision_cells $spare_cells_kept]
save_stage final

# ----------------------------------------------------------------------------
# Parasitics and timing
# ----------------------------------------------------------------------------
read_built_constraints
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $rc_rules
write_spef $out/$design_name.spef
read_spef $out/$design_name.spef

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout input_pins} -digits 1 > $out/setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -digits 1 > $out/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
report_clock_skew -digits 1 > $out/skew.rpt
report_slice_clocks $out/clocks.txt

set slacks {}
foreach corner $timing_corners {
  foreach {side label} {max setup min hold} {
    foreach clock {clk hclk} {
      with_output_to_variable text {
        report_checks -path_delay $side -corner $corner -path_group $clock -format slack_only -digits 3
      }
      if {![regexp "$clock\\s+(-?\[0-9.\]+)" $text -> value]} {
        error "no $label slack of $clock at $corner in: $text"
      }
      lappend slacks [list $corner $label $clock $value]
    }
  }
}

# ----------------------------------------------------------------------------
# Cells and area
# ----------------------------------------------------------------------------
set counts [dict create cells 0 hold 0 clock 0 taps 0 fill 0 slices 0]
set areas  [dict create cells 0.0 taps 0.0 fill 0.0 slices 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set kind slices
  } elseif {[$master getName] eq $tap_cell} {
    set kind taps
  } elseif {[$master getName] in $filler_cells} {
    set kind fill
  } else {
    set kind cells
    if {[regexp {^hold[0-9]} [$inst getName]] || [string match HB* [$master getName]]} {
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
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * [$box dy] / double($dbu * $dbu)}]
}
set used [expr {[dict get $areas cells] + [dict get $areas taps]}]

# The south registers stay within the foot's depth of their pins
set far_south 0
foreach inst [$block getInsts] {
  if {[string match "$foot_prefixes.*" [$inst getName]] && [$inst findITerm CLK] ne "NULL"
      && [[$inst getBBox] yMax] > round($foot_depth * $dbu)} {
    incr far_south
  }
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
set summary [open $out/summary.txt w]
foreach entry $slacks {
  lassign $entry corner label clock value
  puts $summary [format "%-30s %10.1f ps" "worst $label slack $clock $corner" $value]
}
puts $summary [format "%-30s %10d" "cells" [dict get $counts cells]]
puts $summary [format "%-30s %10d" "hold cells" [dict get $counts hold]]
puts $summary [format "%-30s %10d" "clock buffers" [dict get $counts clock]]
foreach {label pattern} [list "revision cells" [lindex $revision_cells 0] "spare cells" [lindex $spare_cells_kept 0]] {
  set found 0
  foreach inst [$block getInsts] {
    incr found [string match $pattern [$inst getName]]
  }
  puts $summary [format "%-30s %10d" $label $found]
}
puts $summary [format "%-30s %10d" "taps" [dict get $counts taps]]
puts $summary [format "%-30s %10d" "fillers" [dict get $counts fill]]
puts $summary [format "%-30s %10.1f um2" "cell area" [dict get $areas cells]]
puts $summary [format "%-30s %10.1f um2" "slice area" [dict get $areas slices]]
puts $summary [format "%-30s %10.1f um2" "core area" $core_area]
puts $summary [format "%-30s %10.1f %%" "utilization" \
                 [expr {100.0 * ($used + [dict get $areas slices]) / $core_area}]]
puts $summary [format "%-30s %10.1f %%" "spine row utilization" [expr {100.0 * $used / $row_area}]]
puts $summary [format "%-30s %10d" "south registers past [format %g $foot_depth] um" $far_south]
puts $summary [format "%-30s %10d" "router violations" $route_violations]
puts $summary [format "%-30s %10d" "antenna violations" $antenna_violations]
close $summary
set handle [open $out/summary.txt]
puts [read $handle]
close $handle
