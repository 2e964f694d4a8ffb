# ============================================================================
# report.tcl : timing, area and congestion of the placed top
# ============================================================================
source flow/common/session.tcl
source flow/tpe_top/config.tcl
set_thread_count $thread_count

open_stage place

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set out   [file join $build_dir place]

read_sdc $sdc_file
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
# Slow corner, with the SDC's 5% derates and 30 ps of setup uncertainty
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout input_pins} -digits 1 > $out/timing_paths.rpt
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 \
  -format end > $out/timing_ends.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -digits 1 > $out/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
set worst_slack [sta::worst_slack -max]
set total_slack [sta::total_negative_slack -max]
set worst_hold  [sta::worst_slack -min]

# ----------------------------------------------------------------------------
# Cells and area
# ----------------------------------------------------------------------------
set cells         0
set physical      0
set slices        0
set cell_area     0.0
set physical_area 0.0
set slice_area    0.0
set flavors       [dict create R 0 L 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    incr slices
    set slice_area [expr {$slice_area + $area}]
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    incr physical
    set physical_area [expr {$physical_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavor]} {
      dict incr flavors $flavor
    }
  }
}

# The spine's own share counts only the rows, which the slices leave free
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * [$box dy] / double($dbu * $dbu)}]
}
set core_box  [$block getCoreArea]
set core_area [expr {[$core_box dx] * [$core_box dy] / double($dbu * $dbu)}]
set utilization [expr {100.0 * ($cell_area + $physical_area + $slice_area) / $core_area}]
set row_utilization [expr {100.0 * ($cell_area + $physical_area) / $row_area}]

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------
# Members outside their region's box would show a region the placer ignored
set region_lines {}
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  set outside 0
  set members 0
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      incr members
      set inst_box [$inst getBBox]
      if {[$inst_box yMin] < [$box yMin] || [$inst_box yMax] > [$box yMax] ||
          [$inst_box xMin] < [$box xMin] || [$inst_box xMax] > [$box xMax]} {
        incr outside
      }
    }
  }
  lappend region_lines [format "%-26s %10s" "region [$region getName]" "$outside of $members outside"]
}

# ----------------------------------------------------------------------------
# Congestion
# ----------------------------------------------------------------------------
# A global route of the placement, for its overflow only; it is not saved.
set_routing_layers -signal $signal_layers
global_route -allow_congestion -congestion_report_file $out/congestion.rpt -verbose

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
set summary [open $out/summary.txt w]
puts $summary [format "%-26s %10.1f ps" "worst setup slack" $worst_slack]
puts $summary [format "%-26s %10.1f ps" "total negative slack" $total_slack]
puts $summary [format "%-26s %10.1f ps" "worst hold slack" $worst_hold]
puts $summary [format "%-26s %10d" "cells" $cells]
puts $summary [format "%-26s %10d" "taps and endcaps" $physical]
puts $summary [format "%-26s %10d" "slices" $slices]
puts $summary [format "%-26s %10.1f um2" "cell area" $cell_area]
puts $summary [format "%-26s %10.1f um2" "tap area" $physical_area]
puts $summary [format "%-26s %10.1f um2" "slice area" $slice_area]
puts $summary [format "%-26s %10.1f um2" "row area" $row_area]
puts $summary [format "%-26s %10.1f um2" "core area" $core_area]
puts $summary [format "%-26s %10.1f %%" "utilization" $utilization]
puts $summary [format "%-26s %10.1f %%" "spine row utilization" $row_utilization]
foreach flavor {R L SL} {
  puts $summary [format "%-26s %10.1f %%" "share of ${flavor}VT cells" \
                   [expr {100.0 * [dict get $flavors $flavor] / max($cells, 1)}]]
}
foreach line $region_lines {
  puts $summary $line
}
close $summary
puts [read [open $out/summary.txt]]
