# ============================================================================
# report.tcl : timing, area and congestion of the placed slice
# ============================================================================
source flow/common/session.tcl
source flow/tpe_slice/config.tcl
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
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout input_pins} -digits 1 > $out/timing_paths.rpt
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 \
  -format end > $out/timing_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
check_setup -verbose > $out/check_setup.rpt
set worst_slack [sta::worst_slack -max]
set total_slack [sta::total_negative_slack -max]

# ----------------------------------------------------------------------------
# Cells and area
# ----------------------------------------------------------------------------
set cells         0
set physical      0
set macros        0
set cell_area     0.0
set physical_area 0.0
set macro_area    0.0
set flavors       [dict create R 0 L 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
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
set core_box  [$block getCoreArea]
set core_area [expr {[$core_box dx] * [$core_box dy] / double($dbu * $dbu)}]
set utilization [expr {100.0 * ($cell_area + $physical_area + $macro_area) / $core_area}]

# ----------------------------------------------------------------------------
# Congestion
# ----------------------------------------------------------------------------
# A global route of the placement, for its overflow only; it is not saved.
set_routing_layers -signal $signal_layers
global_route -allow_congestion -congestion_report_file $out/congestion.rpt -verbose

# ----------------------------------------------------------------------------
# Supply drop
# ----------------------------------------------------------------------------
# An estimate at the slow corner, with each SRAM at its planned power and the
# cells at the timer's default activity. The grid is fed along its M6 straps,
# which are the slice's pins.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power $sram_power
  }
}
set_pdnsim_net_voltage -net $power_net -voltage $supply_voltage
set_pdnsim_net_voltage -net $ground_net -voltage 0.0
set worst_drop [dict create]
foreach net_name [list $power_net $ground_net] {
  analyze_power_grid -net $net_name -source_type STRAPS -voltage_file $out/ir_$net_name.csv
  set handle [open $out/ir_$net_name.csv]
  gets $handle
  set values {}
  while {[gets $handle line] >= 0} {
    lappend values [lindex [split $line ,] end]
  }
  close $handle
  if {$net_name eq $power_net} {
    dict set worst_drop $net_name [expr {$supply_voltage - [tcl::mathfunc::min {*}$values]}]
  } else {
    dict set worst_drop $net_name [tcl::mathfunc::max {*}$values]
  }
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
set summary [open $out/summary.txt w]
puts $summary [format "%-26s %10.1f ps" "worst setup slack" $worst_slack]
puts $summary [format "%-26s %10.1f ps" "total negative slack" $total_slack]
puts $summary [format "%-26s %10d" "cells" $cells]
puts $summary [format "%-26s %10d" "taps and endcaps" $physical]
puts $summary [format "%-26s %10d" "macros" $macros]
puts $summary [format "%-26s %10.1f um2" "cell area" $cell_area]
puts $summary [format "%-26s %10.1f um2" "tap area" $physical_area]
puts $summary [format "%-26s %10.1f um2" "macro area" $macro_area]
puts $summary [format "%-26s %10.1f um2" "core area" $core_area]
puts $summary [format "%-26s %10.1f %%" "utilization" $utilization]
foreach net_name [list $power_net $ground_net] {
  set drop [dict get $worst_drop $net_name]
  puts $summary [format "%-26s %10.2f mV %5.2f %%" "worst drop on $net_name" \
                   [expr {1000.0 * $drop}] [expr {100.0 * $drop / $supply_voltage}]]
}
foreach flavor {R L SL} {
  puts $summary [format "%-26s %10.1f %%" "share of ${flavor}VT cells" \
                   [expr {100.0 * [dict get $flavors $flavor] / max($cells, 1)}]]
}
close $summary
set handle [open $out/summary.txt]
puts [read $handle]
close $handle
